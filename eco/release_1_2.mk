# Release 1.2: the patched sources under build/eco1, their synthesis, and the metal-only ECO
# on release 1.1's final database

ECO_DIR ?= build/eco1
ECO_PATCH = eco/release_1_2.patch
ECO_SOURCES = rtl model tb design.json

.PHONY: eco1-src eco1-bench eco1-synth eco1-flow eco1-checks eco1-paths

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

# Synthesis of the patched RTL with release 1.1's script, for the equivalence checks
ECO_FLOW = $(ECO_DIR)/flow

$(ECO_FLOW)/synth.stamp: $(ECO_DIR)/design.json FORCE
	$(call flow_stamp,$(ECO_DIR)/src.stamp flow/synth.tcl flow/design_files.py,$(FFT_POINTS) $(ABC_MODE))

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.stamp
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco1 synth: $(YOSYS) -c flow/synth.tcl"
	@start=$$(date +%s); FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DIR)/design.json FLOW_DIR=flow \
	  FFT_POINTS=$(FFT_POINTS) ABC_MODE=$(ABC_MODE) TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(ECO_FLOW)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/synth.log; exit 1; }; \
	  echo "eco1 synth: $$(( $$(date +%s) - start )) s"

eco1-synth: $(ECO_FLOW)/1_synth.v

# The ECO stage: one OpenROAD session on release 1.1's final database
ECO_ENV = FLOW_BUILD=$(FLOW_BUILD) ECO_FLOW=$(ECO_FLOW)

$(ECO_FLOW)/eco.stamp: $(FLOW_BUILD)/6_final.gds FORCE
	$(call flow_stamp,$(FLOW_BUILD)/finish.stamp eco/eco1.tcl flow/stream.tcl scripts/gds_fixed_date.py $(FLOW_SDC) $(FLOW_COMMON),)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/eco.stamp
	@mkdir -p $(ECO_FLOW)
	$(call backend_run,eco1,$(OPENROAD) -exit -no_init eco/eco1.tcl,$(ECO_ENV))

# Views of the changed layout, as for release 1.1
$(ECO_FLOW)/views.stamp: $(ECO_FLOW)/6_final.gds FORCE
	$(call flow_stamp,$(ECO_FLOW)/eco.stamp flow/views.tcl flow/parasitics.tcl flow/clock_report.tcl constraints/ddm_func.sdc constraints/ddm_shift.sdc $(FLOW_COMMON),)

$(ECO_FLOW)/views/ddm_fast.lib: $(ECO_FLOW)/views.stamp
	$(call backend_run,eco1_views_layout,$(OPENROAD) -exit -no_init flow/views.tcl,FLOW_BUILD=$(ECO_FLOW) VIEW_SESSION=layout)
	$(call backend_run,eco1_views_shift,$(OPENROAD) -exit -no_init flow/views.tcl,FLOW_BUILD=$(ECO_FLOW) VIEW_SESSION=shift)
	$(call backend_run,eco1_views_slow,$(OPENROAD) -exit -no_init flow/views.tcl,FLOW_BUILD=$(ECO_FLOW) VIEW_SESSION=slow)
	$(call backend_run,eco1_views_fast,$(OPENROAD) -exit -no_init flow/views.tcl,FLOW_BUILD=$(ECO_FLOW) VIEW_SESSION=fast)

eco1-flow: $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/views/ddm_fast.lib

# The project's own checks on the changed layout; the bench copy reads the patched cases
ECO_CHECKS = $(ECO_DIR)/checks
ECO_NETLIST = $(ECO_FLOW)/views/ddm.v

eco1-checks: $(ECO_FLOW)/views/ddm_fast.lib
	@status=0; \
	$(PYTHON) scripts/check_scan.py $(ECO_NETLIST) --build $(ECO_CHECKS)/scan || status=1; \
	$(PYTHON) scripts/check_xstate.py $(ECO_NETLIST) --build $(ECO_CHECKS)/xstate || status=1; \
	$(PYTHON) scripts/check_gating.py $(ECO_NETLIST) || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_FLOW)/6_final.odb || status=1; \
	$(PYTHON) scripts/power_figures.py $(ECO_NETLIST) --build $(ECO_CHECKS)/power --views $(ECO_FLOW)/views \
	  --bench $(ECO_DIR)/tb/ddm_tb.sv || status=1; \
	exit $$status

# Slack of the paths through the ECO's logic, at the slow corner (setup) and the fast corner
# (hold), a report with no verdict; sign-off judges every path
eco1-paths: $(ECO_FLOW)/views/ddm_fast.lib
	@rm -f $(ECO_DIR)/new_paths.txt
	for corner in slow fast; do \
	  PATH_CORNER=$$corner PATH_VIEWS=$(ECO_FLOW)/views PATH_DB=$(ECO_FLOW)/6_final.odb $(FLOW_ENV) \
	    $(OPENROAD) -no_init -exit flow/new_paths.tcl > $(ECO_DIR)/new_paths_$$corner.log 2>&1 || exit 1; \
	  grep "^new path" $(ECO_DIR)/new_paths_$$corner.log >> $(ECO_DIR)/new_paths.txt || exit 1; \
	done
	@cat $(ECO_DIR)/new_paths.txt
