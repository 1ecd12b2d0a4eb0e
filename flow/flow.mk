# Layout flow targets

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(LAYOUT_ROOT)/tools/flow_tools.mk

LAYOUT_FLOW := $(LAYOUT_ROOT)/flow
LAYOUT_BUILD := $(LAYOUT_ROOT)/build
LAYOUT_PARTITIONS := sge_slice sge_batch
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) sge_top
LAYOUT_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# Functional period of the layout, in ps: the speed grade's clock, at which every level is closed
LAYOUT_PERIOD ?= 833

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
layout_reports = $(call layout_work,$(1))/reports/asap7/$(1)/base

# The netlist is copied in by the rules below, so the flow must not rebuild it from RTL
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_FLOW)/$(1)/config.mk \
  WORK_HOME=$(call layout_work,$(1)) \
  PROJECT_FLOW_DIR=$(LAYOUT_FLOW) \
  PLAN_DIR=$(call layout_work,$(1))/plan \
  LAYOUT_VIEWS=$(LAYOUT_BUILD) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST_$(1)) \
  LAYOUT_SDC=$(LAYOUT_SDC_$(1)) \
  SGE_PERIOD=$(LAYOUT_PERIOD) \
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

# Partition views that the top reads
layout_views = $(addprefix $(LAYOUT_BUILD)/$(1)/final/$(1),.lef .gds \
  $(foreach corner,$(LAYOUT_VIEW_CORNERS),_$(corner).lib _$(corner).insertion))
LAYOUT_VIEW_FILES := $(foreach partition,$(LAYOUT_PARTITIONS),$(call layout_views,$(partition)))

# Redo a stage when the content of its own inputs changes. A stage's stamp holds the checksums of its
# inputs and is rewritten only when they differ, so a file that is rewritten unchanged redoes nothing.
LAYOUT_REDO_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 6_1_fill

layout_own = $(wildcard $(addprefix $(LAYOUT_FLOW)/$(1)/,$(2)))
layout_inputs_2_1_floorplan = $(LAYOUT_FLOW)/plan.tcl $(LAYOUT_FLOW)/scan.tcl $(LAYOUT_FLOW)/hooks/post_floorplan.tcl \
  $(LAYOUT_FLOW)/common.mk $(LAYOUT_FLOW)/$(1)/config.mk $(LAYOUT_ROOT)/tools/flow_tools.mk \
  $(call layout_work,$(1))/plan/plan.json $(if $(filter sge_top,$(1)),$(LAYOUT_VIEW_FILES))
layout_inputs_2_2_floorplan_macro = $(LAYOUT_FLOW)/checks.tcl $(LAYOUT_FLOW)/hooks/post_macro_place.tcl
layout_inputs_2_4_floorplan_pdn = $(LAYOUT_FLOW)/checks.tcl $(LAYOUT_FLOW)/hooks/post_pdn.tcl \
  $(call layout_work,$(1))/plan/plan.json \
  $(LAYOUT_FLOW)/$(if $(filter $(LAYOUT_PARTITIONS),$(1)),pdn_partition.tcl,pdn_top.tcl) \
  $(call layout_own,$(1),post_pdn.tcl supply.tcl)
layout_inputs_3_1_place_gp_skip_io = $(LAYOUT_FLOW)/scan.tcl $(LAYOUT_FLOW)/hooks/post_global_place_skip_io.tcl \
  $(call layout_own,$(1),post_global_place_skip_io.tcl scan_order.tcl)
layout_inputs_3_3_place_gp = $(LAYOUT_FLOW)/checks.tcl $(LAYOUT_FLOW)/spares.tcl $(LAYOUT_FLOW)/hooks/pre_global_place.tcl \
  $(LAYOUT_FLOW)/hooks/post_global_place.tcl $(LAYOUT_FLOW)/port_buffers.tcl \
  $(call layout_own,$(1),pre_global_place.tcl post_global_place.tcl buses.tcl)
