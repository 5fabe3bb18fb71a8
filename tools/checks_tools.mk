# ==========================================================================
# checks_tools.mk  command lines of the project's own checks
# ==========================================================================

POPPY  ?= poppy
LAYPNR ?= laypnr
PYTHON ?= python3

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# RTL in four states from an unknown start: SIM_RESET_X -f FILE_LIST
SIM_RESET_X = $(POPPY) sim --timescale 1ns/1ps --threads 4 --seed 1 --top xcheck_tb

# Routed netlist in scan shift, zero-delay cells: SIM_SCAN FILES -f ARGUMENTS
SIM_SCAN = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1 --top scan_tb

# Unit benches and the read-latency simulation, in four states from an
# unknown start, one compile and run a call:
# SIM_BENCH --top TOP [-GNAME=VALUE] FILES [+PLUSARGS]
SIM_BENCH = $(POPPY) sim --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

# --------------------------------------------------------------------------
# Layout and timing scripts
# --------------------------------------------------------------------------

# A Tcl script on a layout or netlist, inputs in the environment
LAYOUT_SCRIPT = $(LAYPNR) -no_init -threads 4 -exit

# --------------------------------------------------------------------------
# Netlist scripts
# --------------------------------------------------------------------------

FIND_CHAINS = $(PYTHON) tests/scan/find_chains.py
VT_SHARE    = $(PYTHON) scripts/vt_share.py

# --------------------------------------------------------------------------
# Hand-off timing views
# --------------------------------------------------------------------------

# Timing scripts of the hand-off, inputs in the environment: on the final
# netlist with its parasitics, and on the timing model in a wrapper
# netlist, which links a cell that has no LEF view
TIMING_SCRIPT = $(LAYPNR) -no_init -threads 4 -exit
MODEL_SCRIPT  = $(LAYPNR) -no_init -threads 4 -exit

# --------------------------------------------------------------------------
# Tools of make ci
# --------------------------------------------------------------------------

# Synthesis, layout and equivalence (tools.mk), the simulator of the
# read-latency run and openroad for the pictures and checks. LAYPNR holds
# laypnr's full path, or nothing where it is not on PATH.
CI_TOOLS = $(GATESYN) $(or $(LAYPNR),laypnr) $(EQCHECK) $(POPPY) $(OPENROAD)

.PHONY: check-tools
check-tools:
	@status=0; for tool in $(CI_TOOLS); do \
	    if path=$$(command -v $$tool); then echo "found  $$tool  $$path"; \
	    else echo "FAIL  $$tool is not on PATH"; status=1; fi; \
	done; exit $$status
