# ==========================================================================
# eco2.mk  revision 2 as a metal-only ECO on the 1.1 layout
# ==========================================================================

# The 1.1 database is built by the rules of the Makefile, unchanged. This
# stage finds the nets that the change taps in its netlist, wires spare
# cells to them, routes the touched nets again with every cell locked, and
# finishes and streams the result as the flow's eco2 variant.

ECO2_DIR     = $(BUILD)/eco2
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/trakai_rla/eco2
ECO2_FINAL   = $(BUILD)/final_eco2
ECO2_SOURCE  = $(ECO2_DIR)/src
ECO2_SYNTH   = $(ECO2_DIR)/synth

.PHONY: eco2 eco2-synth eco2-signoff eco2-checks eco2-latency eco2-paths eco2-compare eco2-drc

$(STAMPS)/eco2.hash: FORCE
	$(call stamp,flow/eco2.tcl flow/eco2_targets.py scripts/eco_nets.py scripts/eco2.mk)

eco2: $(ECO2_FINAL)/trakai_rla.gds

# --------------------------------------------------------------------------
# Nets of the 1.1 netlist that the change taps
# --------------------------------------------------------------------------

$(ECO2_DIR)/nets.tcl: $(STAMPS)/eco2.hash $(FINAL_DIR)/trakai_rla.gds
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/eco_nets.py --netlist $(FINAL_DIR)/trakai_rla.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --targets flow/eco2_targets.py --width 32768 \
	    --out $(ECO2_DIR)/nets.json --tcl $@.new > $(ECO2_DIR)/nets.log
	cat $(ECO2_DIR)/nets.log
	mv $@.new $@

# --------------------------------------------------------------------------
# Spare cells wired and the touched nets routed again
# --------------------------------------------------------------------------

$(ECO2_RESULTS)/5_route.odb: $(ECO2_DIR)/nets.tcl $(ECO_RESULTS)/5_route.odb
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	ECO2_DB_IN=$(ECO_RESULTS)/5_route.odb ECO2_DB_OUT=$(ECO2_DIR)/5_route.odb \
	ECO2_NETS=$(ECO2_DIR)/nets.tcl ECO2_REPORT=$(ECO2_DIR)/eco2.rpt \
	    $(PNR_SCRIPT) flow/eco2.tcl > $(ECO2_DIR)/eco2.log 2>&1 || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }
	cat $(ECO2_DIR)/eco2.rpt
	cp $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	cp $(ECO2_DIR)/5_route.odb $@

# --------------------------------------------------------------------------
# Final layout of revision 2
# --------------------------------------------------------------------------

