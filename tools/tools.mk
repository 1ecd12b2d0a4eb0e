# Synthesis, layout, simulation and equivalence tools

SYNTHESIS_TOOL = gatesyn
SIMULATION_TOOL = poppy
EQUIVALENCE_TOOL = eqcheck
THREADS ?= 8
EQUIVALENCE_WALL_S ?= 1800

# Slow-corner views of every threshold flavour, and the SRAMs
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(KIT_LIB)/$(macro).lib)
tool_comma := ,
tool_empty :=
tool_space := $(tool_empty) $(tool_empty)
LIBERTY_LIST = $(subst $(tool_space),$(tool_comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))

# Partitions that stand as boxes in the top's reference
BOXES_sge_top = sge_slice sge_batch

# Synthesize: $(call synthesize,LEVEL,FOLDER,FILES)
define synthesize
mkdir -p $(2)
$(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
grep '^synthesis:' $(2)/synth.log
endef

# Prove a netlist equal to the RTL, with scan held off: $(call prove,LEVEL,NETLIST,STAGES,FILES,FOLDER)
# The checker refuses paths through links and inputs in its own folder, so FOLDER is a real path with the inputs below it.
define prove
rm -rf $(5)
mkdir -p $(5)/in
$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(BOXES_$(1))) --remove-port scan_out --threads $(THREADS) -o $(5)/in/ref.v --findings $(5)/in/ref.findings $(4) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
python3 tools/eqcheck/drop_outputs.py $(2) $(5)/in/net.v $(1) scan_out
cp -r $(3) $(5)/in/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@LIBERTY@|$(LIBERTY_LIST)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' tools/eqcheck/rtl.yaml > $(5)/job.yaml
cd $(5) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -m1 'Verdict' run.log || tail -5 run.log; exit $$status
endef
