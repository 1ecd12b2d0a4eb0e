# Engine top

export DESIGN_NAME = sge_top
include $(PROJECT_FLOW_DIR)/common.mk

# Signals on M2 to M7, the supply mesh on M8 and M9
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn_top.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/fastroute_top.tcl

# Partitions by their abstracts, one timing view a corner
PARTITION_VIEWS = $(foreach partition,sge_slice sge_batch,$(LAYOUT_VIEWS)/$(partition)/final/$(partition))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(addsuffix .gds,$(PARTITION_VIEWS))

# Hold the buses that cross the partitions, which take no repeaters
export HOLD_PARTITION_NETS = sge_slice sge_batch

# Keep rows and taps clear of the partitions by the channel halo
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Scan: the reset synchronizer's first stage may feed only its second
export SCAN_SYNC_FIRST = u_reset_sync.stage1*
