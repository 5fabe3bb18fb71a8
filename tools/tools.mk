# ==========================================================================
# tools.mk  command lines of the design tools
# ==========================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The stock flow runs on laypnr. Each stage is called by its do- target, so
# that the top Makefile alone decides what is stale. FLOW_LEVEL tells
# flow/config.mk which level's floorplan to lay out.
FLOW_THREADS  ?= 4
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 8
FLOW_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_LEVEL=$(LEVEL) \
           WORK_HOME=$(abspath $(FLOW_WORK)) \
           SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
           OPENROAD_EXE=$(LAYPNR) \
           CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# laypnr's tree builder spends skew on setup unless a limit bounds it (3% of
# the period, 26 ps), and it would copy the bank clock gates whose outputs
# the SRAM clock pins are hung on after the tree.
CTS_TOOL_ARGS = -max_skew 3% -no_gate_clones

# A script on a saved stage: PNR_SCRIPT SCRIPT with its inputs in the
# environment.
PNR_SCRIPT = $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit

# Pictures and checks read DEF in openroad, which can't read laypnr's .odb.
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit
CHECK_CMD   = $(OPENROAD) -no_init -no_splash -exit

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# gatesyn writes the RTL as word-level cells, and eqcheck proves the placed
# netlist against it with the synthesis stages as hints. The scan chains are
# held off (scan_en at 0) and scan_out, which they drive, is taken off both
# sides. eqcheck refuses a
# path through a link and inputs in its working folder, so it runs in the
# real folder with its inputs in in/.
EQUIV_SOURCES = tools/eqcheck.yaml

define EQUIV_RUN
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(GATESYN) ref --top trakai_rla --threads 4 $(addprefix --lib ,$(SLOW_LIBS)) \
    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
    $(FLOW_DIR)/place.v > $(EQUIV_DIR)/in/netlist.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
sed 's|@LIB_DIR@|$(LIB_DIR)|g' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
    || { tail -30 eqcheck.log; exit 1; }
grep Verdict $(EQUIV_DIR)/eqcheck.log
endef
