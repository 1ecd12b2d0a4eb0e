# Settings shared by the partitions

include $(PROJECT_FLOW_DIR)/common.mk

# Signals on M2 to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn_partition.tcl