layout_inputs_3_4_place_resized = $(call layout_own,$(1),pre_resize.tcl)
layout_inputs_3_5_place_dp = $(LAYOUT_FLOW)/hooks/post_detail_place.tcl $(LAYOUT_FLOW)/spares.tcl
layout_inputs_4_1_cts = $(LAYOUT_FLOW)/hooks/pre_cts.tcl $(LAYOUT_FLOW)/hooks/post_cts.tcl $(LAYOUT_FLOW)/repair_passes.tcl \
  $(LAYOUT_FLOW)/scan.tcl $(if $(filter $(LAYOUT_PARTITIONS),$(1)),$(LAYOUT_FLOW)/partition.mk $(LAYOUT_ROOT)/tools/clock_tree.mk) \
  $(LAYOUT_ROOT)/tools/layout_estimates.tcl $(LAYOUT_ROOT)/tools/estimate_fit.tcl \
  $(call layout_own,$(1),pre_cts.tcl post_cts.tcl clock.tcl)
layout_inputs_5_1_grt = $(LAYOUT_FLOW)/hooks/pre_global_route.tcl $(LAYOUT_FLOW)/repair_passes.tcl \
  $(LAYOUT_ROOT)/tools/layout_estimates.tcl $(LAYOUT_ROOT)/tools/estimate_fit.tcl \
  $(call layout_own,$(1),pre_global_route.tcl post_global_route.tcl) \
  $(if $(filter sge_top,$(1)),$(LAYOUT_FLOW)/fastroute_top.tcl)
layout_inputs_6_1_fill = $(LAYOUT_FLOW)/hooks/pre_final_report.tcl

# Write the checksums of a target's prerequisites, touching the file only when they differ
define layout_stamp_recipe
@mkdir -p $(@D)
@sha256sum $(filter-out layout-always,$^) /dev/null > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# Stamp of a stage's inputs, and the rule that drops the stage's database when the stamp changes
layout_stamp = $(call layout_work,$(1))/stamps/$(2).sum
define layout_redo
$(call layout_stamp,$(1),$(2)): $(call layout_inputs_$(2),$(1)) layout-always
	$$(layout_stamp_recipe)

$(call layout_results,$(1))/$(2).odb: $(call layout_stamp,$(1),$(2))
	rm -f $$@

endef

.PHONY: layout-always
layout-always:

define layout_level
$(call layout_results,$(1))/1_2_yosys.v: $(LAYOUT_NETLIST_$(1))
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { cp $$< $$@ && rm -f $$(@D)/1_synth.odb; }

$(call layout_results,$(1))/1_2_yosys.sdc: $(LAYOUT_SDC_$(1))
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { cp $$< $$@ && rm -f $$(@D)/1_synth.odb; }

$(foreach stage,$(LAYOUT_REDO_STAGES),$(call layout_redo,$(1),$(stage)))
LAYOUT_INPUTS_$(1) := $(call layout_results,$(1))/1_2_yosys.v \
  $(call layout_results,$(1))/1_2_yosys.sdc $(LAYOUT_PLANS) \
  $(foreach stage,$(LAYOUT_REDO_STAGES),$(call layout_results,$(1))/$(stage).odb)

.PHONY: layout-$(1)-floorplan layout-$(1)-place-global layout-$(1)-place
.PHONY: layout-$(1)-cts layout-$(1)-route layout-$(1)-final layout-$(1)-abstract layout-$(1)-check layout-$(1)-scan-order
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
	python3 $(LAYOUT_FLOW)/gds_dates.py $(LAYOUT_BUILD)/$(1)/final/$(1).gds
	cp $(call layout_results,$(1))/6_final.v $(LAYOUT_BUILD)/$(1)/final/$(1).v
	$(if $(filter $(1),$(LAYOUT_PARTITIONS)),cp $(call layout_results,$(1))/6_final.spef $(LAYOUT_BUILD)/$(1)/final/$(1).spef)

