# Batch unit

export DESIGN_NAME = sge_batch
include $(PROJECT_FLOW_DIR)/partition.mk

# Offset table and staging files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Keep cells 2 um from the macros, as the plan does, in place of the platform's 10 um. The offset
# table fills the core's height and the staging files two thirds of it, so wider halos leave the
# logic a third of the free area and crowd its wires into the strip below the files.
export MACRO_PLACE_HALO = 2 2

# Hold the nets between the ports and their buffers, which timing repair otherwise hangs loads on
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/sge_batch/post_global_place.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL

# Spare clusters on a 34 x 23 um grid, and two more each around the grant and offset table registers
export SPARE_GRID = 34 23
export SPARE_NEAR = u_grant.* 2 u_offset.* 2

# Cross the macros with M5 strap pairs every 1.62 um. The IR analysis draws a staging file's current
# at one point, and with the core grid's single strap across each file that point dropped 1.8%, against
# the limit of 0.8%.
export PDN_MACRO_M5_PITCH = 1.62

# Repair setup with a margin for what routing adds to the long input and file paths
export SETUP_SLACK_MARGIN = 30

# Repair hold to 15 ps: the largest shortfall of sign-off's hold slack at FF against the flow's fitted estimate
# after global routing on release 2.0's layout, 7.9 ps over every endpoint inside the margin (13.1 ps unfitted),
# plus 6.5 ps, the most that this gap has grown from one layout to the next (7.3 to 13.8 ps in release 1.1)
export HOLD_SLACK_MARGIN = 15
