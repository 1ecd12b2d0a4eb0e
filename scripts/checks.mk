# Project checks beside sign-off

include tools/checks_tools.mk

CHECK_BUILD = $(BUILD)/checks
CHECK_RUN ?= $(CHECK_BUILD)
CHECK_PARTITIONS = sge_slice sge_batch
CHECK_TOP = sge_top
CHECK_LEVELS = $(CHECK_PARTITIONS) $(CHECK_TOP)
CHECK_MODES = func shift
CHECK_CORNERS = SS FF

# Functional periods that the clock-dependent checks run at, each against the sign-off runs of its own configurations
CHECK_PERIODS = 833 889

# Kit views: every threshold flavour at each corner, and the SRAMs' typical views
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
# The kit also holds a second, later fast view of one group (SIMPLE_RVT_FF of 250407), which neither the flow nor sign-off
# reads, so it is left out.
check_liberty = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(filter-out %_250407.lib.gz,$(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/lib/NLDM/$(macro).lib)
CHECK_LIBERTY = $(foreach corner,$(CHECK_CORNERS),--liberty $(corner) $(call check_liberty,$(corner)))
CHECK_CELL_MODELS = $(CHECK_BUILD)/models/cells.v
CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),sim/$(macro).sv)

# Views of each level, which a run can point elsewhere
define check_views
CHECK_NETLIST_$(1) ?= $(BUILD)/$(1)/final/$(1).v
CHECK_SYNTH_$(1) ?= $(BUILD)/$(1)/synth/$(1).v
CHECK_SDC_$(1) ?= constraints/$(1).sdc
CHECK_LEF_$(1) ?= $(BUILD)/$(1)/final/$(1).lef
CHECK_DEF_$(1) ?= $(BUILD)/$(1)/final/$(1).def
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_views,$(level))))
CHECK_PLAN_$(CHECK_TOP) ?= $(BUILD)/$(CHECK_TOP)/flow/plan/plan.json
CHECK_PENDING ?= signoff/pending
CHECK_CLASSES ?= scripts/flat_path_classes.txt

# Parasitics of a level for a period: sign-off's extraction after a whole run at that period, else the flow's
check_spef = $(BUILD)/signoff/$(call signoff_name,$(1),$(2))/parasitics/{corner}.spef,$(BUILD)/$(1)/flow/results/asap7/$(1)/base/6_final.spef

CHECKS = check-budgets check-scan check-reset check-flat check-clock-slew check-hold-cells check-targets check-floorplan-top \
  check-floorplan-partitions check-partition-power
CHECK_CASES = case-budgets case-budgets-minimum case-budgets-flow case-scan case-reset case-flat case-flat-minimum case-flat-pending case-flat-classes \
  case-clock-slew case-hold-cells case-targets case-floorplan case-partition-power

.PHONY: checks check-scan check-reset check-reset-rtl check-reset-netlist check-flat check-clock-slew check-floorplan-partitions case-floorplan
.PHONY: check-hold-cells case-hold-cells check-budgets check-targets check-floorplan-top check-cases $(CHECK_CASES)
.PHONY: check-partition-power

# Run every check, each to its end
checks:
	@status=0; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo "checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Partition SDCs against the floorplan budgets
check-budgets:
	python3 constraints/budgets.py --check $(if $(CHECK_CONSTRAINTS),--constraints $(CHECK_CONSTRAINTS))

# Cell models of every flavour
$(CHECK_CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(CHECK_KIT)/verilog/stdcell --out $@

# Scan shift through every chain, the top's through the partitions' final netlists
check-scan:
	@status=0; \
	for level in $(CHECK_LEVELS); do $(MAKE) --no-print-directory check-scan-$$level || status=1; done; \
	exit $$status

check-scan-%: $(CHECK_CELL_MODELS)
	python3 scripts/scan_shift.py --level $* --netlist $(CHECK_NETLIST_$*) \
	  $(if $(filter $(CHECK_TOP),$*),$(foreach partition,$(CHECK_PARTITIONS),--partition $(partition)=$(CHECK_NETLIST_$(partition)))) \
	  --models $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) --bench tests/scan_shift_tb.sv \
	  --work $(CHECK_RUN)/scan/$* --simulate '$(CHECK_SIMULATE)'

