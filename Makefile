# Dammam-SGE build, layout and sign-off

LEVELS = sge_slice sge_batch sge_top
MAIN_PARTITION = sge_slice
BUILD := $(CURDIR)/build
THREADS = 8
SIGNOFF = signoff
SIGNOFF_FLAGS =
CI_CHECKS = lock,design,bench,mutants,coverage

.PHONY: all synth place flow early equivalence bench signoff ci clean
.SECONDEXPANSION:

all: synth

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# Files of a level, as its design description lists them
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Hand-over points between the steps
synth_netlist = $(BUILD)/$(1)/synth/$(1).v
placed_netlist = $(call layout_results,$(1))/3_3_place_gp.v
placed_def = $(call layout_results,$(1))/3_3_place_gp.def

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

synth-%: $$(call synth_netlist,$$*)
	@true

# Synthesize again only when the content of the design files, constraints or script changes
$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/inputs.sum): $(BUILD)/%/synth/inputs.sum: $$(wildcard $$(call design_files,$$*)) designs/%.json constraints/%.sdc tools/synth.tcl layout-always
	$(layout_stamp_recipe)

$(foreach level,$(LEVELS),$(call synth_netlist,$(level))): $(BUILD)/%.v: $$(dir $$@)inputs.sum
	$(call synthesize,$(notdir $*),$(@D),$(call design_files,$(notdir $*)))

# Layout through global placement, and to GDS
place: $(addprefix place-,$(LEVELS))

place-%: layout-%-place-global
	@true

flow: $(addprefix flow-,$(LEVELS))

flow-%: layout-%-final
	@true

# Equivalence of the placed netlist, or of NETLIST, with the RTL
equivalence: equivalence-$(MAIN_PARTITION)

equivalence-%: $$(if $$(NETLIST),,place-$$*) $$(call synth_netlist,$$*)
	$(call prove,$*,$(or $(NETLIST),$(call placed_netlist,$*)),$(BUILD)/$*/synth/stages,$(call design_files,$*),$(realpath $(BUILD))/$*/equivalence)

# Constraints and taps on the placed design where there is one, else on the synthesized netlist
early: $(addprefix early-,$(LEVELS))

early-%: $$(call synth_netlist,$$*)
	input=$(call placed_def,$*); [ -f $$input ] || input=$<; \
	$(SIGNOFF) run signoff/$*.toml --early $$input -j $(THREADS)

# Testbench on the RTL
bench:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench -j $(THREADS)

# Sign-off of every level from a clean build, partitions first, then the project's own checks
signoff: clean
	$(MAKE) flow
	status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Continuous integration, every step run and every failure counted
ci:
	passed=0; failed=0; \
	step() { echo "ci: $$*"; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAILED $$*"; fi; }; \
	for level in $(LEVELS); do step $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) -j $(THREADS); done; \
	step $(MAKE) --no-print-directory check-budgets; \
	step $(MAKE) layout-ci; \
	step $(MAKE) equivalence-$(MAIN_PARTITION); \
	for level in $(LEVELS); do step $(MAKE) early-$$level; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/signoff

# Testbench case files from the reference model, and the model's self-test
.PHONY: cases
cases:
	python3 model/make_cases.py
	python3 -m model.selftest

# Hand-off views: GDS, DEF, netlist and SPEF of every level, LEF and Liberty of each partition, and the SDC
.PHONY: handoff
handoff: flow $(addprefix layout-,$(addsuffix -abstract,$(filter-out sge_top,$(LEVELS))))
	for level in $(LEVELS); do \
	  mkdir -p $(BUILD)/handoff/$$level; \
	  cp $(BUILD)/$$level/final/* constraints/$$level.sdc $(BUILD)/handoff/$$level/; \
	done
