# Physical flow: synthesis, floorplan, grid and placement of ddm

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/ddm_func.sdc
FLOW_LEVEL ?= ddm
THREADS ?= 8
FFT_POINTS ?= 128
ABC_MODE ?= speed
TIMING_DRIVEN ?= 1
STITCH_SCAN ?= 1
TWIDDLE_PATTERN ?= *u_twiddle.product_*
CONJ_PATTERN ?= u_correlate.product_*
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_DIR=flow DESIGN_JSON=$(DESIGN_JSON) FLOW_SDC=$(FLOW_SDC) FLOW_LEVEL=$(FLOW_LEVEL) \
  THREADS=$(THREADS) FFT_POINTS=$(FFT_POINTS) ABC_MODE=$(ABC_MODE) TIMING_DRIVEN=$(TIMING_DRIVEN) STITCH_SCAN=$(STITCH_SCAN) \
  TWIDDLE_PATTERN='$(TWIDDLE_PATTERN)' CONJ_PATTERN='$(CONJ_PATTERN)' TMPDIR=/tmp
# A derivative's own settings file follows ddm's
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(if $(filter-out ddm,$(FLOW_LEVEL)),flow/$(FLOW_LEVEL).tcl)
RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON))
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: synth floorplan pdn place ci-flow check-floorplan check-floorplan-selftest FORCE

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_pdn.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb

# A stage reruns only when the content of its inputs changes: each stamp holds a hash of
# the input files and settings, and is rewritten only when that hash differs.
define flow_stamp
	@mkdir -p $(@D) $(FLOW_LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_run
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee $(FLOW_LOGS)/$(1).time
endef

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call flow_stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/design_files.py,$(FFT_POINTS) $(ABC_MODE))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(call flow_run,synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/link.stamp: $(FLOW_BUILD)/synth.v FORCE
	$(call flow_stamp,$(FLOW_BUILD)/synth.v flow/link.tcl $(FLOW_COMMON),)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/link.stamp
	$(call flow_run,link,$(OPENROAD) -exit -no_init flow/link.tcl)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/macros.cfg flow/pins.cfg $(FLOW_SDC) $(FLOW_COMMON),)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call flow_run,floorplan,$(OPENROAD) -exit -no_init flow/floorplan.tcl)

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/floorplan.stamp flow/pdn.tcl $(FLOW_COMMON),)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call flow_run,pdn,$(OPENROAD) -exit -no_init flow/pdn.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/2_pdn.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/pdn.stamp flow/place.tcl flow/scan_stitch.tcl flow/ties.tcl flow/spares.tcl flow/report.tcl $(FLOW_SDC) $(FLOW_COMMON),$(TIMING_DRIVEN) $(STITCH_SCAN) $(TWIDDLE_PATTERN) $(CONJ_PATTERN))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.stamp
	$(call flow_run,place,$(OPENROAD) -exit -no_init flow/place.tcl)
	$(call flow_run,image,$(OPENROAD) -python -exit flow/picture.py $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/place.png)

# Flow checks for CI: constraints, legality, supplies, floorplan rules
ci-flow: $(FLOW_BUILD)/3_place.odb
	$(call flow_run,check,$(OPENROAD) -exit -no_init flow/check.tcl)
	@cat $(FLOW_BUILD)/check.rpt
	$(PYTHON) scripts/check_floorplan.py $(if $(filter 1,$(STITCH_SCAN)),--require-scan) --level $(FLOW_LEVEL) \
	  --pending signoff/pending $(FLOW_BUILD)/3_place.odb

check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(FLOW_LEVEL) --pending signoff/pending $(FLOW_BUILD)/3_place.odb

# The check must fail on a layout that breaks the rules, and on a 2:1 outline a little larger
# than the frozen one, which only the frozen die and core catch
check-floorplan-selftest:
	@mkdir -p $(FLOW_LOGS)
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/checks/floorplan_bad.def > $(FLOW_LOGS)/selftest.log 2>&1; then \
	  cat $(FLOW_LOGS)/selftest.log; echo "selftest: the bad floorplan passed"; exit 1; fi
	@cat $(FLOW_LOGS)/selftest.log
	@grep -q "FAIL outline" $(FLOW_LOGS)/selftest.log && grep -q "FAIL orientation" $(FLOW_LOGS)/selftest.log \
	  && grep -q "FAIL north pin order" $(FLOW_LOGS)/selftest.log \
	  || { echo "selftest: the check failed for other reasons than the planted ones"; exit 1; }
	@echo "selftest: the bad floorplan fails as it should"
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/checks/floorplan_bad_outline.def > $(FLOW_LOGS)/selftest_outline.log 2>&1; then \
	  cat $(FLOW_LOGS)/selftest_outline.log; echo "selftest: the moved outline passed"; exit 1; fi
	@grep -E "^(PASS|FAIL) (frozen|outline)" $(FLOW_LOGS)/selftest_outline.log
	@grep -q "FAIL frozen die" $(FLOW_LOGS)/selftest_outline.log && grep -q "FAIL frozen core" $(FLOW_LOGS)/selftest_outline.log \
	  && grep -q "PASS outline" $(FLOW_LOGS)/selftest_outline.log \
	  || { echo "selftest: the moved outline failed for other reasons than the planted ones"; exit 1; }
	@echo "selftest: the moved outline fails as it should"