$(ECO2_FINAL)/trakai_rla.gds: $(ECO2_RESULTS)/5_route.odb
	rm -rf $(ECO2_FINAL)
	mkdir -p $(ECO2_FINAL)
	$(FLOW_CMD) FLOW_VARIANT=eco2 NUM_CORES=$(ROUTE_THREADS) do-finish do-gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/trakai_rla.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/trakai_rla.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/trakai_rla.sdc
	PICTURE_DEF=$(ECO2_FINAL)/trakai_rla.def PICTURE_LEFS="$(VIEW_LEFS)" \
	PICTURE_FILE=$(ECO2_FINAL)/trakai_rla.png \
	    $(PICTURE_CMD) flow/picture.tcl > $(ECO2_FINAL)/picture.log 2>&1
	$(PYTHON) scripts/gds_timestamps.py $(ECO2_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
# Synthesis of the patched RTL, for the ECO's equivalence check
# --------------------------------------------------------------------------

$(STAMPS)/eco2_synth.hash: FORCE
	$(call stamp,eco/revision2.patch $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk scripts/eco_source.mk)

eco2-synth: $(ECO2_SYNTH)/trakai_rla.v

$(ECO2_SYNTH)/trakai_rla.v: $(STAMPS)/eco2_synth.hash
	$(MAKE) --no-print-directory eco-source
	rm -rf $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(ECO_DESIGN) > $(ECO2_SYNTH)/rtl.f
	$(SYNTH_CMD) $(ECO2_SYNTH) $(ECO2_SYNTH)/rtl.f $(SDC) > $(ECO2_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }

# --------------------------------------------------------------------------
# Sign-off of the ECO and the project's checks on it
# --------------------------------------------------------------------------

ECO2_SIGNOFF_DIR = $(BUILD)/signoff/trakai_rla_eco
ECO2_CHECKS_DIR  = $(BUILD)/checks_eco2
ECO2_ALLOWED     = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

# The same checks as for the base layout, on the ECO's netlist, layout
# and parasitics, with the reset check and the read latency on the patched
# RTL, and the checks of the change itself: the slack of its paths, the
# layer comparison with 1.1 and DRC of the windows that it changed.
ECO2_CHECKS = check-reset-x check-scan-shift check-bank-slack check-vt-share check-congestion \
              check-clock-tree check-hold-cells check-input-hold

eco2-signoff: $(ECO2_FINAL)/trakai_rla.gds $(ECO2_SYNTH)/trakai_rla.v
	$(MAKE) --no-print-directory eco-source
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/trakai_rla_eco.toml --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(BUILD)/signoff/trakai_rla_eco.log || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

eco2-checks:
	@status=0; \
	rtl="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))"; \
	for check in $(ECO2_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check RTL_FILES="$$rtl" CHECKS_DIR=$(ECO2_CHECKS_DIR) \
	        FINAL_NETLIST=$(ECO2_SIGNOFF_DIR)/layout/final.v FINAL_DEF=$(ECO2_SIGNOFF_DIR)/layout/final.def \
	        SPEF_SLOW=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef SPEF_FAST=$(ECO2_SIGNOFF_DIR)/parasitics/FF.spef \
	        CONGESTION_SETUP=flow/route_capacity.tcl; \
	    then echo "PASS  $$check"; else echo "FAIL  $$check"; status=1; fi; \
	done; \
	for check in eco2-latency eco2-paths eco2-compare eco2-drc; do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

eco2-latency:
	cd $(ECO_SOURCE) && SIM_BENCH="$(SIM_BENCH)" tests/latency/run.sh 3

# Setup at SS and hold at FF of every path into the spare cells that the
# change took and into the registers that they feed, in every mode
eco2-paths:
	@rm -rf $(ECO2_CHECKS_DIR)/paths
	@mkdir -p $(ECO2_CHECKS_DIR)/paths
	@for corner in SS FF; do \
	    if [ $$corner = SS ]; then name=slow; libs="$(strip $(call check_libs,SS))"; \
	    else name=fast; libs="$(strip $(call check_libs,FF))"; fi; \
	    PATHS_CORNER=$$name PATHS_LIBS="$$libs" PATHS_NETLIST=$(ECO2_SIGNOFF_DIR)/layout/final.v \
	    PATHS_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/$$corner.spef PATHS_SDC=$(SDC) \
	    PATHS_OUT=$(ECO2_CHECKS_DIR)/paths \
	        $(LAYOUT_SCRIPT) scripts/eco2_paths.tcl > $(ECO2_CHECKS_DIR)/paths/$$name.log 2>&1 \
	        || { tail -20 $(ECO2_CHECKS_DIR)/paths/$$name.log; exit 1; }; \
	    grep -E '^(PASS|FAIL)' $(ECO2_CHECKS_DIR)/paths/$$name.log; \
	done

# Only M2 to M7 and V1 to V6 may differ from the 1.1 GDS
eco2-compare:
	@mkdir -p $(ECO2_CHECKS_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_compare.py $(FINAL_DIR)/trakai_rla.gds $(ECO2_FINAL)/trakai_rla.gds \
	    --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --allow $(ECO2_ALLOWED) \
	    --report $(ECO2_CHECKS_DIR)/gds_compare.txt --windows $(ECO2_CHECKS_DIR)/changed_windows.txt

# The windows that hold a change: those that the ECO's sign-off draws took
# are judged there, and the kit's deck runs on the others
ECO2_DRC_DRAWS ?= $(ECO2_SIGNOFF_DIR)/drc

eco2-drc:
	@test -s $(ECO2_CHECKS_DIR)/changed_windows.txt || { echo "FAIL  no list of changed windows"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/drc_undrawn.py --gds $(ECO2_FINAL)/trakai_rla.gds --deck $(DRC_DECK) \
	    --out $(ECO2_CHECKS_DIR)/drc --workers $(DRC_UNDRAWN_WORKERS) \
	    --scope $(ECO2_CHECKS_DIR)/changed_windows.txt $(ECO2_DRC_DRAWS)

# --------------------------------------------------------------------------
# Hand-off views of the ECO
# --------------------------------------------------------------------------

# The views of scripts/handoff_layout.mk and handoff_timing.mk, written
# from the ECO's sign-off run into build/handoff_eco2. The abstract must
# equal that of 1.1, since a metal-only change below M8 keeps the pins,
# the outline and the obstructions.
ECO2_HANDOFF_VARS = HANDOFF_DIR=$(BUILD)/handoff_eco2 HANDOFF_SIGNOFF=$(ECO2_SIGNOFF_DIR) \
                    HANDOFF_TIMING_WORK=$(BUILD)/handoff_timing_eco2 CHECKS_DIR=$(ECO2_CHECKS_DIR) \
                    FINAL_GDS=$(ECO2_FINAL)/trakai_rla.gds SIGNOFF_REPORT=$(ECO2_SIGNOFF_DIR)/report.json \
                    FINAL_NETLIST=$(ECO2_SIGNOFF_DIR)/layout/final.v FINAL_DEF=$(ECO2_SIGNOFF_DIR)/layout/final.def \
                    SPEF_SS=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef SPEF_TT=$(ECO2_SIGNOFF_DIR)/parasitics/TT.spef \
                    SPEF_FF=$(ECO2_SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: eco2-handoff eco2-check-handoff

eco2-handoff:
	$(MAKE) --no-print-directory handoff-layout $(ECO2_HANDOFF_VARS)
	$(MAKE) --no-print-directory handoff-timing $(ECO2_HANDOFF_VARS)

eco2-check-handoff:
	@status=0; for check in check-handoff-layout check-handoff-sdc check-handoff-liberty; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -k $$check $(ECO2_HANDOFF_VARS) || { echo "FAIL  $$check"; status=1; }; \
	done; \
	echo "== LEF against 1.1"; \
	if cmp $(HANDOFF_DIR)/trakai_rla.lef $(BUILD)/handoff_eco2/trakai_rla.lef; then \
	    echo "PASS  the LEF abstract equals that of 1.1"; \
	else echo "FAIL  the LEF abstract differs from $(HANDOFF_DIR)/trakai_rla.lef"; status=1; fi; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS"; else echo "HANDOFF FAIL"; fi; exit $$status
