# Layout tool

# Place and route with laypnr, which runs the flow's OpenROAD scripts
LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL)
