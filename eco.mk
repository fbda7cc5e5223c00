# Release 1.2: the patched sources under build/eco1, their synthesis, and the metal-only ECO
# on release 1.1's final database

ECO_DIR ?= build/eco1
ECO_PATCH = eco/release_1_2.patch
ECO_SOURCES = rtl model tb design.json

.PHONY: eco1-src eco1-bench

# Patched copy
# The cases are generated again by the patched model, into the copy, because every frame's
# header 2 changes.
$(ECO_DIR)/src.stamp: FORCE
	$(call flow_stamp,$(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc' | sort),)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests
	cp -r $(ECO_SOURCES) $(ECO_DIR)/
	patch -p1 -s -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) $(ECO_DIR)/model/generate_cases.py > $(ECO_DIR)/cases.log
	@touch $@

eco1-src: $(ECO_DIR)/design.json

eco1-bench: $(ECO_DIR)/design.json
	signoff run signoff/ddm_eco1.toml --only lock,design,bench --out build/signoff/eco1-bench
