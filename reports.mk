# Reports on a finished build, no verdict: repair and hold buffers, tie cells, power by kind

REPORT_BUILD ?= $(FLOW_BUILD)
REPORT_DATABASE ?= $(REPORT_BUILD)/6_final.odb
REPORT_SPEF_SLOW ?= $(REPORT_BUILD)/views/ddm_slow.spef
REPORT_SPEF_FAST ?= $(REPORT_BUILD)/views/ddm_fast.spef
REPORT_SDC ?= constraints/ddm_func.sdc
REPORT_POWER ?= $(CHECKS_BUILD)/power
# Hold buffers to follow to every endpoint, by name (run 12 named run 10's hold13272 and
# hold13165); the hold buffers on the worst setup path are listed in any case
REPORT_FOCUS ?=
REPORT_OUT ?= build/reports
REPORT_THREADS ?= $(if $(filter-out 1,$(THREADS)),2,1)
REPORT_CASES = tests/cases/checks

REPORT_ARGS = --build $(REPORT_BUILD) --database $(REPORT_DATABASE) --spef-slow $(REPORT_SPEF_SLOW) \
  --spef-fast $(REPORT_SPEF_FAST) --sdc $(REPORT_SDC) --power $(REPORT_POWER) --out $(REPORT_OUT) \
  --threads $(REPORT_THREADS)

.PHONY: repair-report tie-report clock-slew-report reports reports-selftest

repair-report:
	@mkdir -p $(REPORT_OUT)
	$(PYTHON) scripts/repair_report.py repair $(REPORT_ARGS) --focus $(REPORT_FOCUS) > $(REPORT_OUT)/repair.rpt
	@sed -n '/^By reason$$/,/^Hold buffers (/p' $(REPORT_OUT)/repair.rpt

tie-report:
	@mkdir -p $(REPORT_OUT)
	$(PYTHON) scripts/repair_report.py ties $(REPORT_ARGS) > $(REPORT_OUT)/ties.rpt
	@cat $(REPORT_OUT)/ties.rpt

# Flop clock-pin slews estimated at the tree stage against routed, before the ECO
clock-slew-report:
	@mkdir -p $(REPORT_OUT)
	$(PYTHON) scripts/clock_slew_report.py --build $(REPORT_BUILD) --sdc $(REPORT_SDC) --out $(REPORT_OUT) \
	  --threads $(REPORT_THREADS) > $(REPORT_OUT)/clock_slew.rpt
	@cat $(REPORT_OUT)/clock_slew.rpt

reports: repair-report tie-report clock-slew-report power-breakdown

# Each report must stop with an error on a power folder whose SAIF is missing and on a missing layout
define report_fails
	@mkdir -p $(REPORT_OUT)/selftest
	@if $(2) > $(REPORT_OUT)/selftest/$(1).log 2>&1; then \
	  cat $(REPORT_OUT)/selftest/$(1).log; echo "selftest: $(1) passed its bad input"; exit 1; fi
	@grep -E 'REPORT FAIL|BREAKDOWN FAIL' $(REPORT_OUT)/selftest/$(1).log
endef

reports-selftest:
	$(call report_fails,repair,$(PYTHON) scripts/repair_report.py repair $(REPORT_ARGS) --power $(REPORT_CASES)/report_no_saif --out $(REPORT_OUT)/selftest)
	$(call report_fails,ties,$(PYTHON) scripts/repair_report.py ties $(REPORT_ARGS) --database $(REPORT_CASES)/report_missing.odb --out $(REPORT_OUT)/selftest)
	$(call report_fails,power,$(PYTHON) scripts/power_breakdown.py --build $(REPORT_CASES)/report_no_saif)
	$(call report_fails,clock-slew,$(PYTHON) scripts/clock_slew_report.py --build $(REPORT_BUILD) --sdc $(REPORT_SDC) \
	  --tree $(REPORT_CASES)/report_missing.odb --out $(REPORT_OUT)/selftest)
	@echo "selftest: every report fails on its bad input"
