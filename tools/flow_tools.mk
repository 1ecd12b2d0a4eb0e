# Layout tool

# Place and route with laypnr, which runs the flow's OpenROAD scripts
LAYOUT_TOOL := $(shell command -v laypnr)

# Hold repair pads only the ends that miss the margin, and aims at the margin itself. By default the
# repair also pads ends that meet the margin narrowly and aims past it, which put about 1,400 of the
# top's 1,509 hold cells on paths that kept 15 ps or more beyond the margin after global routing.
LAYOUT_HOLD_REPAIR_ARGS = -hold_missed_only -hold_beyond 0

LAYOUT_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL) HOLD_REPAIR_ARGS="$(LAYOUT_HOLD_REPAIR_ARGS)"

# Metal-only ECO: the router cures antennas on the touched nets with metal alone, since a diode would
# be an added cell, and the wiring check runs before the database is written
LAYOUT_ECO_ARGS = ECO_ROUTE_ARGS="-bridge_antennas" ECO_CHECK_TCL=$(LAYOUT_ROOT)/tools/eco_checks.tcl
