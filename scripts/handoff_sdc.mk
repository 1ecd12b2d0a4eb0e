# Resolved SDCs for the hand-off

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= $(CHECK_LEVELS)
HANDOFF_MODES ?= $(CHECK_MODES)
HANDOFF_VIEWS = SS=slow FF=fast
HANDOFF_JOBS ?= 3
HANDOFF_PERIOD ?= $(LAYOUT_PERIOD)

# The project's SDC is read as sign-off reads it, in openroad with the layout's LEF, where sign-off's mean-arrival procedure leaves
# the macros and partitions out of the mean clock arrival; the resolved SDC in a bare sta
HANDOFF_TIME = openroad -no_splash -no_init -threads 1 -exit {script}
HANDOFF_PLAIN_TIME = sta -no_init -threads 1 -exit {script}
HANDOFF_LEF = $(wildcard $(CHECK_KIT)/lef/asap7_tech_1x_*.lef) \
  $(foreach vt,R L SL,$(wildcard $(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/lef/$(macro).lef)
HANDOFF_SIGNOFF = $(BUILD)/signoff/{level}$(SIGNOFF_SUFFIX_$(HANDOFF_PERIOD))

# Sign-off's own extraction at each corner, from the run at the layout's clock as the package carries it, and the
# partitions' timing views that the top reads
define handoff_views
HANDOFF_SPEF_$(1) ?= $(BUILD)/signoff/$(call signoff_name,$(1),$(LAYOUT_PERIOD))/parasitics/{corner}.spef
HANDOFF_VIEW_$(1) ?= $(BUILD)/$(1)/final/$(1)_{view}.lib
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call handoff_views,$(level))))

HANDOFF_DESIGN = $(foreach level,$(CHECK_LEVELS),--level $(level)=$(CHECK_NETLIST_$(level)) \
    --sdc $(level)=$(CHECK_SDC_$(level)) --spef '$(level)=$(HANDOFF_SPEF_$(level))') \
  $(foreach partition,$(CHECK_PARTITIONS),--partition '$(partition)=$(HANDOFF_VIEW_$(partition))' \
    --partition-lef $(partition)=$(CHECK_LEF_$(partition))) \
  --lef $(HANDOFF_LEF) --views $(HANDOFF_VIEWS) $(CHECK_LIBERTY) --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) \
  --period $(HANDOFF_PERIOD) --time '$(HANDOFF_TIME)' --jobs $(HANDOFF_JOBS)

.PHONY: handoff-sdc check-handoff-sdc case-handoff-sdc

# Resolve each level's constraints in every mode at one period, as sign-off reads them
handoff-sdc:
	python3 scripts/handoff_sdc.py $(HANDOFF_DESIGN) --out $(HANDOFF_DIR) --work $(CHECK_RUN)/handoff/write_$(HANDOFF_PERIOD) \
	  --signoff-sdc '$(HANDOFF_SIGNOFF)/timing/{mode}/{corner}/effective.sdc'

# Time each resolved SDC in a bare session on the package alone, against the project's SDC
check-handoff-sdc:
	python3 scripts/check_handoff_sdc.py $(HANDOFF_DESIGN) --handoff $(HANDOFF_DIR) --work $(CHECK_RUN)/handoff/check_$(HANDOFF_PERIOD) \
	  --plain '$(HANDOFF_PLAIN_TIME)' --table $(CHECK_RUN)/handoff/slack_$(HANDOFF_PERIOD).txt \
	  --signoff-report '$(HANDOFF_SIGNOFF)/report.json'

# Take the derates out of the slice's resolved functional SDC, which must move its slacks
case-handoff-sdc:
	rm -rf $(CHECK_CASE_BUILD)/handoff_no_derates
	mkdir -p $(CHECK_CASE_BUILD)/handoff_no_derates/sge_slice
	ls $(HANDOFF_DIR)/sge_slice/sge_slice_$(HANDOFF_PERIOD)_func*.sdc
	for sdc in $(HANDOFF_DIR)/sge_slice/sge_slice_$(HANDOFF_PERIOD)_func*.sdc; do \
	  sed -e '/^set_timing_derate/d' $$sdc > $(CHECK_CASE_BUILD)/handoff_no_derates/sge_slice/$$(basename $$sdc); \
	done
	$(call expect_failure,case-handoff-sdc,differ by more than,$(MAKE) --no-print-directory check-handoff-sdc CHECK_RUN=$(CHECK_CASE_BUILD) HANDOFF_DIR=$(CHECK_CASE_BUILD)/handoff_no_derates HANDOFF_LEVELS=sge_slice HANDOFF_MODES=func)
