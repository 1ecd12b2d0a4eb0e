# Dammam-SGE build, layout and sign-off

LEVELS = sge_slice sge_batch sge_top
MAIN_PARTITION = sge_slice
BUILD := $(CURDIR)/build
THREADS = 8
SIGNOFF = signoff
SIGNOFF_FLAGS =
CI_CHECKS = lock,design,bench,mutants,coverage
CI_GRADE_CHECKS = lock,design,bench

# One layout, signed off at the speed grade's 833 ps and at the requirements' 889 ps, partitions before their top
SIGNOFF_CONFIGS = sge_slice_1200 sge_batch_1200 sge_slice sge_batch sge_top_1200 sge_top
SIGNOFF_SUFFIX_833 = _1200
SIGNOFF_SUFFIX_889 =
signoff_name = $(1)$(SIGNOFF_SUFFIX_$(2))

.PHONY: all synth place flow early equivalence bench signoff ci clean
.SECONDEXPANSION:

all: synth

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff_sdc.mk

# Files of a level, as its design description lists them
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Hand-over points between the steps
synth_netlist = $(BUILD)/$(1)/synth/$(1).v
placed_netlist = $(call layout_results,$(1))/3_3_place_gp.v
placed_def = $(call layout_results,$(1))/3_3_place_gp.def

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

synth-%: $$(call synth_netlist,$$*)
	@true

# Synthesize again only when the content of the design files, constraints or script changes
$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/inputs.sum): $(BUILD)/%/synth/inputs.sum: $$(wildcard $$(call design_files,$$*)) designs/%.json constraints/%.sdc tools/synth.tcl layout-always
	$(layout_stamp_recipe)

# Synthesis times the constraints at the layout's period
$(foreach level,$(LEVELS),$(call synth_netlist,$(level))): export SGE_PERIOD = $(LAYOUT_PERIOD)
$(foreach level,$(LEVELS),$(call synth_netlist,$(level))): $(BUILD)/%.v: $$(dir $$@)inputs.sum
	$(call synthesize,$(notdir $*),$(@D),$(call design_files,$(notdir $*)))

# Layout through global placement, and to GDS
place: $(addprefix place-,$(LEVELS))

place-%: layout-%-place-global
	@true

flow: $(addprefix flow-,$(LEVELS))

flow-%: layout-%-final
	@true

# Equivalence of the placed netlist, or of NETLIST, with the RTL
equivalence: equivalence-$(MAIN_PARTITION)

equivalence-%: $$(if $$(NETLIST),,place-$$*) $$(call synth_netlist,$$*)
	$(call prove,$*,$(or $(NETLIST),$(call placed_netlist,$*)),$(BUILD)/$*/synth/stages,$(call design_files,$*),$(realpath $(BUILD))/$*/equivalence)

# Constraints and taps on the placed design where there is one, else on the synthesized netlist, at the layout's clock
early: $(addprefix early-,$(LEVELS))

early-%: $$(call synth_netlist,$$*)
	input=$(call placed_def,$*); [ -f $$input ] || input=$<; \
	$(SIGNOFF) run signoff/$(call signoff_name,$*,$(LAYOUT_PERIOD)).toml --early $$input -j $(THREADS)

# Testbench on the RTL
bench:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench -j $(THREADS)

# Sign-off of every level at both clocks from a clean build, one run at a time, then the project's own checks
signoff: clean
	$(record_commit)
	$(MAKE) flow
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) --no-print-directory cell-counts || status=1; \
	exit $$status

