# Layout flow targets

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(LAYOUT_ROOT)/tools/flow_tools.mk

LAYOUT_FLOW := $(LAYOUT_ROOT)/flow
LAYOUT_BUILD := $(LAYOUT_ROOT)/build
LAYOUT_PARTITIONS := sge_slice sge_batch
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) sge_top
LAYOUT_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# Netlists and constraints as synthesis leaves them
LAYOUT_NETLIST_sge_slice ?= $(LAYOUT_BUILD)/sge_slice/synth/sge_slice.v
LAYOUT_NETLIST_sge_batch ?= $(LAYOUT_BUILD)/sge_batch/synth/sge_batch.v
LAYOUT_NETLIST_sge_top ?= $(LAYOUT_BUILD)/sge_top/synth/sge_top.v
LAYOUT_SDC_sge_slice ?= $(LAYOUT_ROOT)/constraints/sge_slice.sdc
LAYOUT_SDC_sge_batch ?= $(LAYOUT_ROOT)/constraints/sge_batch.sdc
LAYOUT_SDC_sge_top ?= $(LAYOUT_ROOT)/constraints/sge_top.sdc

# Partition views for the top come from the routed design, whose clock insertion delay the top
# balances against; LAYOUT_ABSTRACT_SOURCE=4_cts gives early views from the built tree
LAYOUT_ABSTRACT_SOURCE ?= 6_final
LAYOUT_VIEW_CORNERS ?= slow typical fast
LAYOUT_STAGE_3 = place
LAYOUT_STAGE_4 = cts
LAYOUT_STAGE_5 = route
LAYOUT_STAGE_6 = final
layout_abstract_stage = $(LAYOUT_STAGE_$(firstword $(subst _, ,$(LAYOUT_ABSTRACT_SOURCE))))

# The platform overwrites a design's list, so it goes on the command line
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

layout_work = $(LAYOUT_BUILD)/$(1)/flow
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base

# The netlist is copied in by the rules below, so the flow must not rebuild it from RTL
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) \
  PROJECT_FLOW_DIR=$(LAYOUT_FLOW) \
  PLAN_DIR=$(call layout_work,$(1))/plan \
  LAYOUT_VIEWS=$(LAYOUT_BUILD) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST_$(1)) \
  LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
  NUM_CORES=$(LAYOUT_CORES) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  $(LAYOUT_TOOL_ARGS) \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc

# Floorplans of all levels come from one script
LAYOUT_PLANS := $(foreach level,$(LAYOUT_LEVELS),$(call layout_work,$(level))/plan/plan.json)
$(LAYOUT_PLANS) &: $(LAYOUT_FLOW)/floorplan.py
	python3 $(LAYOUT_FLOW)/floorplan.py --out $(LAYOUT_BUILD) $(LAYOUT_PLAN_ARGS)

.PHONY: layout-plan
layout-plan: $(LAYOUT_PLANS)

define layout_level
$(call layout_results,$(1))/1_2_yosys.v: $(LAYOUT_NETLIST_$(1))
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

$(call layout_results,$(1))/1_2_yosys.sdc: $(LAYOUT_SDC_$(1))
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

# Drop a stage's database when its own scripts change, so that the flow redoes it and what follows
$(call layout_results,$(1))/2_1_floorplan.odb: $(LAYOUT_FLOW)/plan.tcl $(LAYOUT_FLOW)/scan.tcl \
  $(LAYOUT_FLOW)/hooks/post_floorplan.tcl $(LAYOUT_FLOW)/common.mk $(LAYOUT_FLOW)/$(1)/config.mk \
  $(call layout_work,$(1))/plan/plan.json
	rm -f $$@

$(call layout_results,$(1))/2_2_floorplan_macro.odb: $(LAYOUT_FLOW)/checks.tcl \
  $(LAYOUT_FLOW)/hooks/post_macro_place.tcl
	rm -f $$@

$(call layout_results,$(1))/2_4_floorplan_pdn.odb: $(LAYOUT_FLOW)/checks.tcl \
  $(LAYOUT_FLOW)/hooks/post_pdn.tcl $(call layout_work,$(1))/plan/plan.json \
  $(LAYOUT_FLOW)/$(if $(filter $(LAYOUT_PARTITIONS),$(1)),pdn_partition.tcl,pdn_top.tcl) \
  $(wildcard $(LAYOUT_FLOW)/$(1)/post_pdn.tcl $(LAYOUT_FLOW)/$(1)/supply.tcl)
	rm -f $$@

$(call layout_results,$(1))/3_1_place_gp_skip_io.odb: $(LAYOUT_FLOW)/scan.tcl \
  $(LAYOUT_FLOW)/hooks/post_global_place_skip_io.tcl
	rm -f $$@