# Four-state reset of the top, on the RTL and on the synthesized netlists
check-reset:
	@status=0; \
	for run in rtl netlist; do $(MAKE) --no-print-directory check-reset-$$run || status=1; done; \
	exit $$status

check-reset-rtl:
	python3 scripts/reset_x.py --label rtl --design designs/$(CHECK_TOP).json \
	  --files sim/ICGx1_ASAP7_75t_R.sv $(CHECK_MACRO_MODELS) --bench tests/reset_x_tb.sv \
	  --work $(CHECK_RUN)/reset/rtl --simulate '$(CHECK_SIMULATE)'

check-reset-netlist: $(CHECK_CELL_MODELS)
	python3 scripts/reset_x.py --label netlist \
	  --files $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(foreach level,$(CHECK_LEVELS),$(CHECK_SYNTH_$(level))) \
	  --bench tests/reset_x_tb.sv --work $(CHECK_RUN)/reset/netlist --simulate '$(CHECK_SIMULATE)'

# Run a clock-dependent check at every period, each to its end
check-flat check-clock-slew check-hold-cells:
	@status=0; \
	for period in $(CHECK_PERIODS); do $(MAKE) --no-print-directory $@-$$period || status=1; done; \
	exit $$status

# Flat timing of every mode at both corners, with the boundaries against the period's budgets; a boundary's
# minimum-delay miss that signoff/pending lists is reported and does not fail
check-flat-%:
	python3 scripts/flat_timing.py --period $* --top $(CHECK_TOP)=$(CHECK_NETLIST_$(CHECK_TOP)) \
	  $(foreach partition,$(CHECK_PARTITIONS),--partition $(partition)=$(CHECK_NETLIST_$(partition))) \
	  $(foreach level,$(CHECK_LEVELS),--spef '$(level)=$(call check_spef,$(level),$*)' --sdc $(level)=$(CHECK_SDC_$(level))) \
	  $(CHECK_LIBERTY) --modes $(CHECK_MODES) --work $(CHECK_RUN)/flat_$* \
	  --time '$(CHECK_TIME)' --jobs $(CHECK_TIMER_JOBS) --pending $(CHECK_PENDING) --classes $(CHECK_CLASSES)

# Clock slew on the final layout wherever an SDC limits it
check-clock-slew-%:
	python3 scripts/clock_slew.py --period $* --top $(CHECK_TOP) --constraints constraints \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(CHECK_NETLIST_$(level)) --sdc $(level)=$(CHECK_SDC_$(level)) \
	    --spef '$(level)=$(call check_spef,$(level),$*)') \
	  $(CHECK_LIBERTY) --modes $(CHECK_MODES) --work $(CHECK_RUN)/clock_slew_$* \
	  --time '$(CHECK_TIME)' --jobs $(CHECK_TIMER_JOBS)

# Setup slack through the kit's hold cells, which hold repair alone may use, at the slow corner. A path
# with less slack than the 27 ps setup uncertainty counts as setup-critical, and no hold cell may lie on one.
CHECK_HOLD_CELLS = ^HB[1-4]xp67_ASAP7_75t_
CHECK_HOLD_SETUP_PS ?= 27
check-hold-cells-%:
	python3 scripts/hold_cells_setup.py --period $* $(foreach level,$(CHECK_LEVELS),--level $(level)=$(CHECK_NETLIST_$(level)) \
	    --sdc $(level)=$(CHECK_SDC_$(level)) --spef '$(level)=$(call check_spef,$(level),$*)') \
	  --liberty SS $(call check_liberty,SS) --cells '$(CHECK_HOLD_CELLS)' --least-ps $(CHECK_HOLD_SETUP_PS) \
	  --work $(CHECK_RUN)/hold_cells_$* --time '$(CHECK_TIME)' --jobs $(CHECK_TIMER_JOBS)

