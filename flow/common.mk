# Settings shared by every level

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)

# Floorplan from flow/floorplan.py
include $(PLAN_DIR)/plan.mk
export FOOTPRINT_TCL = $(PLAN_DIR)/plan.tcl

# Libraries: slow for repair, fast for hold
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.2
export TNS_END_PERCENT = 100
export DONT_BUFFER_PORTS = 1

# Clock tree, with timing repaired after the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1

# Hold repair alone may use the kit's hold cells, of the slowest threshold, which the don't-use list bars
export HOLD_CELLS = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)

# Hold repair may not take a path's setup slack below the 27 ps setup uncertainty, under which the path counts
# as setup-critical. Left at the setup margin of 0, it put a 77 ps hold cell on the slice's worst path.
export HOLD_SETUP_KEEP = 27
export SETUP_SLACK_MARGIN = 0

# Wire estimates from the extraction rules, for the repairs after the tree and after global routing
export ESTIMATE_RULES_TCL = $(PROJECT_FLOW_DIR)/../tools/layout_estimates.tcl

# Hold repair's estimate with the rules' capacitance scaled by layer to sign-off's extraction on release 2.0's layout
export ESTIMATE_FIT_TCL = $(PROJECT_FLOW_DIR)/../tools/estimate_fit.tcl

# Spare cells: the cells of one cluster by name stem and count, at regular threshold
export SPARE_MIX = NAND2x1 2 NOR2x1 2 INVx1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 \
  BUFx2 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1
export SPARE_VT = R
export SPARE_CLOCK_PORT = clk
export SPARE_NEAR_PITCH = 8
export SPARE_MARGIN = 1

# Hooks
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/hooks/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW_DIR)/hooks/post_macro_place.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/hooks/post_pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW_DIR)/hooks/post_global_place_skip_io.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW_DIR)/hooks/post_detail_place.tcl
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/hooks/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/hooks/pre_final_report.tcl
export SCAN_CHAINS = 8