layout-$(1)-abstract: layout-$(1)-$(layout_abstract_stage)
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	  $(call layout_make,$(1)) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner CORNERS=$$$$corner \
	    ABSTRACT_SOURCE=$(LAYOUT_ABSTRACT_SOURCE) ABSTRACT_DIR=$(LAYOUT_BUILD)/$(1)/final || exit 1; \
	done

# Scan order of the final layout: the stitched order with each entry's clock net as routed
layout-$(1)-scan-order: $(call layout_reports,$(1))/scan_order_final.txt

$(call layout_reports,$(1))/scan_order_final.txt: $(call layout_results,$(1))/6_final.odb \
  $(call layout_reports,$(1))/scan_order.txt $(LAYOUT_FLOW)/scan_order_final.tcl
	SCAN_ORDER_ODB=$$< SCAN_ORDER_IN=$(call layout_reports,$(1))/scan_order.txt SCAN_ORDER_OUT=$$@ \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/scan_order_final.tcl > $$(@D)/scan_order_final.log 2>&1 \
	  || { tail -5 $$(@D)/scan_order_final.log; exit 1; }
	grep "^scan_order:" $$(@D)/scan_order_final.log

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

# The top reads the partitions' abstracts and GDS, made again whenever a partition's final database changes
$(foreach partition,$(LAYOUT_PARTITIONS),$(eval $(call layout_views,$(partition)) &: \
  $(wildcard $(call layout_results,$(partition))/6_final.odb) ; \
  $$(MAKE) -f $(LAYOUT_FLOW)/flow.mk layout-$(partition)-abstract))

layout-sge_top-floorplan: $(LAYOUT_VIEW_FILES)

# The clock tree or global route stage once more on a level's layout, in a folder of its own, saving the
# database and wire estimates that the stage's timing repair starts from
LAYOUT_SNAPSHOT_CORES ?= 4
LAYOUT_SNAPSHOT_STAGES = cts grt
layout_snapshot_work = $(LAYOUT_BUILD)/checks/hold_measure/$(2)/$(1)
layout_snapshot = $(call layout_snapshot_work,$(1),$(2))/results/asap7/$(1)/base/pre_repair.odb
layout_snapshot_inputs_cts = 3_place.odb 3_place.sdc
layout_snapshot_inputs_grt = 4_cts.odb 4_cts.sdc
layout_snapshot_step_cts = 4_1_cts
layout_snapshot_step_grt = 5_1_grt
layout_snapshot_estimate_cts = placement
layout_snapshot_estimate_grt = global_routing

# The hook that the snapshot takes the place of: the level's own after the tree and before global routing, else the shared one
layout_snapshot_variable_cts = POST_CTS_TCL
layout_snapshot_variable_grt = PRE_GLOBAL_ROUTE_TCL
layout_snapshot_hook_cts = $(LAYOUT_FLOW)/$(if $(wildcard $(LAYOUT_FLOW)/$(1)/post_cts.tcl),$(1),hooks)/post_cts.tcl
layout_snapshot_hook_grt = $(LAYOUT_FLOW)/$(if $(wildcard $(LAYOUT_FLOW)/$(1)/pre_global_route.tcl),$(1),hooks)/pre_global_route.tcl

define layout_snapshot_rule
.PHONY: layout-$(1)-snapshot-$(2)
layout-$(1)-snapshot-$(2): $(call layout_snapshot,$(1),$(2))

