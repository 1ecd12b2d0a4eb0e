# Engine top

export DESIGN_NAME = sge_top
include $(PROJECT_FLOW_DIR)/common.mk

# Repair hold to 7 ps: the largest shortfall of sign-off's hold slack at FF against the flow's fitted estimate
# after global routing on release 2.0's layout, 0.5 ps over every endpoint inside the margin (1.1 ps unfitted),
# plus 6 ps for its growth from one layout to the next, which has been at most 3.9 ps here (release 1.1)
export HOLD_SLACK_MARGIN = 7

# Repair setup to 40 ps, release 2.0's signed-off 34.3 ps plus 5 ps. Repaired to 0 ps, the flow left its worst
# path at +30.2 ps, and sign-off read +32.8 ps on release 2.1's layout (cpl_ready into the completion logic).
export SETUP_SLACK_MARGIN = 40

# Signals on M2 to M7, the supply mesh on M8 and M9
export MIN_ROUTING_LAYER = M2
# Clock nets may use M4 and up. Held to M6 and M7, the top's own leaf nets took the channels' M6 tracks, and
# global routing ended with two gcell edges without a free track (runs 124 and 125); from M4 it ended without.
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_FLOW_DIR)/pdn_top.tcl
export SUPPLY_CENTRE_INSTANCE = u_batch
export SUPPLY_CENTRE_PAIRS = 7
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/sge_top/post_pdn.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/fastroute_top.tcl

# Partitions by their abstracts, one timing view a corner
PARTITION_VIEWS = $(foreach partition,sge_slice sge_batch,$(LAYOUT_VIEWS)/$(partition)/final/$(partition))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(addsuffix _typical.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(addsuffix .gds,$(PARTITION_VIEWS))
export GDS_ALLOW_EMPTY = fake.*

# Hold the buses that cross the partitions, and give each a cell at both ends of its run over a partition
export HOLD_PARTITION_NETS = sge_slice sge_batch
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/sge_top/pre_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_FLOW_DIR)/sge_top/pre_resize.tcl
export BUS_LAUNCH_CELL = BUFx6f_ASAP7_75t_L
export BUS_LAND_CELL = BUFx4_ASAP7_75t_L

# Scan: the partitions' chains stay on the scan inputs as synthesis linked them, and the top's flops follow
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW_DIR)/sge_top/post_global_place_skip_io.tcl

# Clock tree on the top's own registers, of the partitions' cells and skew bound
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
include $(PROJECT_FLOW_DIR)/../tools/clock_tree.mk
export CTS_ARGS = $(call clock_tree_args,15)

# A branch to each partition that meets its insertion delay, its stages on M6 and M7 under a rule of double
# width and spacing, which the detailed router writes at the least width. Trunk nets that reach no register
# go to those layers too.
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/sge_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/sge_top/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/sge_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/sge_top/post_global_route.tcl
export CLOCK_BRANCH_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_BRANCH_RULE = CLOCK_2W2S
export CLOCK_BRANCH_STRIDE = 160
export CLOCK_DELAY_CELLS = $(foreach size,BUFx2 BUFx3 BUFx4 BUFx4f,$(foreach vt,R L SL,$(size)_ASAP7_75t_$(vt)))
export CLOCK_BALANCE_TOLERANCE = 4

# The top's own registers lie beside the clock port. Their tree is fed through a branch out along the west strip
# and back, so that it carries about as much wire in BUFx24 stages as the partitions' branches (70 to 430 um).
export CLOCK_TOP_BRANCH_TURN = 20 160

# Count a miss at FF as fully as one at SS. A branch that is mostly wire slows less from FF to SS than delay
# buffers do, so the long and the short branches cannot meet 4 ps at both corners. Counted at a third, FF
# left u_slice1's registers 22 ps after the top's at FF, and the die ports' return streams missed hold into
# it by 4.3 ps at the top's sign-off while flat timing missed hold at the completion port (runs 136 and 137).
# Counted fully, u_slice1 comes out 15 ps early at SS and 11 ps late at FF, and both pass (run 139).
export CLOCK_FAST_WEIGHT = 1.0
export CLOCK_VIEW_LATE_DERATE = 1.05

# Keep rows and taps clear of the partitions by the channel halo
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Spare clusters on an 80 um grid, which falls on free rows once in the top logic, four more around the
# descriptor decode registers for a patch of up to 20 gates there, and one around the completion registers
export SPARE_GRID = 80 80
export SPARE_NEAR = u_decode.* 4 u_complete.* 1

# Scan: the reset synchronizer's first stage may feed only its second
export SCAN_SYNC_FIRST = u_reset_sync.stage1*
