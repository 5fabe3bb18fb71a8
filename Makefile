# ==========================================================================
# Makefile  trakai_rla from RTL to a signed-off GDS
# ==========================================================================

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# Settings given on this command line stay out of the layout flow's make.
MAKEOVERRIDES :=

# The level that every target from the floorplan to the hand-off builds:
# the 1,150 MHz grade in the L (trakai_rla_1150, the default, build/) or
# the derivative in the rectangular slot (trakai_rla_rect, in a build
# folder of its own, so that both can be built in one checkout at once).
# Both lay out the same synthesized netlist, which is built once.
LEVEL ?= trakai_rla_1150
ifeq ($(LEVEL),trakai_rla_1150)
BUILD              = build
FLOORPLAN_CHECK    = scripts/check_floorplan.tcl
LEVEL_FLOW_SOURCES =
else ifeq ($(LEVEL),trakai_rla_rect)
BUILD              = build/trakai_rla_rect
FLOORPLAN_CHECK    = scripts/check_floorplan_rect.tcl
LEVEL_FLOW_SOURCES = $(wildcard flow/rect/*)
else
$(error LEVEL is trakai_rla_1150 or trakai_rla_rect, not '$(LEVEL)')
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

STAMPS        = $(BUILD)/stamps
SYNTH_STAMPS  = build/stamps
SYNTH_DIR     = build/trakai_rla/synth
SYNTH_NETLIST = $(SYNTH_DIR)/trakai_rla.v
FLOW_DIR      = $(BUILD)/flow
FLOW_WORK     = $(FLOW_DIR)/work
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/trakai_rla/base
EQUIV_DIR     = $(BUILD)/equivalence
ROUTED_DIR    = $(FLOW_DIR)/routed
ECO_DIR       = $(BUILD)/eco
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/trakai_rla/eco
FINAL_DIR     = $(BUILD)/final
SIGNOFF_DIR   = $(BUILD)/signoff/trakai_rla
CHECKS_DIR    = $(BUILD)/checks

SDC          = constraints/trakai_rla.sdc
FLOW_SOURCES = flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_places.tsv flow/pdn.tcl \
               $(LEVEL_FLOW_SOURCES)
SCAN_SOURCES = flow/scan_swap.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/spares.tcl
CTS_SOURCES  = flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl flow/sram_hold_cells.tcl \
               flow/scan_reorder.tcl

# The project's own checks of the signed-off layout (scripts/checks.mk), on
# the netlist, layout and parasitics that the sign-off run wrote, and the
# read-latency simulation
PROJECT_CHECKS = "$(MAKE) --no-print-directory own-checks LEVEL=$(LEVEL) \
                     FINAL_NETLIST=$(SIGNOFF_DIR)/layout/final.v \
                     FINAL_DEF=$(SIGNOFF_DIR)/layout/final.def \
                     SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/SS.spef \
                     SPEF_FAST=$(SIGNOFF_DIR)/parasitics/FF.spef \
                     CONGESTION_SETUP=flow/route_capacity.tcl" \
                 "$(MAKE) --no-print-directory latency LATENCY_LANES=3"

# The RTL as design.json lists it, else every file in rtl/
RTL_FILES := $(shell if [ -f design.json ]; then \
    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
    else ls rtl/*.sv; fi)

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
# LVT first, then the SLVT that timing repair may use (flow/vt_plan.tcl)
SLOW_LIBS    = $(foreach vt,LVT SLVT, \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(LIB_DIR)/fakeram7_128x64.lib \
               $(LIB_DIR)/fakeram_256x64.lib
FAST_LIBS    = $(subst _SS_,_FF_,$(SLOW_LIBS))

# Input hold margin that the ECO keeps (the timing models' tolerance of the
# integration notes), and the repair's own margin over it for the gap
# between its timer and sign-off's (ps)
ECO_INPUT_MARGIN = 10
ECO_HOLD_MARGIN  = 2
# Fill of both thresholds, since the placer matches a filler to the
# threshold of its neighbours
ECO_FILL_CELLS   = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                       DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
                       DECAPx10_ASAP7_75t_$(vt))
# Hold repair on the routed layout adds and sizes LVT cells alone.
ECO_DONT_USE = *_ASAP7_75t_SL

# The derivative's SLVT cells go back to their LVT twins on the routed
# layout before the ECO stage, where the path through each keeps this setup
# margin at SS (ps) with the same extraction (specification, section 9.8).
# The L's layout is released and does not run the step.
VT_SETUP_MARGIN = 10
ifeq ($(LEVEL),trakai_rla_rect)
VT_RECOVERY_SOURCES = flow/vt_recovery.tcl
VT_RECOVERY_DB      = $(ECO_DIR)/vt_recovery.odb
ECO_GAPS_BOTH_EDGES = 1
else
VT_RECOVERY_SOURCES =
VT_RECOVERY_DB      =
ECO_GAPS_BOTH_EDGES = 0
endif
VIEW_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place equivalence ci-flow check-floorplan check-place cts route routed eco final \
        signoff project-checks latency gates unit handoff check-handoff clean-flow FORCE
all: ci-flow
ci-flow: synth floorplan place equivalence

# Every check of a landing: model, bench, mutants, latency, clock gates, the
# flow through placement, equivalence and the early sign-off of the placed
# layout
ci:
	scripts/ci.sh

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------

# The checkout is laid anew each session, so sources count by content: a
# stamp holds the hash of a stage's source files and is rewritten only when
# that changes. Build results count by make's order.
# Both levels share the synthesis stamp, so each make writes its own
# temporary file.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.$$PPID.new
@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "$@: sources changed"; fi
endef

$(SYNTH_STAMPS)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk Makefile)

$(STAMPS)/floorplan.hash: FORCE
	$(call stamp,$(SDC) $(FLOW_SOURCES) flow/export.tcl tools/tools.mk Makefile)

$(STAMPS)/place.hash: FORCE
	$(call stamp,flow/config.mk $(LEVEL_FLOW_SOURCES) $(SCAN_SOURCES) flow/export.tcl flow/report.tcl flow/picture.tcl \
	    flow/path_classes.tcl tools/tools.mk Makefile)

$(STAMPS)/cts.hash: FORCE
	$(call stamp,$(SDC) flow/config.mk $(LEVEL_FLOW_SOURCES) $(CTS_SOURCES) flow/export.tcl flow/path_classes.tcl \
	    tools/tools.mk Makefile)

$(STAMPS)/route.hash: FORCE
	$(call stamp,flow/config.mk $(LEVEL_FLOW_SOURCES) flow/route_capacity.tcl tools/tools.mk Makefile)

$(STAMPS)/final.hash: FORCE
	$(call stamp,flow/config.mk $(LEVEL_FLOW_SOURCES) flow/final_rc.tcl scripts/gds_timestamps.py tools/tools.mk \
	    Makefile)

$(STAMPS)/picture.hash: FORCE
	$(call stamp,flow/picture.tcl $(FLOORPLAN_CHECK))

$(STAMPS)/eco.hash: FORCE
	$(call stamp,$(SDC) flow/eco.tcl flow/gate_ends.tcl $(VT_RECOVERY_SOURCES) $(LEVEL_FLOW_SOURCES) tools/tools.mk Makefile)

$(STAMPS)/equivalence.hash: FORCE
	$(call stamp,$(RTL_FILES) $(EQUIV_SOURCES) tools/tools.mk Makefile)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_CMD) $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# --------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps and grid
# --------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/floorplan.def check-floorplan

$(FLOW_DIR)/floorplan.def: $(STAMPS)/floorplan.hash $(SYNTH_NETLIST)
	rm -rf $(FLOW_WORK) $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.png
	$(FLOW_CMD) NUM_CORES=$(FLOW_THREADS) do-yosys do-1_synth do-floorplan
	STAGE_DB=$(FLOW_RESULTS)/2_floorplan.odb STAGE_DEF=$@ \
	    $(PNR_SCRIPT) flow/export.tcl > $(FLOW_DIR)/floorplan_export.log

check-floorplan: $(FLOW_DIR)/floorplan.def
	CHECK_DEF=$< CHECK_STAGE=floorplan CHECK_LEFS="$(VIEW_LEFS)" \
	    $(CHECK_CMD) $(FLOORPLAN_CHECK)

# --------------------------------------------------------------------------
# Placement: global placement with timing, electrical repair, legalization
# --------------------------------------------------------------------------

place: $(FLOW_DIR)/place.def check-place

$(FLOW_DIR)/place.def: $(STAMPS)/place.hash $(FLOW_DIR)/floorplan.def
	rm -f $@ $(FLOW_DIR)/place.v
	$(FLOW_CMD) NUM_CORES=$(PLACE_THREADS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    do-3_4_place_resized do-3_5_place_dp
	STAGE_DB=$(FLOW_RESULTS)/3_5_place_dp.odb STAGE_DEF=$@ STAGE_NETLIST=$(FLOW_DIR)/place.v \
	    $(PNR_SCRIPT) flow/export.tcl > $(FLOW_DIR)/place_export.log
	STAGE_DB=$(FLOW_RESULTS)/3_5_place_dp.odb REPORT_DIR=$(FLOW_DIR)/place REPORT_SDC=$(SDC) \
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	    $(PNR_SCRIPT) flow/report.tcl > $(FLOW_DIR)/place_report.log
	STAGE_DB=$(FLOW_RESULTS)/3_5_place_dp.odb REPORT_DIR=$(FLOW_DIR)/place REPORT_SDC=$(SDC) \
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	    $(PNR_SCRIPT) flow/path_classes.tcl > $(FLOW_DIR)/place_classes.log \
	    || { grep FAIL $(FLOW_DIR)/place_classes.log; exit 1; }
	cat $(FLOW_DIR)/place/summary.txt $(FLOW_DIR)/place/units.txt $(FLOW_DIR)/place/path_classes.txt
	PICTURE_DEF=$@ PICTURE_LEFS="$(VIEW_LEFS)" PICTURE_FILE=$(FLOW_DIR)/place.png \
	    $(PICTURE_CMD) flow/picture.tcl > $(FLOW_DIR)/place_picture.log 2>&1

check-place: $(FLOW_DIR)/place.def
	CHECK_DEF=$< CHECK_STAGE=place CHECK_LEFS="$(VIEW_LEFS)" \
	    $(CHECK_CMD) $(FLOORPLAN_CHECK)

# --------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# --------------------------------------------------------------------------

equivalence: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(STAMPS)/equivalence.hash $(FLOW_DIR)/place.def $(SYNTH_NETLIST)
	$(EQUIV_RUN)
	touch $@

# --------------------------------------------------------------------------
# Clock tree: designed tree, constraints read again, repair at both corners
# --------------------------------------------------------------------------

cts: $(FLOW_DIR)/cts.def

$(FLOW_DIR)/cts.def: $(STAMPS)/cts.hash $(FLOW_DIR)/place.def
	rm -f $@
	$(FLOW_CMD) VT_REPAIR=1 NUM_CORES=$(ROUTE_THREADS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	STAGE_DB=$(FLOW_RESULTS)/4_cts.odb STAGE_DEF=$@ \
	    $(PNR_SCRIPT) flow/export.tcl > $(FLOW_DIR)/cts_export.log
	STAGE_DB=$(FLOW_RESULTS)/4_cts.odb REPORT_DIR=$(FLOW_DIR)/cts REPORT_SDC=$(SDC) CLOCKS_PROPAGATED=1 \
	REPORT_LIBS="$(SLOW_LIBS)" REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	    $(PNR_SCRIPT) flow/path_classes.tcl > $(FLOW_DIR)/cts_classes.log \
	    || { grep FAIL $(FLOW_DIR)/cts_classes.log; rm -f $@; exit 1; }
	cat $(FLOW_DIR)/cts/path_classes.txt
	CHECK_DEF=$@ CHECK_STAGE=cts CHECK_LEFS="$(VIEW_LEFS)" \
	    $(CHECK_CMD) $(FLOORPLAN_CHECK) > $(FLOW_DIR)/cts_check.log \
	    || { cat $(FLOW_DIR)/cts_check.log; rm -f $@; exit 1; }

# --------------------------------------------------------------------------
# Routing: global route, antennas, detailed route, filler cells
# --------------------------------------------------------------------------

route: $(FLOW_DIR)/route.def

$(FLOW_DIR)/route.def: $(STAMPS)/route.hash $(FLOW_DIR)/cts.def
	rm -f $@
	$(FLOW_CMD) VT_REPAIR=1 NUM_CORES=$(ROUTE_THREADS) do-route
	STAGE_DB=$(FLOW_RESULTS)/5_route.odb STAGE_DEF=$@ \
	    $(PNR_SCRIPT) flow/export.tcl > $(FLOW_DIR)/route_export.log

# --------------------------------------------------------------------------
# Routed layout before the ECO: report, GDS, DEF and netlist
# --------------------------------------------------------------------------

routed: $(ROUTED_DIR)/trakai_rla.gds

$(ROUTED_DIR)/trakai_rla.gds: $(STAMPS)/final.hash $(FLOW_DIR)/route.def
	rm -rf $(ROUTED_DIR)
	mkdir -p $(ROUTED_DIR)
	$(FLOW_CMD) VT_REPAIR=1 NUM_CORES=$(ROUTE_THREADS) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.def $(ROUTED_DIR)/trakai_rla.def
	cp $(FLOW_RESULTS)/6_final.v $(ROUTED_DIR)/trakai_rla.v
	$(PYTHON) scripts/gds_timestamps.py $(FLOW_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
# ECO: input hold margin on the routed layout, from sign-off's extraction
# --------------------------------------------------------------------------

# The sign-off command extracts the routed layout, and the repair reads its
# parasitics. The result is finished and streamed again as the flow's eco
# variant.
eco: $(ECO_RESULTS)/5_route.odb

$(ECO_DIR)/signoff/parasitics/FF.spef: $(ROUTED_DIR)/trakai_rla.gds $(SYNTH_NETLIST)
	rm -rf $(ECO_DIR)/signoff
	mkdir -p $(ECO_DIR)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D final=$(ROUTED_DIR) \
	    --out $(ECO_DIR)/signoff > $(ECO_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/parasitics.log; exit 1; }
	grep -E '^PASS +parasitics' $(ECO_DIR)/parasitics.log
	test -s $(ECO_DIR)/signoff/parasitics/SS.spef
	test -s $@

$(ECO_DIR)/vt_recovery.odb: $(STAMPS)/eco.hash $(ECO_DIR)/signoff/parasitics/FF.spef
	rm -f $@
	VT_DB_IN=$(FLOW_RESULTS)/5_route.odb VT_DB_OUT=$@ \
	VT_SLOW_LIBS="$(SLOW_LIBS)" VT_FAST_LIBS="$(FAST_LIBS)" \
	VT_SPEF_SLOW=$(ECO_DIR)/signoff/parasitics/SS.spef VT_SPEF_FAST=$(ECO_DIR)/signoff/parasitics/FF.spef \
	VT_SDC=$(SDC) VT_RC=$(PLATFORM_DIR)/setRC.tcl VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
	VT_REPORT=$(ECO_DIR)/vt_recovery.rpt \
	    $(PNR_SCRIPT) flow/vt_recovery.tcl > $(ECO_DIR)/vt_recovery.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/vt_recovery.log; exit 1; }
	cat $(ECO_DIR)/vt_recovery.rpt

# The swap changes no wire, so the ECO reads the same extraction.
$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco.hash $(ECO_DIR)/signoff/parasitics/FF.spef $(VT_RECOVERY_DB)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	ECO_DB_IN=$(or $(VT_RECOVERY_DB),$(FLOW_RESULTS)/5_route.odb) ECO_DB_OUT=$(ECO_DIR)/5_route.odb \
	ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" \
	ECO_SPEF_SLOW=$(ECO_DIR)/signoff/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_DIR)/signoff/parasitics/FF.spef \
	ECO_SDC=$(SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_INPUT_MARGIN=$(ECO_INPUT_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPORT=$(ECO_DIR)/eco.rpt \
	ECO_DONT_USE="$(ECO_DONT_USE)" ECO_GAPS_BOTH_EDGES=$(ECO_GAPS_BOTH_EDGES) \
	    $(PNR_SCRIPT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	cat $(ECO_DIR)/eco.rpt
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_DIR)/5_route.odb $@

# --------------------------------------------------------------------------
# Final layout: report, GDS, DEF and netlist for sign-off, pictures
# --------------------------------------------------------------------------

final: $(FINAL_DIR)/trakai_rla.gds

$(FINAL_DIR)/trakai_rla.gds: $(STAMPS)/picture.hash $(ECO_RESULTS)/5_route.odb
	rm -rf $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)
	$(FLOW_CMD) VT_REPAIR=1 FLOW_VARIANT=eco NUM_CORES=$(ROUTE_THREADS) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/trakai_rla.def
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/trakai_rla.v
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL_DIR)/trakai_rla.sdc
	CHECK_DEF=$(FINAL_DIR)/trakai_rla.def CHECK_STAGE=final CHECK_LEFS="$(VIEW_LEFS)" \
	    $(CHECK_CMD) $(FLOORPLAN_CHECK) > $(FINAL_DIR)/check.log \
	    || { cat $(FINAL_DIR)/check.log; exit 1; }
	PICTURE_DEF=$(FINAL_DIR)/trakai_rla.def PICTURE_LEFS="$(VIEW_LEFS)" \
	PICTURE_FILE=$(FINAL_DIR)/trakai_rla.png \
	    $(PICTURE_CMD) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	$(PYTHON) scripts/gds_timestamps.py $(ECO_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
# Sign-off: one whole run on the final layout, then the project's checks
# --------------------------------------------------------------------------

# The project's checks run whatever the verdict, and either failing fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_ARGS ?=

signoff: $(FINAL_DIR)/trakai_rla.gds $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(BUILD)/signoff/trakai_rla.log || status=1; \
	$(MAKE) --no-print-directory project-checks LEVEL=$(LEVEL) || status=1; \
	exit $$status

project-checks:
	@status=0; for check in $(PROJECT_CHECKS); do \
	    echo "== $$check"; eval "$$check" || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Read-latency simulation, clock gate checks and unit benches
# --------------------------------------------------------------------------

# The scripts take the simulator's command line from SIM_BENCH
# (tools/checks_tools.mk). make ci runs the latency simulation at 3 lanes.
LATENCY_LANES ?= 3 4 5
GATE_RUNS     ?= workload framing
UNIT_BENCHES   = lane xbar ctrl top modes

latency:
	SIM_BENCH="$(SIM_BENCH)" tests/latency/run.sh $(LATENCY_LANES)

# Every clock gate of tests/gates/gates.txt, checked beside the top-level
# testbench in the runs of GATE_RUNS
gates:
	SIM_BENCH="$(SIM_BENCH)" tests/gates/run.sh $(GATE_RUNS)

unit:
	@status=0; for bench in $(UNIT_BENCHES); do \
	    echo "== $$bench"; \
	    SIM_BENCH="$(SIM_BENCH)" tests/unit/$$bench/run.sh || { echo "FAIL  $$bench"; status=1; }; \
	done; exit $$status

# --------------------------------------------------------------------------
# Hand-off views of the signed-off layout and their checks
# --------------------------------------------------------------------------

# Every view is written into the level's handoff folder (build/handoff/ for
# the L) from what the last make signoff of the level signed off
# (scripts/handoff_layout.mk, scripts/handoff_timing.mk), and nothing here
# rebuilds the layout. The hand-off stays out of make ci.
handoff: handoff-layout handoff-timing

check-handoff:
	@status=0; for check in check-handoff-layout check-handoff-sdc check-handoff-liberty; do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -k $$check $(HANDOFF_INPUTS) || { echo "FAIL  $$check"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS"; else echo "HANDOFF FAIL"; fi; \
	exit $$status

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(ECO_DIR) $(STAMPS) $(FINAL_DIR)

include scripts/checks.mk
include scripts/unit_report.mk
include scripts/vt_units.mk
include scripts/handoff_layout.mk
include scripts/handoff_timing.mk
include scripts/drc_draws.mk
