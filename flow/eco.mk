# Metal-only ECO of the top on its routed database

# Edit file, and the base build whose final database, floorplan and partition views the ECO starts from
ECO_EDITS ?= $(LAYOUT_BUILD)/sge_top_eco/edits.tcl
LAYOUT_ECO_BASE ?= $(call layout_work,sge_top)
LAYOUT_ECO_VIEWS ?= $(LAYOUT_BUILD)
layout_eco_base_results = $(LAYOUT_ECO_BASE)/results/asap7/sge_top/base

# New wiring stays on M4 and below, with pins on M1, and every layer above is held as it was
LAYOUT_ECO_TOP_LAYER ?= M4
LAYOUT_ECO_FROZEN_LAYERS ?= V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9,Pad
LAYOUT_ECO_MARGIN ?= 10
LAYOUT_ECO_CORES ?= 4

# The flow's final stages run in a variant of their own, in a work folder beside the base
LAYOUT_ECO_WORK = $(LAYOUT_BUILD)/sge_top_eco/flow
LAYOUT_ECO_OUT ?= $(LAYOUT_BUILD)/sge_top_eco/final
layout_eco_results = $(LAYOUT_ECO_WORK)/results/asap7/sge_top/eco
layout_eco_reports = $(LAYOUT_ECO_WORK)/reports/asap7/sge_top/eco
layout_eco_make = $(call layout_make,sge_top) WORK_HOME=$(LAYOUT_ECO_WORK) FLOW_VARIANT=eco \
  PLAN_DIR=$(LAYOUT_ECO_BASE)/plan LAYOUT_VIEWS=$(LAYOUT_ECO_VIEWS) NUM_CORES=$(LAYOUT_ECO_CORES) $(LAYOUT_ECO_ARGS)

.PHONY: layout-sge_top-eco
layout-sge_top-eco:
	@test -f $(ECO_EDITS) || { echo "eco: no edit file $(ECO_EDITS)"; exit 1; }
	@test -f $(layout_eco_base_results)/6_final.odb || { echo "eco: no $(layout_eco_base_results)/6_final.odb"; exit 1; }
	rm -rf $(LAYOUT_ECO_WORK) $(LAYOUT_ECO_OUT)
	mkdir -p $(layout_eco_results) $(LAYOUT_ECO_OUT)
	cp $(layout_eco_base_results)/6_final.sdc $(layout_eco_results)/6_1_fill.sdc
	cp $(layout_eco_base_results)/6_final.sdc $(layout_eco_results)/6_final.sdc
	# Edit, hold every other wire and route the touched nets
	$(layout_eco_make) run RUN_SCRIPT=$(LAYOUT_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_ODB=$(layout_eco_base_results)/6_final.odb ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_TOP_LAYER=$(LAYOUT_ECO_TOP_LAYER) ECO_WINDOW_MARGIN=$(LAYOUT_ECO_MARGIN)
	# Final database, DEF, netlist and parasitics, then the GDS merge, as in the top's final stage
	$(layout_eco_make) do-6_report do-gds
	# Wiring against the base, and the GDS against the DEF
	python3 $(LAYOUT_FLOW)/eco_wires.py --before $(layout_eco_base_results)/6_final.def \
	  --after $(layout_eco_results)/6_final.def --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --touched $(layout_eco_results)/eco_touched_nets.txt --eco-layers M1-$(LAYOUT_ECO_TOP_LAYER) \
	  --frozen-layers $(LAYOUT_ECO_FROZEN_LAYERS) \
	  --drc $(layout_eco_reports)/eco_route_drc.rpt --drc $(layout_eco_reports)/eco_check_drc.rpt \
	  --gds $(layout_eco_results)/6_final.gds --lyt $(LAYOUT_ECO_WORK)/objects/asap7/sge_top/eco/klayout.lyt \
	  --report $(LAYOUT_ECO_OUT)/eco_report.txt
	cp $(layout_eco_results)/6_final.def $(LAYOUT_ECO_OUT)/sge_top.def
	cp $(layout_eco_results)/6_final.gds $(LAYOUT_ECO_OUT)/sge_top.gds
	python3 $(LAYOUT_FLOW)/gds_dates.py $(LAYOUT_ECO_OUT)/sge_top.gds
	cp $(layout_eco_results)/6_final.v $(LAYOUT_ECO_OUT)/sge_top.v
	cp $(layout_eco_results)/6_final.odb $(LAYOUT_ECO_OUT)/sge_top.odb
	# Views of the ECO'd top for the hand-off, one session a corner
	for corner in $(LAYOUT_VIEW_CORNERS); do \
	  $(layout_eco_make) run RUN_SCRIPT=$(LAYOUT_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(LAYOUT_ECO_OUT) || exit 1; \
	done
