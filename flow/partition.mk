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

# Typical corner, for the top's clock-slew and power views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
