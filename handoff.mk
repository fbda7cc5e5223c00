# Hand-off set for the chip team: layout, abstract, netlist, timing views and power figures

HANDOFF_DIR ?= build/handoff
HANDOFF_POWER_REPORT = $(CHECKS_BUILD)/power/power.rpt

# The files of one layout's hand-off: its flow folder, views folder and power folder, and the
# cell name, ddm unless a fourth argument gives another
handoff_cell = $(or $(4),ddm)
handoff_files = \
  $(handoff_cell).gds=$(1)/6_final.gds \
  $(handoff_cell).lef=$(2)/$(handoff_cell).lef \
  $(handoff_cell).v=$(2)/$(handoff_cell).v \
  $(handoff_cell)_slow.lib=$(2)/$(handoff_cell)_slow.lib \
  $(handoff_cell)_fast.lib=$(2)/$(handoff_cell)_fast.lib \
  $(handoff_cell)_slow.spef=$(2)/$(handoff_cell)_slow.spef \
  $(handoff_cell)_fast.spef=$(2)/$(handoff_cell)_fast.spef \
  $(handoff_cell)_func.sdc=$(2)/$(handoff_cell)_func.sdc \
  $(handoff_cell)_shift.sdc=$(2)/$(handoff_cell)_shift.sdc \
  power/workload.saif=$(3)/workload.saif \
  power/open_service.saif=$(3)/open_service.saif \
  power/idle.saif=$(3)/idle.saif \
  power/power.rpt=$(3)/power.rpt \
  $(handoff_cell)_spares.csv=$(1)/spares.csv

HANDOFF_FILES = $(call handoff_files,$(FLOW_BUILD),$(VIEW_DIR),$(CHECKS_BUILD)/power)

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

# Hand-off set of release 2.0: the derivative ddm256, its views, power figures and spares
DDM256_HANDOFF_DIR ?= build/handoff_ddm256
DDM256_VIEWS = $(DDM256_FLOW)/views
DDM256_POWER_DIR = $(DDM256_DIR)/checks/power

DDM256_HANDOFF_FILES = $(call handoff_files,$(DDM256_FLOW),$(DDM256_VIEWS),$(DDM256_POWER_DIR),ddm256)

.PHONY: handoff-ddm256

# The flow's own make builds the layout and views; the spare list follows its final DEF
handoff-ddm256: ddm256-flow
	$(PYTHON) scripts/handoff.py spares $(DDM256_FLOW)/6_final.def $(DDM256_FLOW)/spares.csv
	@test -s $(DDM256_POWER_DIR)/power.rpt || { echo "HANDOFF FAIL no $(DDM256_POWER_DIR)/power.rpt: run make ddm256-checks first"; exit 1; }
	$(PYTHON) scripts/handoff.py collect --cell ddm256 --to $(DDM256_HANDOFF_DIR) --power-report power/power.rpt $(DDM256_HANDOFF_FILES)
