# ==========================================================================
# handoff_layout.mk  layout views of the hand-off and their checks
# ==========================================================================

# Every view comes from the signed-off run of the level: its GDS, DEF,
# netlist and parasitics. The build folders are the level's (BUILD,
# FINAL_DIR and SIGNOFF_DIR of the top Makefile), and the LEF lists and
# tool commands come from scripts/checks.mk.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)
FINAL_DEF       ?= $(HANDOFF_SIGNOFF)/layout/final.def
FINAL_NETLIST   ?= $(HANDOFF_SIGNOFF)/layout/final.v
FINAL_GDS       ?= $(FINAL_DIR)/trakai_rla.gds
SIGNOFF_REPORT  ?= $(HANDOFF_SIGNOFF)/report.json
SPEF_SS         ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
SPEF_TT         ?= $(HANDOFF_SIGNOFF)/parasitics/TT.spef
SPEF_FF         ?= $(HANDOFF_SIGNOFF)/parasitics/FF.spef

HANDOFF_LAYOUT_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_LAYOUT_WORK = $(CHECKS_DIR)/handoff_layout
LEF_TECH            = $(firstword $(CHECK_LEFS))
LEF_CELLS           = $(wordlist 2,$(words $(CHECK_LEFS)),$(CHECK_LEFS))

.PHONY: handoff-layout handoff-lef check-handoff-layout check-handoff-lef check-handoff-gds check-handoff-netlist \
        check-handoff-spef

# The top Makefile keeps its command line from sub-makes, so the checks
# pass the level and every input on.
HANDOFF_INPUTS = LEVEL="$(LEVEL)" HANDOFF_DIR="$(HANDOFF_DIR)" HANDOFF_SIGNOFF="$(HANDOFF_SIGNOFF)" \
                 FINAL_DEF="$(FINAL_DEF)" FINAL_NETLIST="$(FINAL_NETLIST)" FINAL_GDS="$(FINAL_GDS)" \
                 SIGNOFF_REPORT="$(SIGNOFF_REPORT)" SPEF_SS="$(SPEF_SS)" SPEF_TT="$(SPEF_TT)" SPEF_FF="$(SPEF_FF)" \
                 CHECKS_DIR="$(CHECKS_DIR)" HANDOFF_TIMING_WORK="$(HANDOFF_TIMING_WORK)"

# --------------------------------------------------------------------------
# Outline by level
# --------------------------------------------------------------------------

# The L has the notch of the design specification, section 7.1, and drops
# into the place of release 1.2, so its abstract must equal 1.2's byte for
# byte. The SHA-256 is that of the abstract that flow/handoff_lef.tcl of
# commit b23209f writes from the 1.2 layout, rebuilt there with the GDS
# SHA-256 of the release (ef4a7a09...). The derivative fills its chip's
# slot from the origin and has no earlier abstract, so its check holds the
# outline to the slot and the signal pins to their edges and layers.
ifeq ($(LEVEL),trakai_rla_rect)
LEF_OUTLINE        = --slot 217.080 144.720 --pin-edges west:M4 south:M5
LEF_RELEASE_SHA256 =
else
LEF_OUTLINE        = --notch 157.734 96.390 262.872 175.230
LEF_RELEASE_SHA256 = 48e683e56f3e991f77681b8354ef894baa5ab2e22304176d03af16089eae92ad
endif

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Signals use M1 to M7 and the supply straps M8 and M9. A pin stays free of
# obstruction for one M4/M5 track pitch (0.048 um) all round, so that a
# wire of the parent ending on it keeps its end-of-line spacing.
LEF_SUPPLY_LAYERS = M8 M9
LEF_OBS_LAYERS    = M1 M2 M3 M4 M5 M6 M7
LEF_PIN_CLEARANCE = 0.048

# SPEF has no field for the corner, so a comment under the first line
# names it. The kit has one set of RC rules, so the three files carry the
# same extraction.
spef_note = // Corner $(1), extracted from the signed-off layout with the one RC rule set of the kit

# No input is a prerequisite, and every call writes the views anew: the
# GDS is a target of the layout flow, and make would rebuild the layout
# from the working tree rather than hand off the signed-off one. The
# netlist with supply pins is written by the router from the signed-off
# DEF, because the sign-off run's own leaves out taps, fillers and decaps,
# and the chip's LVS needs every cell of the GDS.
handoff-layout: handoff-lef
	$(call require,FINAL_GDS)
	$(call require,FINAL_NETLIST)
	$(call require,SPEF_SS)
	$(call require,SPEF_TT)
	$(call require,SPEF_FF)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/trakai_rla.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/trakai_rla.v
	NETLIST_DEF=$(FINAL_DEF) NETLIST_LEFS="$(strip $(CHECK_LEFS))" NETLIST_OUT=$(HANDOFF_DIR)/trakai_rla.pg.v \
	    $(LAYOUT_SCRIPT) flow/handoff_netlist.tcl > $(HANDOFF_LAYOUT_LOGS)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_LAYOUT_LOGS)/netlist.log; rm -f $(HANDOFF_DIR)/trakai_rla.pg.v; exit 1; }
	sed '1a $(call spef_note,SS)' $(SPEF_SS) > $(HANDOFF_DIR)/trakai_rla_SS.spef
	sed '1a $(call spef_note,TT)' $(SPEF_TT) > $(HANDOFF_DIR)/trakai_rla_TT.spef
	sed '1a $(call spef_note,FF)' $(SPEF_FF) > $(HANDOFF_DIR)/trakai_rla_FF.spef

