# ==========================================================================
# checks.mk  the project's own checks beside sign-off
# ==========================================================================

# Inputs from the sign-off run: FINAL_NETLIST, FINAL_DEF, SPEF_SLOW and
# SPEF_FAST, and FINAL_GDS, the GDS that the sign-off judged. The RTL list
# (RTL_FILES) comes from the top Makefile.
include tools/checks_tools.mk

# Paths by level: the top Makefile sets LEVEL and, for it, BUILD, FLOW_DIR,
# FINAL_DIR, SIGNOFF_DIR and CHECKS_DIR before it includes this file.
LEVEL     ?= trakai_rla_1150
FINAL_GDS ?= $(FINAL_DIR)/trakai_rla.gds

CHECKS_DIR     ?= $(BUILD)/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR   = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEF_DIR   = $(CHECK_PLATFORM)/lef
CHECK_CELLS_DIR = $(CHECK_PLATFORM)/verilog/stdcell

CHECK_LEFS = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(CHECK_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(CHECK_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(CHECK_LEF_DIR)/fakeram7_128x64.lef \
             $(CHECK_LEF_DIR)/fakeram_256x64.lef

# Liberty of every threshold at one corner (SS or FF), macros last
check_libs = $(foreach vt,RVT LVT SLVT, \
                 $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(CHECK_LIB_DIR)/fakeram7_128x64.lib $(CHECK_LIB_DIR)/fakeram_256x64.lib

# A recipe line that fails unless the variable names a readable file
require = @test -r "$($(1))" || { echo "FAIL  $(1) names no readable file: '$($(1))'"; exit 1; }

OWN_CHECKS = check-reset-x check-scan-shift check-bank-slack check-vt-share check-congestion \
             check-clock-tree check-hold-cells check-input-hold check-filler-gates
# The L's layout is release 2.1's, so its sign-off takes no other GDS.
ifeq ($(LEVEL),trakai_rla_1150)
OWN_CHECKS += check-gds-digest
endif

.PHONY: own-checks $(OWN_CHECKS) check-gds-digest

# Every check runs, and any failure fails the whole. The inputs are passed
# on, since the top Makefile keeps its command line from sub-makes.
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check LEVEL="$(LEVEL)" \
	        FINAL_NETLIST="$(FINAL_NETLIST)" FINAL_DEF="$(FINAL_DEF)" FINAL_GDS="$(FINAL_GDS)" \
	        SPEF_SLOW="$(SPEF_SLOW)" SPEF_FAST="$(SPEF_FAST)" CHECKS_DIR="$(CHECKS_DIR)" \
	        CONGESTION_SETUP="$(CONGESTION_SETUP)" CTS_DEF="$(CTS_DEF)" \
	        ADVANCE_MIN="$(ADVANCE_MIN)" HOLD_SHARE_MAX="$(HOLD_SHARE_MAX)"; \
	    then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

# --------------------------------------------------------------------------
# GDS digest of the level
# --------------------------------------------------------------------------

# The SHA-256 of the GDS that the sign-off judged against the one committed
# for the level (signoff/LEVEL.gds.sha256). Only the L has one.
GDS_DIGEST ?= signoff/$(LEVEL).gds.sha256

check-gds-digest:
	@$(PYTHON) scripts/gds_digest.py $(GDS_DIGEST) $(FINAL_GDS)

# --------------------------------------------------------------------------
# Top-level testbench
# --------------------------------------------------------------------------

# Every run of design.json's bench list in the simulator of SIM_BENCH,
# every register unknown at the start (the sign-off command's bench check
# runs the same bench in its own simulator). BENCH_RUNS picks runs by test
# name and may add +seed=N.
BENCH_RUNS ?=

.PHONY: bench
bench:
	SIM_BENCH="$(SIM_BENCH)" tb/run.sh $(BENCH_RUNS)

# --------------------------------------------------------------------------
# Control outputs known after reset
# --------------------------------------------------------------------------

check-reset-x:
	@test -n "$(strip $(RTL_FILES))" || { echo "FAIL  RTL_FILES is empty"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset_x
	@printf '%s\n' $(RTL_FILES) tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv \
	    tb/models/ICGx1_ASAP7_75t_L.sv tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/reset_x/files.f
	@$(SIM_RESET_X) -f $(CHECKS_DIR)/reset_x/files.f > $(CHECKS_DIR)/reset_x/sim.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/reset_x/sim.log; echo "FAIL  the run ended with errors"; exit 1; }
	@grep -E '^checked' $(CHECKS_DIR)/reset_x/sim.log
	@grep -q '^XCHECK PASS' $(CHECKS_DIR)/reset_x/sim.log || { echo "FAIL  no verdict"; exit 1; }
	@echo "PASS  no control output unknown after reset"

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------

# The kit models its cells at one threshold (RVT) only, so every threshold
# gets a renamed copy at run time.
check-scan-shift:
	$(call require,FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(FIND_CHAINS) $(FINAL_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.args \
	    > $(CHECKS_DIR)/scan/chains.txt || { cat $(CHECKS_DIR)/scan/chains.txt; exit 1; }
	@cat $(CHECKS_DIR)/scan/chains.txt
	@kit="$(wildcard $(addprefix $(CHECK_CELLS_DIR)/asap7sc7p5t_,AO_RVT_*.v INVBUF_RVT_*.v OA_RVT_*.v SEQ_RVT_*.v SIMPLE_RVT_*.v))"; \
	    test $$(echo $$kit | wc -w) -eq 5 -a -r $(CHECK_CELLS_DIR)/empty.v \
	    || { echo "FAIL  the kit's cell models are missing from $(CHECK_CELLS_DIR)"; exit 1; }; \
	    for vt in R L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$kit $(CHECK_CELLS_DIR)/empty.v; \
	    done > $(CHECKS_DIR)/scan/cells.v
	@$(SIM_SCAN) $(CHECKS_DIR)/scan/cells.v \
	    tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv $(FINAL_NETLIST) tests/scan/scan_tb.sv \
	    -f $(CHECKS_DIR)/scan/chains.args > $(CHECKS_DIR)/scan/sim.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/scan/sim.log; echo "FAIL  the shift run ended with errors"; exit 1; }
	@grep -E '^chain' $(CHECKS_DIR)/scan/sim.log
	@grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/sim.log || { echo "FAIL  no verdict"; exit 1; }
	@echo "PASS  every chain shifts"

# --------------------------------------------------------------------------
# Slack by bank, SS setup and FF hold, into and out of each macro and on
# each stage of the read pipeline; a negative slack or a missing stage fails
# --------------------------------------------------------------------------

check-bank-slack:
	$(call require,FINAL_NETLIST)
	$(call require,SPEF_SLOW)
	$(call require,SPEF_FAST)
	@rm -rf $(CHECKS_DIR)/bank_slack
	@mkdir -p $(CHECKS_DIR)/bank_slack
	@SLACK_CORNER=slow SLACK_LIBS="$(strip $(call check_libs,SS))" SLACK_NETLIST=$(FINAL_NETLIST) \
	SLACK_SPEF=$(SPEF_SLOW) SLACK_SDC=constraints/trakai_rla.sdc SLACK_OUT=$(CHECKS_DIR)/bank_slack \
	    $(LAYOUT_SCRIPT) scripts/bank_slack.tcl > $(CHECKS_DIR)/bank_slack/slow.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/bank_slack/slow.log; exit 1; }
	@status=0; \
	SLACK_CORNER=fast SLACK_LIBS="$(strip $(call check_libs,FF))" SLACK_NETLIST=$(FINAL_NETLIST) \
	SLACK_SPEF=$(SPEF_FAST) SLACK_SDC=constraints/trakai_rla.sdc SLACK_OUT=$(CHECKS_DIR)/bank_slack \
	    $(LAYOUT_SCRIPT) scripts/bank_slack.tcl > $(CHECKS_DIR)/bank_slack/fast.log 2>&1 || status=$$?; \
	if [ -r $(CHECKS_DIR)/bank_slack/bank_slack.txt ]; then cat $(CHECKS_DIR)/bank_slack/bank_slack.txt; fi; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/bank_slack/fast.log || true; \
	test $$status -eq 0 || { grep -q '^FAIL' $(CHECKS_DIR)/bank_slack/fast.log \
	    || tail -20 $(CHECKS_DIR)/bank_slack/fast.log; exit 1; }

# --------------------------------------------------------------------------
# Clock trees and SRAM clock advance, SS and FF
# --------------------------------------------------------------------------

# Every register that drives an SRAM input must be clocked at least
# ADVANCE_MIN ps after the SRAM's clock pin at FF, or each of its paths into
# the SRAM must carry a hold buffer (specification, section 6.5): the SRAM's
# 50 ps input hold and the 8 ps hold uncertainty less the fastest request
# path (38 ps, clock to QN and one inverter, early derate included). Each
# register short of it is listed with its lead and the sign-off hold slack
# of its paths into the SRAM, which is given for the record only.
ADVANCE_MIN ?= 20

check-clock-tree:
	$(call require,FINAL_NETLIST)
	$(call require,SPEF_SLOW)
	$(call require,SPEF_FAST)
	@rm -rf $(CHECKS_DIR)/clock_tree
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@CLOCK_CORNER=slow CLOCK_LIBS="$(strip $(call check_libs,SS))" CLOCK_NETLIST=$(FINAL_NETLIST) \
	CLOCK_SPEF=$(SPEF_SLOW) CLOCK_SDC=constraints/trakai_rla.sdc CLOCK_OUT=$(CHECKS_DIR)/clock_tree \
	    $(LAYOUT_SCRIPT) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree/slow.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock_tree/slow.log; exit 1; }
	@cat $(CHECKS_DIR)/clock_tree/clock_tree_slow.txt
	@status=0; \
	CLOCK_CORNER=fast CLOCK_LIBS="$(strip $(call check_libs,FF))" CLOCK_NETLIST=$(FINAL_NETLIST) \
	CLOCK_SPEF=$(SPEF_FAST) CLOCK_SDC=constraints/trakai_rla.sdc CLOCK_OUT=$(CHECKS_DIR)/clock_tree \
	CLOCK_ADVANCE_MIN=$(ADVANCE_MIN) \
	    $(LAYOUT_SCRIPT) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree/fast.log 2>&1 || status=$$?; \
	if [ -r $(CHECKS_DIR)/clock_tree/clock_tree_fast.txt ]; then cat $(CHECKS_DIR)/clock_tree/clock_tree_fast.txt; fi; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/clock_tree/fast.log || true; \
	test $$status -eq 0 || { grep -q '^FAIL' $(CHECKS_DIR)/clock_tree/fast.log \
	    || tail -20 $(CHECKS_DIR)/clock_tree/fast.log; exit 1; }

# --------------------------------------------------------------------------
# Hold buffers by path class and repair stage
# --------------------------------------------------------------------------

# CTS_DEF is the layout saved after the clock tree and its hold repair.
# Hold buffers must stay within HOLD_SHARE_MAX percent of the placed cells.
CTS_DEF        ?= $(FLOW_DIR)/cts.def
HOLD_SHARE_MAX ?= 10

check-hold-cells:
	$(call require,FINAL_DEF)
	$(call require,SPEF_FAST)
	$(call require,CTS_DEF)
	@rm -rf $(CHECKS_DIR)/hold_cells
	@mkdir -p $(CHECKS_DIR)/hold_cells
	@status=0; \
	HOLD_LIBS="$(strip $(call check_libs,FF))" HOLD_LEFS="$(strip $(CHECK_LEFS))" HOLD_DEF=$(FINAL_DEF) \
	HOLD_SPEF=$(SPEF_FAST) HOLD_CTS_DEF=$(CTS_DEF) HOLD_SDC=constraints/trakai_rla.sdc \
	HOLD_OUT=$(CHECKS_DIR)/hold_cells HOLD_SHARE_MAX=$(HOLD_SHARE_MAX) \
	    $(LAYOUT_SCRIPT) scripts/hold_cells.tcl > $(CHECKS_DIR)/hold_cells/hold.log 2>&1 || status=$$?; \
	if [ -r $(CHECKS_DIR)/hold_cells/hold_cells.txt ]; then cat $(CHECKS_DIR)/hold_cells/hold_cells.txt; fi; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/hold_cells/hold.log || true; \
	test $$status -eq 0 || { grep -q '^FAIL' $(CHECKS_DIR)/hold_cells/hold.log \
	    || tail -20 $(CHECKS_DIR)/hold_cells/hold.log; exit 1; }

# --------------------------------------------------------------------------
# Hold slack at the inputs, FF, every mode
# --------------------------------------------------------------------------

# The timing models may read input hold up to their tolerance optimistic
# (integration notes, section 6.2), so the block keeps that much itself.
INPUT_HOLD_MIN ?= 10

check-input-hold:
	$(call require,FINAL_DEF)
	$(call require,SPEF_FAST)
	@rm -rf $(CHECKS_DIR)/input_hold
	@mkdir -p $(CHECKS_DIR)/input_hold
	@status=0; \
	INPUT_LIBS="$(strip $(call check_libs,FF))" INPUT_LEFS="$(strip $(CHECK_LEFS))" \
	INPUT_DEF=$(FINAL_DEF) INPUT_SPEF=$(SPEF_FAST) INPUT_SDC=constraints/trakai_rla.sdc \
	INPUT_MARGIN=$(INPUT_HOLD_MIN) INPUT_OUT=$(CHECKS_DIR)/input_hold \
	    $(LAYOUT_SCRIPT) scripts/input_hold.tcl > $(CHECKS_DIR)/input_hold/input_hold.log 2>&1 \
	    || status=$$?; \
	if [ -r $(CHECKS_DIR)/input_hold/input_hold.txt ]; then cat $(CHECKS_DIR)/input_hold/input_hold.txt; fi; \
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/input_hold/input_hold.log || true; \
	test $$status -eq 0 || { grep -q '^FAIL' $(CHECKS_DIR)/input_hold/input_hold.log \
	    || tail -20 $(CHECKS_DIR)/input_hold/input_hold.log; exit 1; }

# --------------------------------------------------------------------------
# SLVT share of the standard cells
# --------------------------------------------------------------------------

check-vt-share:
	$(call require,FINAL_NETLIST)
	@$(VT_SHARE) $(FINAL_NETLIST)

# --------------------------------------------------------------------------
# Congestion at the inner corner and in the bank channels (the L), at the
# channel mouths, in the channels and the band between the macro rows (the
# rectangular derivative)
# --------------------------------------------------------------------------

# CONGESTION_SETUP names the flow's own global routing settings, if any.
CONGESTION_SETUP ?=

check-congestion:
	$(call require,FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/congestion
	@status=0; \
	CONGESTION_DEF=$(FINAL_DEF) CONGESTION_LEFS="$(strip $(CHECK_LEFS))" CONGESTION_OUT=$(CHECKS_DIR)/congestion \
	CONGESTION_SETUP=$(CONGESTION_SETUP) CONGESTION_LEVEL=$(LEVEL) \
	    $(LAYOUT_SCRIPT) scripts/congestion.tcl > $(CHECKS_DIR)/congestion/route.log 2>&1 || status=$$?; \
	grep -E '^(region|inner|mouth|channel|band|whole|PASS|FAIL)' $(CHECKS_DIR)/congestion/route.log || true; \
	test $$status -eq 0 || { grep -q '^FAIL' $(CHECKS_DIR)/congestion/route.log \
	    || tail -5 $(CHECKS_DIR)/congestion/route.log; exit 1; }

# --------------------------------------------------------------------------
# Clock gate enables
# --------------------------------------------------------------------------

# Setup slack at the enable of every clock gate at SS, mode func, from the
# final netlist and its extracted parasitics. A report, not a check: the
# sign-off timing judges these paths with the rest.
.PHONY: gate-slack
gate-slack:
	$(call require,FINAL_NETLIST)
	$(call require,SPEF_SLOW)
	@mkdir -p $(CHECKS_DIR)/gate_slack
	@GATE_LIBS="$(strip $(call check_libs,SS))" GATE_NETLIST=$(FINAL_NETLIST) GATE_SPEF=$(SPEF_SLOW) \
	GATE_SDC=constraints/trakai_rla.sdc GATE_OUT=$(CHECKS_DIR)/gate_slack/gate_slack.txt \
	    $(LAYOUT_SCRIPT) scripts/gate_slack.tcl > $(CHECKS_DIR)/gate_slack/slow.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/gate_slack/slow.log; exit 1; }
	@grep -E '^(FAIL|[0-9]+ clock gates)' $(CHECKS_DIR)/gate_slack/slow.log
	@head -12 $(CHECKS_DIR)/gate_slack/gate_slack.txt
