# Settings shared by the partitions

include $(PROJECT_FLOW_DIR)/common.mk

# Signals on M2 to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn_partition.tcl

# Buffer the ports in the flow's own step, which comes after timing-driven placement has removed
# every buffer, the ones that the hook put at the ports too
export DONT_BUFFER_PORTS = 0

# Clock tree of SLVT buffers from BUFx12 up, 64 registers a leaf at a 50 ps slew, skew bound to 20 ps.
# Left to itself the builder takes the first threshold in ASAP7_USE_VT, and its RVT trees
# reached the registers 264 to 273 ps (slice) and 295 to 317 ps (batch unit) after the clock pin.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
include $(PROJECT_FLOW_DIR)/../tools/clock_tree.mk
export CTS_ARGS = $(call clock_tree_args,20)

# Clock gates of SLVT ICGx4 in place of the RTL's ICGx1, sized before the tree is built. With ICGx1 the slice's
# gated registers arrived up to 20 ps after its ungated ones at SS, and its late arrivals spread 30.9 ps;
# with ICGx4 they spread 17.4 ps and the mean insertion fell from 214 to 172 ps (release 2.1 trials).
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL

# Typical corner, for the top's clock-slew and power views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