# The abstract alone also serves a trial layout, given its DEF.
handoff-lef:
	$(call require,FINAL_DEF)
	@mkdir -p $(HANDOFF_LAYOUT_LOGS)
	ABSTRACT_DEF=$(FINAL_DEF) ABSTRACT_LEFS="$(strip $(CHECK_LEFS))" ABSTRACT_OUT=$(HANDOFF_DIR)/trakai_rla.lef \
	ABSTRACT_SUPPLY_LAYERS="$(LEF_SUPPLY_LAYERS)" ABSTRACT_OBS_LAYERS="$(LEF_OBS_LAYERS)" \
	ABSTRACT_PIN_CLEARANCE=$(LEF_PIN_CLEARANCE) \
	    $(LAYOUT_SCRIPT) flow/handoff_lef.tcl > $(HANDOFF_LAYOUT_LOGS)/lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_LAYOUT_LOGS)/lef.log; rm -f $(HANDOFF_DIR)/trakai_rla.lef; exit 1; }
	@grep -E '^(M[0-9]+:|wrote)' $(HANDOFF_LAYOUT_LOGS)/lef.log

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# The checks read what stands in the hand-off folder and build nothing, so
# a missing view fails.
HANDOFF_LAYOUT_CHECKS = check-handoff-lef check-handoff-gds check-handoff-netlist check-handoff-spef

check-handoff-layout:
	@status=0; for check in $(HANDOFF_LAYOUT_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $(HANDOFF_INPUTS); \
	    then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; status=1; fi; \
	done; exit $$status

check-handoff-lef:
	$(call require,FINAL_DEF)
	@test -r $(HANDOFF_DIR)/trakai_rla.lef || { echo "FAIL  no $(HANDOFF_DIR)/trakai_rla.lef"; exit 1; }
	@mkdir -p $(HANDOFF_LAYOUT_WORK)
	@$(PYTHON) scripts/check_lef.py $(HANDOFF_DIR)/trakai_rla.lef $(FINAL_DEF) --tech-lef $(LEF_TECH) \
	    --obstruct $(LEF_OBS_LAYERS) --supply $(LEF_SUPPLY_LAYERS) --clearance $(LEF_PIN_CLEARANCE) \
	    $(LEF_OUTLINE)
ifeq ($(LEF_RELEASE_SHA256),)
	@echo "N/A   no earlier release of $(LEVEL), so the LEF abstract is held by the slot, pin edge and" \
	    "strap checks above"
else
	@sum=$$(sha256sum < $(HANDOFF_DIR)/trakai_rla.lef | cut -d' ' -f1); \
	if [ "$$sum" = "$(LEF_RELEASE_SHA256)" ]; then \
	    echo "PASS  the LEF abstract equals that of release 1.2"; \
	else \
	    echo "FAIL  the LEF abstract differs from that of release 1.2 (SHA-256 $$sum)"; exit 1; \
	fi
endif
	@READ_TECH_LEF=$(LEF_TECH) READ_LEFS="$(strip $(LEF_CELLS))" READ_BLOCK_LEF=$(HANDOFF_DIR)/trakai_rla.lef \
	READ_DEF=$(FINAL_DEF) READ_DIR=$(HANDOFF_LAYOUT_WORK) \
	    $(LAYOUT_SCRIPT) scripts/check_lef_read.tcl > $(HANDOFF_LAYOUT_WORK)/read.log 2>&1 \
	    || { grep -E '^(PASS|FAIL|NOTE)' $(HANDOFF_LAYOUT_WORK)/read.log || tail -20 $(HANDOFF_LAYOUT_WORK)/read.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(HANDOFF_LAYOUT_WORK)/read.log
	@sed -n '/^== block LEF$$/,/^== end of block LEF$$/p' $(HANDOFF_LAYOUT_WORK)/read.log > $(HANDOFF_LAYOUT_WORK)/read_lef.log
	@grep -q '^== end of block LEF$$' $(HANDOFF_LAYOUT_WORK)/read_lef.log \
	    || { echo "FAIL  the block LEF was not read to its end"; exit 1; }
	@! grep -E 'WARNING|ERROR' $(HANDOFF_LAYOUT_WORK)/read_lef.log \
	    || { echo "FAIL  the router warned on reading the block LEF"; exit 1; }
	@echo "PASS  the router reads the block LEF without a warning"

check-handoff-gds:
	$(call require,FINAL_GDS)
	$(call require,SIGNOFF_REPORT)
	@$(PYTHON) scripts/check_handoff_layout.py gds $(HANDOFF_DIR)/trakai_rla.gds --signed-off $(FINAL_GDS) \
	    --report $(SIGNOFF_REPORT)

check-handoff-netlist:
	$(call require,FINAL_NETLIST)
	$(call require,FINAL_DEF)
	@$(PYTHON) scripts/check_handoff_layout.py netlist $(HANDOFF_DIR)/trakai_rla.v $(HANDOFF_DIR)/trakai_rla.pg.v \
	    --signed-off $(FINAL_NETLIST) --def $(FINAL_DEF)

check-handoff-spef:
	$(call require,FINAL_DEF)
	@$(PYTHON) scripts/check_handoff_layout.py spef --def $(FINAL_DEF) \
	    $(foreach corner,SS TT FF,$(corner)=$(HANDOFF_DIR)/trakai_rla_$(corner).spef)
