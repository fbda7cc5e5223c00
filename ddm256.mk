# Release 2.0: the 256-point derivative ddm256, built from the released sources, the change
# of release 1.2 and layout revision 2, with its own flow folder beside ddm's

DDM256_DIR ?= build/ddm256
DDM256_FLOW ?= $(DDM256_DIR)/flow
DDM256_THREADS ?= 6
DDM256_SOURCES = rtl model tb design.json

.PHONY: ddm256-src ddm256-bench ddm256-synth

# Sources: a copy with the release 1.2 patch, turned into ddm256 by its generator; the patched
# model writes the 256-point cases into the copy's own case folder
$(DDM256_DIR)/src.stamp: FORCE
	$(call flow_stamp,$(ECO_PATCH) scripts/derive_ddm256.py $(shell find $(DDM256_SOURCES) -type f -not -name '*.pyc' | sort),)

$(DDM256_DIR)/design.json: $(DDM256_DIR)/src.stamp
	rm -rf $(DDM256_DIR)/rtl $(DDM256_DIR)/model $(DDM256_DIR)/tb $(DDM256_DIR)/tests
	mkdir -p $(DDM256_DIR)/tests
	cp -r $(DDM256_SOURCES) $(DDM256_DIR)/
	patch -p1 -s -d $(DDM256_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/derive_ddm256.py $(DDM256_DIR)
	$(PYTHON) $(DDM256_DIR)/model/generate_cases.py --points 256 > $(DDM256_DIR)/cases.log
	@touch $@

ddm256-src: $(DDM256_DIR)/design.json

ddm256-bench: $(DDM256_DIR)/design.json
	signoff run signoff/ddm256.toml --only lock,design,bench --out build/signoff/ddm256-bench

# The flow of ddm256: the stages of ddm's flow with the derivative's design file, settings and folder
DDM256_MAKE = $(MAKE) FLOW_BUILD=$(DDM256_FLOW) DESIGN_JSON=$(DDM256_DIR)/design.json FFT_POINTS=256 \
  THREADS=$(DDM256_THREADS) FLOW_LEVEL=ddm256

ddm256-synth: $(DDM256_DIR)/design.json
	$(DDM256_MAKE) synth