$(call layout_snapshot,$(1),$(2)): $(addprefix $(call layout_results,$(1))/,$(layout_snapshot_inputs_$(2))) \
  $(LAYOUT_FLOW)/hooks/repair_snapshot.tcl
	rm -rf $(call layout_snapshot_work,$(1),$(2))
	mkdir -p $(dir $(call layout_snapshot,$(1),$(2)))
	cp $(addprefix $(call layout_results,$(1))/,$(layout_snapshot_inputs_$(2))) $(dir $(call layout_snapshot,$(1),$(2)))
	$(call layout_make,$(1)) do-$(layout_snapshot_step_$(2)) WORK_HOME=$(call layout_snapshot_work,$(1),$(2)) \
	  NUM_CORES=$(LAYOUT_SNAPSHOT_CORES) $(layout_snapshot_variable_$(2))=$(LAYOUT_FLOW)/hooks/repair_snapshot.tcl \
	  SNAPSHOT_HOOK=$(call layout_snapshot_hook_$(2),$(1)) SNAPSHOT_NAME=pre_repair \
	  SNAPSHOT_ESTIMATE=$(layout_snapshot_estimate_$(2)) > $(call layout_snapshot_work,$(1),$(2))/stage.log 2>&1 \
	  || { tail -20 $(call layout_snapshot_work,$(1),$(2))/stage.log; exit 1; }
	grep -h '^Snapshot:' $(call layout_snapshot_work,$(1),$(2))/stage.log

endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_SNAPSHOT_STAGES),$(eval $(call layout_snapshot_rule,$(level),$(stage)))))

# Run the main partition to global placement and hold it to the floorplan
.PHONY: layout-ci
layout-ci: layout-sge_slice-place-global
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py \
	  --plan $(call layout_work,sge_slice)/plan/plan.json \
	  --def $(call layout_results,sge_slice)/3_3_place_gp.def \
	  --config $(LAYOUT_FLOW)/sge_slice/config.mk \
	  --pending $(LAYOUT_ROOT)/signoff/pending

# Layout pictures of the finished levels for the run records, drawn by OpenROAD's viewer without a display
LAYOUT_PICTURE_TOOL ?= openroad
LAYOUT_PICTURE_OUT ?= $(LAYOUT_ROOT)/runs
LAYOUT_PICTURE_LOG ?= $(LAYOUT_BUILD)/pictures
LAYOUT_PICTURE_WIDTH ?= 1500
LAYOUT_PICTURE_SMALL_WIDTH ?= 700
LAYOUT_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
layout_picture_lefs_sge_slice = $(LAYOUT_KIT_LEF)/fakeram_256x64.lef $(LAYOUT_KIT_LEF)/fakeram7_64x256.lef
layout_picture_lefs_sge_batch = $(LAYOUT_KIT_LEF)/fakeram_256x64.lef $(LAYOUT_KIT_LEF)/fakeregfile_64x64.lef
layout_picture_lefs_sge_top = $(foreach partition,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/final/$(partition).lef)
layout_picture_wires_sge_top = M7
layout_picture_channels_sge_top = 12

# $(1) level, $(2) picture name, $(3) width in pixels, $(4) signal layers drawn faintly
layout_picture = mkdir -p $(LAYOUT_PICTURE_LOG) && \
  QT_QPA_PLATFORM=offscreen PLATFORM_LEF_DIR=$(LAYOUT_KIT_LEF) PICTURE_LEFS="$(layout_picture_lefs_$(1))" \
  PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/final/$(1).def PICTURE_WIDTH=$(3) PICTURE_WIRE_LAYERS="$(4)" \
  PICTURE_CHANNELS="$(layout_picture_channels_$(1))" PICTURE_PNG=$(LAYOUT_PICTURE_OUT)/$(2).png \
  $(LAYOUT_PICTURE_TOOL) -gui -no_splash -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_PICTURE_LOG)/$(2).log 2>&1 \
  || { tail -5 $(LAYOUT_PICTURE_LOG)/$(2).log; exit 1; }; \
  grep "^picture:" $(LAYOUT_PICTURE_LOG)/$(2).log