# Threshold share at each level, channels and the keep-out under the partitions
check-targets:
	python3 scripts/check_targets.py $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(CHECK_NETLIST_$(level))) \
	  --def $(CHECK_DEF_$(CHECK_TOP)) $(foreach partition,$(CHECK_PARTITIONS),--lef $(CHECK_LEF_$(partition)))

# The floorplan check on the top's final layout, which holds its own cells, pins and wires out of the keep-out
check-floorplan-top:
	python3 scripts/check_floorplan.py --plan $(CHECK_PLAN_$(CHECK_TOP)) --def $(CHECK_DEF_$(CHECK_TOP)) \
	  --config flow/$(CHECK_TOP)/config.mk $(foreach partition,$(CHECK_PARTITIONS),--lef $(CHECK_LEF_$(partition)))

# The floorplan check on each partition's legal placement: utilization against the floorplan and the
# requirements, macros, pins and layers; a miss that signoff/pending lists is reported and does not fail
check-floorplan-partitions:
	status=0; \
	for partition in $(CHECK_PARTITIONS); do \
	  python3 scripts/check_floorplan.py --plan $(BUILD)/$$partition/flow/plan/plan.json \
	    --def $(BUILD)/$$partition/flow/results/asap7/$$partition/base/3_5_place_dp.def \
	    --config flow/$$partition/config.mk --pending signoff/pending || status=1; \
	done; \
	exit $$status

# Partition power in each top setting against the partitions' own runs at its clock. The top's analysis counts every
# SRAM at the requirements' 2.0 mW in place of its Liberty figure: three in a slice and nine in the batch unit.
CHECK_POWER_SETTINGS ?= $(foreach period,$(CHECK_PERIODS),signoff/$(call signoff_name,$(CHECK_TOP),$(period)).toml)
CHECK_SRAMS = sge_slice=3 sge_batch=9
check-partition-power:
	python3 scripts/partition_power.py $(addprefix --setting ,$(CHECK_POWER_SETTINGS)) $(addprefix --srams ,$(CHECK_SRAMS)) \
	  --sram-mw 2.0 --tolerance-mw 0.5

# Bad inputs, each built from a good one, which each check must catch for the planted fault
check-cases:
	@status=0; \
	for case in $(CHECK_CASES); do $(MAKE) --no-print-directory $$case || status=1; done; \
	echo "check-cases: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

CHECK_CASE_BUILD = $(CHECK_RUN)/cases

# Run a check that must fail with the given words in its log: $(call expect_failure,CASE,WORDS,COMMAND)
define expect_failure
@mkdir -p $(CHECK_CASE_BUILD); log=$(CHECK_CASE_BUILD)/$(1).log; \
echo "$(1): running the check on the bad input, log in $$log"; \
if $(3) > $$log 2>&1; then echo "$(1): FAIL the check passed the bad input"; exit 1; fi; \
if ! grep -q -e '$(2)' $$log; then tail -3 $$log; echo "$(1): FAIL the check failed, but not on the planted fault"; exit 1; fi; \
grep -m 3 -e '$(2)' $$log; \
echo "$(1): PASS the check failed on the planted fault"
endef

# Tie the scan enable of the slice's first scan flop low, so that its chain captures functional data
case-scan: $(CHECK_NETLIST_sge_slice) $(CHECK_CELL_MODELS)
	mkdir -p $(CHECK_CASE_BUILD)
	sed -e "0,/\.SE([^)]*)/s//.SE(1'b0)/" $< > $(CHECK_CASE_BUILD)/sge_slice_enable_tied.v
	$(call expect_failure,case-scan,SCAN FAIL,$(MAKE) --no-print-directory check-scan-sge_slice CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_NETLIST_sge_slice=$(CHECK_CASE_BUILD)/sge_slice_enable_tied.v)

