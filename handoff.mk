# Hand-off set for the chip team: layout, abstract, netlist, timing views and power figures

HANDOFF_DIR ?= build/handoff
HANDOFF_POWER_REPORT = $(CHECKS_BUILD)/power/power.rpt

HANDOFF_FILES = \
  ddm.gds=$(FLOW_BUILD)/6_final.gds \
  ddm.lef=$(VIEW_DIR)/ddm.lef \
  ddm.v=$(VIEW_DIR)/ddm.v \
  ddm_slow.lib=$(VIEW_DIR)/ddm_slow.lib \
  ddm_fast.lib=$(VIEW_DIR)/ddm_fast.lib \
  ddm_slow.spef=$(VIEW_DIR)/ddm_slow.spef \
  ddm_fast.spef=$(VIEW_DIR)/ddm_fast.spef \
  ddm_func.sdc=$(VIEW_DIR)/ddm_func.sdc \
  ddm_shift.sdc=$(VIEW_DIR)/ddm_shift.sdc \
  power/workload.saif=$(CHECKS_BUILD)/power/workload.saif \
  power/open_service.saif=$(CHECKS_BUILD)/power/open_service.saif \
  power/idle.saif=$(CHECKS_BUILD)/power/idle.saif \
  power/power.rpt=$(HANDOFF_POWER_REPORT) \
  ddm_spares.csv=$(FLOW_BUILD)/spares.csv

.PHONY: handoff handoff-collect

define handoff_collect
	$(PYTHON) scripts/handoff.py collect --to $(HANDOFF_DIR) --power-report power/power.rpt $(HANDOFF_FILES)
endef

handoff: finish views $(HANDOFF_POWER_REPORT) $(FLOW_BUILD)/spares.csv
	$(handoff_collect)

# Spare cells of the final layout, for metal-only changes
$(FLOW_BUILD)/spares.csv: $(FLOW_BUILD)/6_final.gds
	$(PYTHON) scripts/handoff.py spares $(FLOW_BUILD)/6_final.def $@

# Collection alone, from files built before; FLOW_BUILD and CHECKS_BUILD say where they are
handoff-collect:
	$(handoff_collect)

# Power figures of the final netlist
# The power check can fail on a ratio (open service in run 06) while its report still holds the
# figures that the chip team needs, so its verdict does not stop the hand-off and a missing report does.
# The old report goes first, so that a run that breaks off cannot leave it behind as if it were new.
$(HANDOFF_POWER_REPORT): $(VIEW_DIR)/ddm_fast.lib
	rm -f $@
	$(MAKE) power || echo "handoff: make power failed, its report goes on with the verdict if it was written"
	@test -s $@ || { echo "HANDOFF FAIL make power wrote no $@"; exit 1; }