# Continuous integration, every step run and every failure counted. Mutants and coverage run on the requirements'
# configurations alone, to keep CI short, and the speed grade's get their design and bench checks.
ci:
	passed=0; failed=0; \
	step() { echo "ci: $$*"; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAILED $$*"; fi; }; \
	for level in $(LEVELS); do step $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) -j $(THREADS); done; \
	for config in $(foreach level,$(LEVELS),$(call signoff_name,$(level),833)); do \
	  step $(SIGNOFF) run signoff/$$config.toml --only $(CI_GRADE_CHECKS) -j $(THREADS); done; \
	step $(MAKE) --no-print-directory check-budgets; \
	step $(MAKE) layout-ci; \
	step $(MAKE) equivalence-$(MAIN_PARTITION); \
	for level in $(LEVELS); do step $(MAKE) early-$$level; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) sge_top_eco) $(BUILD)/signoff

# Testbench case files from the reference model, and the model's self-test
.PHONY: cases
cases:
	python3 model/make_cases.py
	python3 -m model.selftest

# Commit of the checkout that a build comes from, marked when tracked files differ from it
define record_commit
mkdir -p $(BUILD)/signoff; \
commit=$$(git rev-parse HEAD 2>/dev/null || echo unknown); \
[ -z "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ] || commit=$$commit-modified; \
echo $$commit > $(BUILD)/signoff/commit
endef

# Cell counts of every level, synthesized, placed and routed, with the hold cells by the end of their chains
COUNT_LEFS = $(foreach vt,R L SL,$(LAYOUT_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: cell-counts
cell-counts:
	python3 scripts/cell_counts.py --instances sge_slice 4 --out $(BUILD)/checks/cell_counts.txt $(addprefix --lef ,$(COUNT_LEFS)) \
	  $(foreach level,$(LEVELS),--level $(level) $(call synth_netlist,$(level)) \
	    $(call layout_results,$(level))/3_5_place_dp.def $(BUILD)/$(level)/final/$(level).def)

# Give the batch unit's first hold cell a master that no LEF has, which the counts must refuse
.PHONY: case-cell-counts case-cell-counts-spares
CHECK_CASES += case-cell-counts case-cell-counts-spares
case-cell-counts:
	mkdir -p $(CHECK_CASE_BUILD)
	sed -E '0,/^( *- hold[^ ]+ [^ ]+)/s//\1_UNKNOWN/' $(BUILD)/sge_batch/final/sge_batch.def > $(CHECK_CASE_BUILD)/sge_batch_hold_unknown.def
	$(call expect_failure,case-cell-counts,master [^ ]*_UNKNOWN is in no LEF,python3 scripts/cell_counts.py $(addprefix --lef ,$(COUNT_LEFS)) \
	  --level sge_batch $(call synth_netlist,sge_batch) $(call layout_results,sge_batch)/3_5_place_dp.def \
	  $(CHECK_CASE_BUILD)/sge_batch_hold_unknown.def --out $(CHECK_CASE_BUILD)/cell_counts.txt)

# Move the batch unit's first spare cell one site after legal placement, which the counts must refuse
case-cell-counts-spares:
	mkdir -p $(CHECK_CASE_BUILD)
	awk '!moved && $$2 ~ /^spare_/ && match($$0, /\( [0-9]+ /) { x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  $$0 = substr($$0, 1, RSTART + 1) (x + 54) substr($$0, RSTART + RLENGTH - 1); moved = 1 } { print }' \
	  $(BUILD)/sge_batch/final/sge_batch.def > $(CHECK_CASE_BUILD)/sge_batch_spare_moved.def
	$(call expect_failure,case-cell-counts-spares,spare cells changed after legal placement.* moved from,python3 scripts/cell_counts.py \
	  $(addprefix --lef ,$(COUNT_LEFS)) --level sge_batch $(call synth_netlist,sge_batch) $(call layout_results,sge_batch)/3_5_place_dp.def \
	  $(CHECK_CASE_BUILD)/sge_batch_spare_moved.def --out $(CHECK_CASE_BUILD)/cell_counts.txt)

# Nets across the staging files' span of the batch unit, by class, on its legal placement
CUT_DEF ?= $(call layout_results,sge_batch)/3_5_place_dp.def
CUT_OUT ?= $(BUILD)/checks/sge_batch_cuts.txt
CUT_POSITIONS ?= 97 123.7 150.5 177.2
CUT_LEFS = $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LAYOUT_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(layout_picture_lefs_sge_batch)

.PHONY: cut-classes
cut-classes:
	mkdir -p $(dir $(CUT_OUT))
	python3 scripts/cut_classes.py --def $(CUT_DEF) $(addprefix --lef ,$(CUT_LEFS)) \
	  $(addprefix --cut ,$(CUT_POSITIONS)) --classes scripts/batch_cut_classes.txt \
	  --flows scripts/batch_cut_flows.txt --out $(CUT_OUT)

# Hold repair on the released layouts: violators before each repair by class and cause, the flow's hold
# timing against sign-off's at the fast corner, and sign-off's power by group, all at the layout's clock
HOLD_MEASURE_OUT = $(BUILD)/checks/hold_measure
HOLD_VIEW_CORNERS = SS=slow FF=fast
hold_liberty = --liberty $(1) $(foreach vt,R L SL,$(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib)) $(MACRO_LIBS)
hold_views = $(foreach pair,$(HOLD_VIEW_CORNERS),--views sge_top $(firstword $(subst =, ,$(pair))) \
  $(foreach partition,$(LAYOUT_PARTITIONS),$(BUILD)/$(partition)/final/$(partition)_$(lastword $(subst =, ,$(pair))).lib))
hold_snapshots = $(foreach stage,$(LAYOUT_SNAPSHOT_STAGES),$(call layout_snapshot,$(1),$(stage)))
$(foreach level,$(LEVELS),$(eval HOLD_SIGNOFF_$(level) ?= $(BUILD)/signoff/$(call signoff_name,$(level),$(LAYOUT_PERIOD))))
$(foreach level,$(LEVELS),$(eval HOLD_SDC_$(level) ?= constraints/$(level).sdc))

.PHONY: hold-measure
hold-measure: $(foreach level,$(LEVELS),$(call hold_snapshots,$(level)))
	python3 scripts/hold_measure.py $(addprefix --level ,$(LEVELS)) \
	  $(foreach level,$(LEVELS),--layout $(level)=$(call layout_results,$(level)) --sdc $(level)=$(HOLD_SDC_$(level)) \
	    --config $(level)=flow/$(level)/config.mk --signoff $(level)=$(HOLD_SIGNOFF_$(level)) \
	    --signoff-config $(level)=signoff/$(call signoff_name,$(level),$(LAYOUT_PERIOD)).toml \
	    --def $(level)=$(BUILD)/$(level)/final/$(level).def \
	    $(foreach stage,$(LAYOUT_SNAPSHOT_STAGES),--snapshot $(level):$(stage)=$(dir $(call layout_snapshot,$(level),$(stage))))) \
	  --common-config flow/common.mk $(call hold_liberty,SS) $(call hold_liberty,FF) $(hold_views) $(addprefix --scene ,$(HOLD_VIEW_CORNERS)) \
	  --wire-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --estimate-rules tools/layout_estimates.tcl \
	  --rcx-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --period $(LAYOUT_PERIOD) --work $(HOLD_MEASURE_OUT) \
	  --time '$(CHECK_TIME)' --jobs $(CHECK_TIMER_JOBS)

# Sign-off's slice folder with one hold slack line cut short, which the measurement must refuse
.PHONY: case-hold-measure
case-hold-measure:
	rm -rf $(CHECK_CASE_BUILD)/hold_signoff
	mkdir -p $(CHECK_CASE_BUILD)/hold_signoff/timing/func
	for item in activity power report.json; do ln -s $(HOLD_SIGNOFF_sge_slice)/$$item $(CHECK_CASE_BUILD)/hold_signoff/$$item; done
	ln -s $(HOLD_SIGNOFF_sge_slice)/timing/shift $(CHECK_CASE_BUILD)/hold_signoff/timing/shift
	cp -r $(HOLD_SIGNOFF_sge_slice)/timing/func/FF $(CHECK_CASE_BUILD)/hold_signoff/timing/func/FF
	sed -i -e '0,/^slack\tmin\t/s/^\(slack\tmin\t[^\t]*\t[^\t]*\t\)[^\t]*/\1cut/' \
	  $(CHECK_CASE_BUILD)/hold_signoff/timing/func/FF/sta.tsv
	$(call expect_failure,case-hold-measure,unparsed slack line,$(MAKE) --no-print-directory hold-measure \
	  HOLD_SIGNOFF_sge_slice=$(CHECK_CASE_BUILD)/hold_signoff HOLD_MEASURE_OUT=$(CHECK_CASE_BUILD)/hold_measure)

# Hold timing of the flow's last repair against sign-off's at the layout's clock, net by net, and the hold cells
# by class and cause, on the build in MEASURE_BUILD
MEASURE_BUILD ?= $(BUILD)
MEASURE_OUT ?= $(BUILD)/checks/measure
measure_views = $(foreach pair,$(HOLD_VIEW_CORNERS),--views sge_top $(firstword $(subst =, ,$(pair))) \
  $(foreach partition,$(LAYOUT_PARTITIONS),$(MEASURE_BUILD)/$(partition)/final/$(partition)_$(lastword $(subst =, ,$(pair))).lib))
measure_results = $(MEASURE_BUILD)/$(1)/flow/results/asap7/$(1)/base
$(foreach level,$(LEVELS),$(eval MEASURE_SIGNOFF_$(level) ?= $(MEASURE_BUILD)/signoff/$(call signoff_name,$(level),$(LAYOUT_PERIOD))))

.PHONY: hold-correlation case-hold-correlation case-hold-correlation-fit
hold-correlation:
	python3 scripts/hold_correlation.py $(addprefix --level ,$(LEVELS)) \
	  $(foreach level,$(LEVELS),--layout $(level)=$(call measure_results,$(level)) --sdc $(level)=$(HOLD_SDC_$(level)) \
	    --config $(level)=flow/$(level)/config.mk --signoff $(level)=$(MEASURE_SIGNOFF_$(level)) \
	    --def $(level)=$(MEASURE_BUILD)/$(level)/final/$(level).def) \
	  --common-config flow/common.mk $(call hold_liberty,SS) $(call hold_liberty,FF) $(measure_views) \
	  --wire-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --estimate-rules tools/layout_estimates.tcl \
	  --rcx-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(if $(HOLD_FIT),--fit $(HOLD_FIT)) \
	  --period $(LAYOUT_PERIOD) --work $(MEASURE_OUT) \
	  --time '$(CHECK_TIME)' --jobs $(CHECK_TIMER_JOBS)

# Sign-off's slice parasitics at FF cut short inside a net, which the measurement must refuse
case-hold-correlation:
	rm -rf $(CHECK_CASE_BUILD)/correlation_signoff
	mkdir -p $(CHECK_CASE_BUILD)/correlation_signoff/parasitics
	ln -s $(MEASURE_SIGNOFF_sge_slice)/parasitics/SS.spef $(CHECK_CASE_BUILD)/correlation_signoff/parasitics/SS.spef
	head -c 20000000 $(MEASURE_SIGNOFF_sge_slice)/parasitics/FF.spef > $(CHECK_CASE_BUILD)/correlation_signoff/parasitics/FF.spef
	$(call expect_failure,case-hold-correlation,FAIL .*FF.spef,$(MAKE) --no-print-directory hold-correlation \
	  MEASURE_SIGNOFF_sge_slice=$(CHECK_CASE_BUILD)/correlation_signoff MEASURE_OUT=$(CHECK_CASE_BUILD)/correlation)

# A capacitance fit that names a layer without rules, which the batch unit's estimate must refuse
case-hold-correlation-fit:
	mkdir -p $(CHECK_CASE_BUILD)
	sed 's/^set fit_scales .*/set fit_scales {M2 0.83 M12 0.90}/' tools/estimate_fit.tcl > $(CHECK_CASE_BUILD)/estimate_fit.tcl
	$(call expect_failure,case-hold-correlation-fit,no capacitance rows for M12,$(MAKE) --no-print-directory \
	  hold-correlation LEVELS=sge_batch HOLD_FIT=$(CHECK_CASE_BUILD)/estimate_fit.tcl MEASURE_OUT=$(CHECK_CASE_BUILD)/correlation_fit)

# Clock arrivals at SS by leaf and clock gate, at the tree stage, after global routing and on sign-off's extraction
# at the layout's clock, on the build in MEASURE_BUILD
CLOCK_LEAVES_OUT ?= $(BUILD)/checks/clock_leaves
$(foreach level,$(LEVELS),$(eval CLOCK_LEAVES_LAYOUT_$(level) ?= $(call measure_results,$(level))))

.PHONY: clock-leaves case-clock-leaves case-clock-leaves-stage
clock-leaves:
	python3 scripts/clock_leaves.py $(addprefix --level ,$(LEVELS)) \
	  $(foreach level,$(LEVELS),--layout $(level)=$(CLOCK_LEAVES_LAYOUT_$(level)) --sdc $(level)=$(HOLD_SDC_$(level)) \
	    --signoff $(level)=$(MEASURE_SIGNOFF_$(level)) --def $(level)=$(MEASURE_BUILD)/$(level)/final/$(level).def) \
	  $(call hold_liberty,SS) --views sge_top $(foreach partition,$(LAYOUT_PARTITIONS),$(MEASURE_BUILD)/$(partition)/final/$(partition)_slow.lib) \
	  --wire-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --estimate-rules tools/layout_estimates.tcl \
	  --rcx-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --period $(LAYOUT_PERIOD) --work $(CLOCK_LEAVES_OUT) \
	  --time '$(CHECK_TIME)' --jobs $(CHECK_TIMER_JOBS)

# Sign-off's batch unit parasitics at SS cut short inside a net, which the measurement must refuse
case-clock-leaves:
	rm -rf $(CHECK_CASE_BUILD)/leaves_signoff
	mkdir -p $(CHECK_CASE_BUILD)/leaves_signoff/parasitics
	head -c 20000000 $(MEASURE_SIGNOFF_sge_batch)/parasitics/SS.spef > $(CHECK_CASE_BUILD)/leaves_signoff/parasitics/SS.spef
	$(call expect_failure,case-clock-leaves,FAIL .*SS.spef,$(MAKE) --no-print-directory clock-leaves \
	  MEASURE_SIGNOFF_sge_batch=$(CHECK_CASE_BUILD)/leaves_signoff CLOCK_LEAVES_OUT=$(CHECK_CASE_BUILD)/clock_leaves)

# The batch unit's tree-stage database in place of its global routes, which the measurement must refuse
case-clock-leaves-stage:
	rm -rf $(CHECK_CASE_BUILD)/leaves_layout
	mkdir -p $(CHECK_CASE_BUILD)/leaves_layout
	for stage in 4_1_cts 6_final; do ln -s $(call measure_results,sge_batch)/$$stage.odb $(CHECK_CASE_BUILD)/leaves_layout/$$stage.odb; done
	ln -s $(call measure_results,sge_batch)/4_1_cts.odb $(CHECK_CASE_BUILD)/leaves_layout/5_1_grt.odb
	$(call expect_failure,case-clock-leaves-stage,FAIL .*holds no global routes,$(MAKE) --no-print-directory clock-leaves \
	  LEVELS=sge_batch CLOCK_LEAVES_LAYOUT_sge_batch=$(CHECK_CASE_BUILD)/leaves_layout CLOCK_LEAVES_OUT=$(CHECK_CASE_BUILD)/clock_leaves_stage)

# Sign-off's power of every level at both clocks, with the clock network apart, on the build in MEASURE_BUILD
CLOCK_POWER_OUT ?= $(BUILD)/checks/measure/clock_power.tsv
$(foreach level,$(LEVELS),$(foreach period,$(CHECK_PERIODS),\
  $(eval CLOCK_POWER_SIGNOFF_$(level)_$(period) ?= $(MEASURE_BUILD)/signoff/$(call signoff_name,$(level),$(period)))))

.PHONY: clock-power case-clock-power
clock-power:
	python3 scripts/clock_power.py $(addprefix --partition ,$(LAYOUT_PARTITIONS)) --out $(CLOCK_POWER_OUT) \
	  $(foreach level,$(LEVELS),$(foreach period,$(CHECK_PERIODS),--run $(level) $(period) $(CLOCK_POWER_SIGNOFF_$(level)_$(period)) \
	    signoff/$(call signoff_name,$(level),$(period)).toml $(MEASURE_BUILD)/$(level)/final/$(level).def))

# The slice's instance power at 889 ps with one row cut short, which the grouping must refuse
case-clock-power:
	rm -rf $(CHECK_CASE_BUILD)/power_signoff
	mkdir -p $(CHECK_CASE_BUILD)/power_signoff/power
	ln -s $(CLOCK_POWER_SIGNOFF_sge_slice_889)/report.json $(CHECK_CASE_BUILD)/power_signoff/report.json
	sed -e '0,/^\([^\t]*\t[^\t]*BUF[^\t]*\t[^\t]*\)\t.*/s//\1/' $(CLOCK_POWER_SIGNOFF_sge_slice_889)/power/instances.tsv \
	  > $(CHECK_CASE_BUILD)/power_signoff/power/instances.tsv
	$(call expect_failure,case-clock-power,FAIL .*unparsed row,$(MAKE) --no-print-directory clock-power \
	  CLOCK_POWER_SIGNOFF_sge_slice_889=$(CHECK_CASE_BUILD)/power_signoff CLOCK_POWER_OUT=$(CHECK_CASE_BUILD)/clock_power.tsv)

# Hand-off package: the views of every level, the budgets, pin plans and flat timing, and a manifest, with the sign-off
# reports, flat timing and resolved SDCs of both clocks. Sign-off reports and flat timing come from make signoff; a
# configuration without a report gets a run here.
HANDOFF = $(BUILD)/handoff
# Run number of each of the six sign-off configurations, as CONFIGURATION=RUN pairs, which the manifest names
HANDOFF_RUNS ?=

.PHONY: handoff handoff-inputs case-handoff case-handoff-order case-handoff-spares case-handoff-period case-handoff-runs
handoff: handoff-inputs
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for period in $(CHECK_PERIODS); do \
	  $(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(HANDOFF) HANDOFF_PERIOD=$$period || exit 1; \
	done
	python3 constraints/budgets.py --csv $(HANDOFF)/budgets.csv
	python3 scripts/pin_plan.py --lef $(BUILD)/sge_slice/final/sge_slice.lef --def $(BUILD)/sge_top/final/sge_top.def \
	  --plan $(BUILD)/sge_top/flow/plan/plan.json \
	  --slice-out $(HANDOFF)/slice_pin_plan.csv --die-out $(HANDOFF)/die_pin_plan.csv
	for period in $(CHECK_PERIODS); do \
	  mkdir -p $(HANDOFF)/flat/$$period && cp $(BUILD)/checks/flat_$$period/listing.txt $(HANDOFF)/flat/$$period/ || exit 1; \
	done
	cp $(BUILD)/checks/cell_counts.txt $(HANDOFF)/cell_counts.txt
	for period in $(CHECK_PERIODS); do \
	  $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_DIR=$(HANDOFF) HANDOFF_PERIOD=$$period || exit 1; \
	  cp $(CHECK_RUN)/handoff/slack_$$period.txt $(HANDOFF)/sdc_check_$$period.txt; \
	done
	python3 scripts/handoff.py assemble --build $(BUILD) --out $(HANDOFF) --runs '$(HANDOFF_RUNS)'
	python3 scripts/handoff.py check $(HANDOFF)
	$(MAKE) --no-print-directory case-handoff case-handoff-order case-handoff-spares case-handoff-period case-handoff-runs \
	  case-handoff-sdc

# The top's own views, written once from its final layout like the partitions'
$(call layout_views,sge_top) &: $(wildcard $(call layout_results,sge_top)/6_final.odb)
	$(MAKE) -f flow/flow.mk layout-sge_top-abstract

handoff-inputs: flow $(LAYOUT_VIEW_FILES) $(call layout_views,sge_top) \
  $(foreach level,$(LEVELS),$(call layout_reports,$(level))/scan_order_final.txt)
	[ -f $(BUILD)/signoff/commit ] || { $(record_commit); }
	for config in $(SIGNOFF_CONFIGS); do \
	  [ -f $(BUILD)/signoff/$$config/report.json ] || $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) || exit 1; \
	done
	for period in $(CHECK_PERIODS); do \
	  [ -f $(BUILD)/checks/flat_$$period/listing.txt ] || $(MAKE) --no-print-directory check-flat-$$period || exit 1; \
	done
	$(MAKE) --no-print-directory cell-counts

# A package with one view removed, which the manifest check must refuse
case-handoff:
	rm -rf $(CHECK_CASE_BUILD)/handoff
	mkdir -p $(CHECK_CASE_BUILD)
	cp -rl $(HANDOFF) $(CHECK_CASE_BUILD)/handoff
	rm $(CHECK_CASE_BUILD)/handoff/sge_batch/sge_batch_fast.lib
	$(call expect_failure,case-handoff,sge_batch_fast.lib is listed but missing,python3 scripts/handoff.py check $(CHECK_CASE_BUILD)/handoff)

# A package whose batch unit order has two flops swapped and its checksum made good, which the order check must refuse
case-handoff-order:
	rm -rf $(CHECK_CASE_BUILD)/handoff_order
	mkdir -p $(CHECK_CASE_BUILD)
	cp -rl $(HANDOFF) $(CHECK_CASE_BUILD)/handoff_order
	cd $(CHECK_CASE_BUILD)/handoff_order && \
	  awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' \
	    sge_batch/sge_batch_scan_order.txt > swapped.txt && \
	  mv swapped.txt sge_batch/sge_batch_scan_order.txt && \
	  sum=$$(sha256sum sge_batch/sge_batch_scan_order.txt | cut -d ' ' -f 1) && \
	  sed -i "s|^item\t[0-9a-f]*\tsge_batch/sge_batch_scan_order.txt\t|item\t$$sum\tsge_batch/sge_batch_scan_order.txt\t|" MANIFEST.txt
	$(call expect_failure,case-handoff-order,scan order differs from the netlist in chain 0,python3 scripts/handoff.py check $(CHECK_CASE_BUILD)/handoff_order)

# A package whose top spare list has lost its first cell and whose checksum was made good, which the spare check must refuse
case-handoff-spares:
	rm -rf $(CHECK_CASE_BUILD)/handoff_spares
	mkdir -p $(CHECK_CASE_BUILD)
	cp -rl $(HANDOFF) $(CHECK_CASE_BUILD)/handoff_spares
	cd $(CHECK_CASE_BUILD)/handoff_spares && \
	  sed 2d sge_top/sge_top_spares.txt > shortened.txt && mv shortened.txt sge_top/sge_top_spares.txt && \
	  sum=$$(sha256sum sge_top/sge_top_spares.txt | cut -d ' ' -f 1) && \
	  sed -i "s|^item\t[0-9a-f]*\tsge_top/sge_top_spares.txt\t|item\t$$sum\tsge_top/sge_top_spares.txt\t|" MANIFEST.txt
	$(call expect_failure,case-handoff-spares,spare list lacks spare_,python3 scripts/handoff.py check $(CHECK_CASE_BUILD)/handoff_spares)

# A package whose slice report at 833 ps is the run at 889 ps, its checksum made good, which the report check must refuse
case-handoff-period:
	rm -rf $(CHECK_CASE_BUILD)/handoff_period
	mkdir -p $(CHECK_CASE_BUILD)
	cp -rl $(HANDOFF) $(CHECK_CASE_BUILD)/handoff_period
	cd $(CHECK_CASE_BUILD)/handoff_period && \
	  cp sge_slice/sge_slice_889_signoff.json swapped.json && mv swapped.json sge_slice/sge_slice_833_signoff.json && \
	  sum=$$(sha256sum sge_slice/sge_slice_833_signoff.json | cut -d ' ' -f 1) && \
	  sed -i "s|^item\t[0-9a-f]*\tsge_slice/sge_slice_833_signoff.json\t|item\t$$sum\tsge_slice/sge_slice_833_signoff.json\t|" MANIFEST.txt
	$(call expect_failure,case-handoff-period,sge_slice_833_signoff.json is the report of sge_slice at,python3 scripts/handoff.py check $(CHECK_CASE_BUILD)/handoff_period)

# The run list without the top's run at 889 ps, which assembly must refuse before it copies anything
case-handoff-runs:
	rm -rf $(CHECK_CASE_BUILD)/handoff_runs
	$(call expect_failure,case-handoff-runs,no sign-off run is given for sge_top$$,python3 scripts/handoff.py assemble \
	  --build $(BUILD) --out $(CHECK_CASE_BUILD)/handoff_runs --runs '$(filter-out sge_top=%,$(HANDOFF_RUNS))')
