# Select slice

export DESIGN_NAME = sge_slice
include $(PROJECT_FLOW_DIR)/partition.mk

# Bitmap bank and output FIFO halves
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Spare clusters on a 30 um grid, and five more around the work queue and credit registers
export SPARE_GRID = 30 30
export SPARE_NEAR = u_credit.* 5

# Repair hold to 10 ps: the largest shortfall of sign-off's hold slack at FF against the flow's fitted estimate
# after global routing on release 2.0's layout, 4.0 ps over every endpoint inside the margin (5.9 ps unfitted),
# plus 6 ps for its growth from one layout to the next, which has been at most 4.5 ps here (runs 61, 124, 129)
export HOLD_SLACK_MARGIN = 10

# Keep hold repair off paths with less than 36 ps of setup slack, the release's 40.6 ps less 5 ps. At the 27 ps
# of the other levels, two hold cells on the work-queue inputs left 32.8 ps at sign-off (run 67).
export HOLD_SETUP_KEEP = 36

# Repair setup to 30 ps, as in the batch unit. The flow's estimate after global routing put the worst path near
# +20 ps in runs 47, 68 and 74, and sign-off then read +40.6, +38.9 and +31.7 ps, against the 35.6 ps that
# the release's figure less 5 ps asks for.
export SETUP_SLACK_MARGIN = 30