# Hold the batch unit's reset input high, so that its registers never leave the unknown state
case-reset: $(CHECK_SYNTH_sge_top) $(CHECK_CELL_MODELS)
	mkdir -p $(CHECK_CASE_BUILD)
	sed -e "/sge_batch u_batch (/,/);/ s/\.rst_n([^)]*)/.rst_n(1'b1)/" $< > $(CHECK_CASE_BUILD)/sge_top_batch_unreset.v
	$(call expect_failure,case-reset,unknown after reset: .*wr_valid,$(MAKE) --no-print-directory check-reset-netlist CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_SYNTH_sge_top=$(CHECK_CASE_BUILD)/sge_top_batch_unreset.v)

# The batch unit's check without the pending list, which must fail on its listed utilization miss
case-floorplan:
	$(call expect_failure,case-floorplan,FAIL required utilization,python3 scripts/check_floorplan.py --plan $(BUILD)/sge_batch/flow/plan/plan.json --def $(BUILD)/sge_batch/flow/results/asap7/sge_batch/base/3_5_place_dp.def --config flow/sge_batch/config.mk)

# Drop the slice's budget for ol_grant, so that a boundary has no budget to be held to
case-flat: $(CHECK_SDC_sge_slice)
	mkdir -p $(CHECK_CASE_BUILD)
	sed -e '/get_ports ol_grant\]/d' $< > $(CHECK_CASE_BUILD)/sge_slice_no_grant_budget.sdc
	$(call expect_failure,case-flat,ol_grant has no input delay,$(MAKE) --no-print-directory check-flat CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_SDC_sge_slice=$(CHECK_CASE_BUILD)/sge_slice_no_grant_budget.sdc)

# Raise the batch unit's minimum input delay on the slices' lines to 80 ps, above their earliest arrival
case-flat-minimum: $(CHECK_SDC_sge_batch)
	mkdir -p $(CHECK_CASE_BUILD)
	sed -E 's/(-min )[0-9]+( \[get_ports \{ol\?_valid)/\180\2/' $< > $(CHECK_CASE_BUILD)/sge_batch_raised_minimum.sdc
	$(call expect_failure,case-flat-minimum,ol[0-3]_valid and 5 more earliest arrival [0-9]* ps under its minimum input delay,$(MAKE) --no-print-directory check-flat CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_SDC_sge_batch=$(CHECK_CASE_BUILD)/sge_batch_raised_minimum.sdc)

# List a boundary that meets its minimum as pending, which the pending list must not keep
# Add a path class whose pins no level has, which flat timing must refuse
case-flat-classes:
	mkdir -p $(CHECK_CASE_BUILD)
	cp $(CHECK_CLASSES) $(CHECK_CASE_BUILD)/classes_unmatched.txt
	printf 'missing class\t-to [get_pins u_slice*/u_missing.*/D]\n' >> $(CHECK_CASE_BUILD)/classes_unmatched.txt
	$(call expect_failure,case-flat-classes,path class .missing class. matches no path,$(MAKE) --no-print-directory check-flat-$(LAYOUT_PERIOD) \
	  CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_CLASSES=$(CHECK_CASE_BUILD)/classes_unmatched.txt)

case-flat-pending:
	mkdir -p $(CHECK_CASE_BUILD)
	cp $(CHECK_PENDING) $(CHECK_CASE_BUILD)/pending_stale
	echo 'flat_timing  sge_slice wq_valid minimum: a row under which nothing misses' >> $(CHECK_CASE_BUILD)/pending_stale
	$(call expect_failure,case-flat-pending,names sge_slice wq_valid minimum. under which nothing misses,$(MAKE) --no-print-directory check-flat CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_PENDING=$(CHECK_CASE_BUILD)/pending_stale)

# Ask for more setup slack through every hold cell than any path of a level has
case-hold-cells:
	$(call expect_failure,case-hold-cells,hold cells on paths with less than 1000 ps,$(MAKE) --no-print-directory check-hold-cells CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_HOLD_SETUP_PS=1000)

