# ==========================================================================
# drc_draws.mk  DRC draws over the whole die
# ==========================================================================

# Each sign-off DRC run checks a random draw of the die's 10 um windows.
# These draws of the final layout, one folder a seed, and
# scripts/drc_windows.py maps what they covered. Outside CI, one draw at a
# time (make -j1): each draw takes every core, and draws side by side ran
# out of memory. No seed is drawn by default: the draw of make signoff
# counts, and drc-undrawn runs the deck on every window that it left.
DRC_SEEDS      ?=
DRC_DRAWS_DIR   = $(BUILD)/signoff/drc_draws
DRC_DRAW_DONE   = $(addprefix $(DRC_DRAWS_DIR)/logs/seed,$(addsuffix .pass,$(DRC_SEEDS)))
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
# The draw of the last make signoff, where there is one, counts too
DRC_SIGNOFF_DRAW = $(wildcard $(BUILD)/signoff/trakai_rla/drc)
# The die's box, which the sign-off cuts into windows of at most 10 um
ifeq ($(LEVEL),trakai_rla_rect)
DRC_BOX = 217.080 144.720
else
DRC_BOX = 262.872 175.230
endif

.PHONY: drc-draws
drc-draws: $(DRC_DRAW_DONE)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL  PYTHON_EXE (Python with klayout) is not set"; exit 1; }
	@for seed in $(DRC_SEEDS); do \
	    printf 'seed %-3s %s\n' $$seed "$$(grep -E '^PASS +drc' $(DRC_DRAWS_DIR)/logs/seed$$seed.log)"; \
	done
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --missing --box $(DRC_BOX) $(DRC_SIGNOFF_DRAW) \
	    $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS_DIR)/seed$(seed)/drc) | tee $(DRC_DRAWS_DIR)/windows.txt

# Logs and pass marks in a folder of their own
$(DRC_DRAWS_DIR)/logs/seed%.pass: $(FINAL_DIR)/trakai_rla.gds
	@mkdir -p $(DRC_DRAWS_DIR)/logs
	@rm -rf $(DRC_DRAWS_DIR)/seed$* $@
	@signoff run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(DRC_DRAWS_DIR)/seed$* \
	    > $(DRC_DRAWS_DIR)/logs/seed$*.log 2>&1 || { tail -5 $(DRC_DRAWS_DIR)/logs/seed$*.log; exit 1; }
	@grep -qE '^PASS +drc' $(DRC_DRAWS_DIR)/logs/seed$*.log || { tail -5 $(DRC_DRAWS_DIR)/logs/seed$*.log; exit 1; }
	@touch $@

# --------------------------------------------------------------------------
# The flow's deck on the windows that no draw took
# --------------------------------------------------------------------------

# The draws never take the notch or the windows wholly over the SRAMs.
# scripts/drc_undrawn.py runs the kit's deck of the flow on each of those
# that holds shapes, against the drawn windows beside them, and keeps its
# clips and reports in one folder; a report of an unchanged clip is kept.
DRC_DECK            ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_UNDRAWN_WORKERS ?= 6

.PHONY: drc-undrawn
drc-undrawn: $(DRC_DRAW_DONE)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL  PYTHON_EXE (Python with klayout) is not set"; exit 1; }
	@mkdir -p $(DRC_DRAWS_DIR)
	@$(KLAYOUT_PYTHON) scripts/drc_undrawn.py --gds $(FINAL_DIR)/trakai_rla.gds \
	    --deck $(DRC_DECK) --out $(DRC_DRAWS_DIR)/undrawn --workers $(DRC_UNDRAWN_WORKERS) --box $(DRC_BOX) \
	    $(DRC_SIGNOFF_DRAW) $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS_DIR)/seed$(seed)/drc) \
	    | tee $(DRC_DRAWS_DIR)/undrawn.txt

# --------------------------------------------------------------------------
# Gate lines that end short of both neighbours
# --------------------------------------------------------------------------

# The places where the deck's GATE.S.1 check marks gates that keep the
# 54 nm pitch (scripts/filler_gates.py), with the cell, its edge and the
# window of each, to be compared with the windows that the draws took.
# FILLER_GATES_EXPECT=N fails the target unless exactly N places are found.
PLATFORM_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
FILLER_GATES_DEF ?= $(FINAL_DIR)/trakai_rla.def
FILLER_GATES_GDS ?= $(FINAL_DIR)/trakai_rla.gds

.PHONY: filler-gates
filler-gates:
	$(call require,FILLER_GATES_DEF)
	$(call require,FILLER_GATES_GDS)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL  PYTHON_EXE (Python with klayout) is not set"; exit 1; }
	@mkdir -p $(DRC_DRAWS_DIR)
	@$(KLAYOUT_PYTHON) scripts/filler_gates.py \
	    --lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(if $(FILLER_GATES_EXPECT),--expect $(FILLER_GATES_EXPECT)) --box $(DRC_BOX) \
	    $(FILLER_GATES_DEF) $(FILLER_GATES_GDS) > $(DRC_DRAWS_DIR)/filler_gates.txt; \
	    status=$$?; cat $(DRC_DRAWS_DIR)/filler_gates.txt; exit $$status

# One of the own checks of make signoff: the final layout holds no such
# place, since the ECO stage moves or flips a cell off each one
# (flow/eco.tcl).
.PHONY: check-filler-gates
check-filler-gates:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) filler-gates LEVEL=$(LEVEL) FILLER_GATES_EXPECT=0
