# Late change by metal-only ECO: descriptor error 7

ECO_PATCH = eco/descriptor_error_7.patch
ECO_BUILD = $(BUILD)/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_LEVEL_LINKS = sge_slice sge_batch sge_top sge_top_eco

.PHONY: eco-tree eco-bench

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
	cd $(ECO_TREE) && $(SIGNOFF) run signoff/sge_top.toml --only design,bench -j $(THREADS) --out $(ECO_BUILD)/bench