# Limit the slice's clock slew below what its tree gives
case-clock-slew: tests/cases/clock_slew_limit.sdc
	$(call expect_failure,case-clock-slew,over their slew limit,$(MAKE) --no-print-directory check-clock-slew CHECK_RUN=$(CHECK_CASE_BUILD) CHECK_SDC_sge_slice=tests/cases/clock_slew_limit.sdc)

# Cut the slice's return-stream budget at 889 ps to 400 ps, away from the floorplan's
case-budgets:
	mkdir -p $(CHECK_CASE_BUILD)/constraints
	cp constraints/sge_batch.sdc $(CHECK_CASE_BUILD)/constraints/
	sed -E 's/(-max \[sge_budget \{889 )[0-9]+(.*\[get_ports \{rr_valid)/\1400\2/' constraints/sge_slice.sdc > $(CHECK_CASE_BUILD)/constraints/sge_slice.sdc
	$(call expect_failure,case-budgets,FAIL 1 SDC and sign-off budgets differ,$(MAKE) --no-print-directory check-budgets CHECK_CONSTRAINTS=$(CHECK_CASE_BUILD)/constraints)

# Raise the slice's minimum input delay on ol_grant above the one derived from flat timing
case-budgets-minimum:
	mkdir -p $(CHECK_CASE_BUILD)/constraints
	cp constraints/sge_batch.sdc $(CHECK_CASE_BUILD)/constraints/
	sed -E 's/(-min )[0-9]+( \[get_ports ol_grant\])/\190\2/' constraints/sge_slice.sdc > $(CHECK_CASE_BUILD)/constraints/sge_slice.sdc
	$(call expect_failure,case-budgets-minimum,stale sge_slice.sdc:[0-9]*: .*ol_grant.* -> -min,$(MAKE) --no-print-directory check-budgets CHECK_CONSTRAINTS=$(CHECK_CASE_BUILD)/constraints)

# Put back the slice's flow-only scan_en delay of an earlier floorplan's budget
case-budgets-flow:
	mkdir -p $(CHECK_CASE_BUILD)/constraints
	cp constraints/sge_batch.sdc $(CHECK_CASE_BUILD)/constraints/
	sed -E 's/^(  set_input_delay \{\*\}\$$sge_outside -max )[0-9]+( \[get_ports scan_en\])$$/\1390\2/' constraints/sge_slice.sdc > $(CHECK_CASE_BUILD)/constraints/sge_slice.sdc
	$(call expect_failure,case-budgets-flow,stale sge_slice.sdc:[0-9]*: flow scan_en delay 390 -> ,$(MAKE) --no-print-directory check-budgets CHECK_CONSTRAINTS=$(CHECK_CASE_BUILD)/constraints)

# Move the first slice to the die's corner, into the keep-out and away from its neighbour
case-targets: $(CHECK_DEF_$(CHECK_TOP))
	mkdir -p $(CHECK_CASE_BUILD)
	sed -E 's/^( *- u_slice0 sge_slice \+ (FIXED|PLACED) \( )-?[0-9]+ -?[0-9]+ /\10 0 /' $< > $(CHECK_CASE_BUILD)/sge_top_slice_moved.def
	$(call expect_failure,case-targets,FAIL keep-out under the partitions,$(MAKE) --no-print-directory check-targets CHECK_DEF_$(CHECK_TOP)=$(CHECK_CASE_BUILD)/sge_top_slice_moved.def)

# Give the slice 3 mW more in the grade's top setting than its own run measures
case-partition-power:
	mkdir -p $(CHECK_CASE_BUILD)
	awk '/^sge_slice = / { $$3 += 3 } { print }' signoff/$(call signoff_name,$(CHECK_TOP),833).toml \
	  > $(CHECK_CASE_BUILD)/$(CHECK_TOP)_slice_power.toml
	$(call expect_failure,case-partition-power,sge_slice at [0-9.]* mW. measured [0-9.]* mW in .* apart,$(MAKE) --no-print-directory \
	  check-partition-power CHECK_POWER_SETTINGS=$(CHECK_CASE_BUILD)/$(CHECK_TOP)_slice_power.toml)