$(call layout_results,$(1))/3_3_place_gp.odb: $(LAYOUT_FLOW)/checks.tcl \
  $(LAYOUT_FLOW)/hooks/pre_global_place.tcl $(LAYOUT_FLOW)/hooks/post_global_place.tcl \
  $(LAYOUT_FLOW)/port_buffers.tcl $(wildcard $(LAYOUT_FLOW)/$(1)/*_global_place.tcl $(LAYOUT_FLOW)/$(1)/buses.tcl)
	rm -f $$@

$(call layout_results,$(1))/3_5_place_dp.odb: $(LAYOUT_FLOW)/hooks/post_detail_place.tcl
	rm -f $$@

$(call layout_results,$(1))/4_1_cts.odb: $(LAYOUT_FLOW)/hooks/pre_cts.tcl \
  $(LAYOUT_FLOW)/hooks/post_cts.tcl
	rm -f $$@

LAYOUT_INPUTS_$(1) := $(call layout_results,$(1))/1_2_yosys.v \
  $(call layout_results,$(1))/1_2_yosys.sdc $(LAYOUT_PLANS) \
  $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_1_place_gp_skip_io \
    3_3_place_gp 3_5_place_dp 4_1_cts,$(call layout_results,$(1))/$(stage).odb)

.PHONY: layout-$(1)-floorplan layout-$(1)-place-global layout-$(1)-place
.PHONY: layout-$(1)-cts layout-$(1)-route layout-$(1)-final layout-$(1)-abstract layout-$(1)-check
.PHONY: layout-$(1)-clean
layout-$(1)-floorplan: $$(LAYOUT_INPUTS_$(1))
	$(call layout_make,$(1)) $(call layout_results,$(1))/2_floorplan.odb
	$(call layout_make,$(1)) run RUN_SCRIPT=$(LAYOUT_FLOW)/check_constraints.tcl \
	  RUN_LOG_NAME_STEM=2_5_check_constraints

layout-$(1)-place-global: layout-$(1)-floorplan
	$(call layout_make,$(1)) $(call layout_results,$(1))/3_3_place_gp.odb

layout-$(1)-place: layout-$(1)-place-global
	$(call layout_make,$(1)) place

layout-$(1)-cts: layout-$(1)-place
	$(call layout_make,$(1)) cts

layout-$(1)-route: layout-$(1)-cts
	$(call layout_make,$(1)) route

layout-$(1)-final: layout-$(1)-route
	$(call layout_make,$(1)) finish
	mkdir -p $(LAYOUT_BUILD)/$(1)/final
	cp $(call layout_results,$(1))/6_final.def $(LAYOUT_BUILD)/$(1)/final/$(1).def
	cp $(call layout_results,$(1))/6_final.gds $(LAYOUT_BUILD)/$(1)/final/$(1).gds
	cp $(call layout_results,$(1))/6_final.v $(LAYOUT_BUILD)/$(1)/final/$(1).v
	$(if $(filter $(1),$(LAYOUT_PARTITIONS)),cp $(call layout_results,$(1))/6_final.spef $(LAYOUT_BUILD)/$(1)/final/$(1).spef)

layout-$(1)-abstract: layout-$(1)-$(layout_abstract_stage)
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	  $(call layout_make,$(1)) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner CORNERS=$$$$corner \
	    ABSTRACT_SOURCE=$(LAYOUT_ABSTRACT_SOURCE) ABSTRACT_DIR=$(LAYOUT_BUILD)/$(1)/final || exit 1; \
	done

# Hold the legal placement to the floorplan and scan targets
layout-$(1)-check: layout-$(1)-place
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --plan $(call layout_work,$(1))/plan/plan.json \
	  --def $(call layout_results,$(1))/3_5_place_dp.def --config $(LAYOUT_FLOW)/$(1)/config.mk \
	  $(if $(filter sge_top,$(1)),$(foreach partition,$(LAYOUT_PARTITIONS),\
	    --lef $(LAYOUT_BUILD)/$(partition)/final/$(partition).lef))

layout-$(1)-clean:
	rm -rf $(call layout_work,$(1))/results $(call layout_work,$(1))/logs \
	  $(call layout_work,$(1))/reports $(call layout_work,$(1))/objects
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# The top reads the partitions' abstracts, made from their placed or routed designs
LAYOUT_VIEW_FILES := $(foreach partition,$(LAYOUT_PARTITIONS),$(addprefix \
  $(LAYOUT_BUILD)/$(partition)/final/$(partition),.lef $(foreach corner,$(LAYOUT_VIEW_CORNERS),_$(corner).lib _$(corner).insertion)))
$(LAYOUT_VIEW_FILES):
	$(MAKE) -f $(LAYOUT_FLOW)/flow.mk layout-$(notdir $(patsubst %/final/,%,$(dir $@)))-abstract

layout-sge_top-floorplan: $(LAYOUT_VIEW_FILES)

# Run the main partition to global placement and hold it to the floorplan
.PHONY: layout-ci
layout-ci: layout-sge_slice-place-global
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py \
	  --plan $(call layout_work,sge_slice)/plan/plan.json \
	  --def $(call layout_results,sge_slice)/3_3_place_gp.def \
	  --config $(LAYOUT_FLOW)/sge_slice/config.mk \
	  --pending $(LAYOUT_ROOT)/signoff/pending