.PHONY: layout-pictures
layout-pictures:
	$(call layout_picture,sge_slice,sge_slice_layout,$(LAYOUT_PICTURE_WIDTH))
	$(call layout_picture,sge_batch,sge_batch_layout,$(LAYOUT_PICTURE_WIDTH))
	$(call layout_picture,sge_top,sge_top_layout,$(LAYOUT_PICTURE_WIDTH),$(layout_picture_wires_sge_top))
	$(call layout_picture,sge_top,sge_top_layout_small,$(LAYOUT_PICTURE_SMALL_WIDTH))

# Picture of the ECO'd top around the descriptor decoder, with the spare cells that the ECO took marked
LAYOUT_ECO_PICTURE_AREA ?= 45 262 95 312
LAYOUT_ECO_PICTURE_EDITS ?= $(LAYOUT_BUILD)/sge_top_eco/edits.tcl

.PHONY: layout-eco-picture
layout-eco-picture:
	mkdir -p $(LAYOUT_PICTURE_LOG)
	mark=$$(grep -o 'spare_[0-9]*_[a-z0-9]*_[0-9]*' $(LAYOUT_ECO_PICTURE_EDITS) | sort -u | paste -sd'|'); \
	[ -n "$$mark" ] || { echo "picture: no spare cell in $(LAYOUT_ECO_PICTURE_EDITS)"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen PLATFORM_LEF_DIR=$(LAYOUT_KIT_LEF) PICTURE_LEFS="$(layout_picture_lefs_sge_top)" \
	  PICTURE_DEF=$(LAYOUT_BUILD)/sge_top_eco/final/sge_top.def PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
	  PICTURE_WIRE_LAYERS="M2 M3 M4" PICTURE_CHANNELS="" PICTURE_AREA="$(LAYOUT_ECO_PICTURE_AREA)" PICTURE_MARK="^($$mark)$$" \
	  PICTURE_PNG=$(LAYOUT_PICTURE_OUT)/sge_top_eco_spares.png \
	  $(LAYOUT_PICTURE_TOOL) -gui -no_splash -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_PICTURE_LOG)/sge_top_eco_spares.log 2>&1 \
	  || { tail -5 $(LAYOUT_PICTURE_LOG)/sge_top_eco_spares.log; exit 1; }; \
	grep "^picture:" $(LAYOUT_PICTURE_LOG)/sge_top_eco_spares.log

# Picture of the batch unit's legal placement for a run record, with the merge output and write
# registers marked, which the floorplan's register regions hold
PLACEMENT_PICTURE_DEF ?= $(call layout_results,sge_batch)/3_5_place_dp.def
PLACEMENT_PICTURE_NAME ?= sge_batch_placement
PLACEMENT_PICTURE_MARK ?= ^u_merge\.merge_data_q|^u_stage\.wr_data_q

.PHONY: layout-placement-picture
layout-placement-picture:
	mkdir -p $(LAYOUT_PICTURE_LOG)
	QT_QPA_PLATFORM=offscreen PLATFORM_LEF_DIR=$(LAYOUT_KIT_LEF) PICTURE_LEFS="$(layout_picture_lefs_sge_batch)" \
	  PICTURE_DEF=$(PLACEMENT_PICTURE_DEF) PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) PICTURE_WIRE_LAYERS="" \
	  PICTURE_CHANNELS="" PICTURE_MARK='$(PLACEMENT_PICTURE_MARK)' \
	  PICTURE_PNG=$(LAYOUT_PICTURE_OUT)/$(PLACEMENT_PICTURE_NAME).png \
	  $(LAYOUT_PICTURE_TOOL) -gui -no_splash -exit $(LAYOUT_FLOW)/picture.tcl \
	  > $(LAYOUT_PICTURE_LOG)/$(PLACEMENT_PICTURE_NAME).log 2>&1 \
	  || { tail -5 $(LAYOUT_PICTURE_LOG)/$(PLACEMENT_PICTURE_NAME).log; exit 1; }
	grep "^picture:" $(LAYOUT_PICTURE_LOG)/$(PLACEMENT_PICTURE_NAME).log

# Metal-only ECO of the top
include $(LAYOUT_FLOW)/eco.mk
