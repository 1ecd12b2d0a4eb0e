# Late change by metal-only ECO: descriptor error 7

ECO_PATCH = eco/descriptor_error_7.patch
ECO_BUILD = $(BUILD)/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_LEVEL_LINKS = sge_slice sge_batch sge_top sge_top_eco

.PHONY: eco eco-tree eco-bench

# The whole ECO on the base top's routed database: patched synthesis, edits, the metal-only stage and its proof
eco: eco-synth
	$(MAKE) --no-print-directory eco-edits
	$(MAKE) --no-print-directory layout-sge_top-eco
	$(MAKE) --no-print-directory eco-prove

# Copy the tracked files, apply the patch, and give the copy the main build's levels and a sign-off folder of its own
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build $(ECO_BUILD)/signoff $(BUILD)/sge_top_eco
	git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_TREE)
	patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	for level in $(ECO_LEVEL_LINKS); do ln -sfn $(BUILD)/$$level $(ECO_TREE)/build/$$level; done
	ln -sfn $(ECO_BUILD)/signoff $(ECO_TREE)/build/signoff
	echo "eco: patched copy in $(ECO_TREE)"

# Design and bench checks of the patched copy
eco-bench: eco-tree
	cd $(ECO_TREE) && $(SIGNOFF) run signoff/sge_top_eco.toml --only design,bench -j $(THREADS) --out $(ECO_BUILD)/bench

# Synthesize the patched top, as the reference of the ECO'd layout's equivalence
# The recipes run in the patched copy, by a make of its own, since each line of a recipe has its own shell.
ECO_SYNTH = $(BUILD)/sge_top_eco/synth
.PHONY: eco-synth eco-synth-here
eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) eco-synth-here ECO_SYNTH=$(ECO_SYNTH) THREADS=$(THREADS)

eco-synth-here:
	$(call synthesize,sge_top,$(ECO_SYNTH),$(call design_files,sge_top))

# Prove the ECO'd netlist, or ECO_NETLIST, equal to the patched RTL, with scan held off
ECO_NETLIST ?= $(BUILD)/sge_top_eco/final/sge_top.v
.PHONY: eco-prove eco-prove-here
eco-prove:
	$(MAKE) --no-print-directory -C $(ECO_TREE) eco-prove-here ECO_SYNTH=$(ECO_SYNTH) ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	  ECO_PROOF=$(realpath $(BUILD))/sge_top_eco/equivalence THREADS=$(THREADS)

eco-prove-here:
	$(call prove,sge_top,$(ECO_NETLIST),$(ECO_SYNTH)/stages,$(call design_files,sge_top),$(ECO_PROOF))

# Database edits from the base top's routed netlist and its spares
ECO_EDITS = $(BUILD)/sge_top_eco/edits.tcl
.PHONY: eco-edits
eco-edits:
	mkdir -p $(dir $(ECO_EDITS))
	python3 eco/descriptor_error_7.py --netlist $(BUILD)/sge_top/final/sge_top.v --def $(BUILD)/sge_top/final/sge_top.def \
	  --kit-lib $(KIT_LIB) --out $(ECO_EDITS)

# Sign-off of the ECO in the patched copy: the partitions again on the patched RTL and bench, then the ECO'd top
ECO_LEVELS = sge_slice sge_batch sge_top_eco
.PHONY: eco-signoff
eco-signoff:
	status=0; \
	for level in $(ECO_LEVELS); do (cd $(ECO_TREE) && $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS)) || status=1; done; \
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),cp $(ECO_TREE)/runs/signoff.csv runs/signoff.csv;) \
	exit $$status

# The project's own checks on the ECO'd top, with the partitions' final views, in the patched copy
.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory -C $(ECO_TREE) checks CHECK_RUN=$(ECO_BUILD)/checks \
	  CHECK_NETLIST_sge_top=$(BUILD)/sge_top_eco/final/sge_top.v CHECK_SYNTH_sge_top=$(ECO_SYNTH)/sge_top.v \
	  CHECK_DEF_sge_top=$(BUILD)/sge_top_eco/final/sge_top.def \
	  'CHECK_SPEF_sge_top=$(ECO_BUILD)/signoff/sge_top_eco/parasitics/{corner}.spef'
