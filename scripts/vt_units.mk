# ==========================================================================
# vt_units.mk  SLVT cells and leakage by design unit
# ==========================================================================

# The corner's Liberty list is that of the own checks, which are read here
# unless the top Makefile has read them already.
ifeq ($(origin check_libs),undefined)
include scripts/checks.mk
endif

NETLIST      ?= $(SIGNOFF_DIR)/layout/final.v
VT_CORNER    ?= TT
VT_UNITS_DIR ?= $(BUILD)/vt_units
VT_UNITS     ?= $(PYTHON) scripts/vt_units.py

.PHONY: vt-units

vt-units:
	$(call require,NETLIST)
	@mkdir -p $(VT_UNITS_DIR)
	@rm -f $(VT_UNITS_DIR)/vt_units.txt $(VT_UNITS_DIR)/vt_units.rst
	@$(VT_UNITS) $(NETLIST) $(strip $(call check_libs,$(VT_CORNER))) --corner $(VT_CORNER) \
	    --rst $(VT_UNITS_DIR)/vt_units.rst > $(VT_UNITS_DIR)/vt_units.txt \
	    || { cat $(VT_UNITS_DIR)/vt_units.txt; rm -f $(VT_UNITS_DIR)/vt_units.rst; exit 1; }
	@cat $(VT_UNITS_DIR)/vt_units.txt

# --------------------------------------------------------------------------
# Power by unit
# --------------------------------------------------------------------------

# The sign-off's power of each instance and the workload's activity that
# it was computed with, summed by the units above, with the share of
# cycles in which each unit's registers are clocked and change
POWER_SIGNOFF    ?= $(SIGNOFF_DIR)
POWER_UNITS_DIR  ?= $(BUILD)/power_units
POWER_UNITS      ?= $(PYTHON) scripts/power_units.py
POWER_INSTANCES   = $(POWER_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY    = $(POWER_SIGNOFF)/activity/activity.tcl
POWER_NETLIST     = $(POWER_SIGNOFF)/layout/final.v

.PHONY: power-units
power-units:
	$(call require,POWER_INSTANCES)
	$(call require,POWER_ACTIVITY)
	$(call require,POWER_NETLIST)
	@mkdir -p $(POWER_UNITS_DIR)
	@rm -f $(POWER_UNITS_DIR)/power_units.txt $(POWER_UNITS_DIR)/power_units.rst
	@$(POWER_UNITS) $(POWER_NETLIST) $(POWER_INSTANCES) $(POWER_ACTIVITY) \
	    $(strip $(call check_libs,TT)) --rst $(POWER_UNITS_DIR)/power_units.rst \
	    > $(POWER_UNITS_DIR)/power_units.txt \
	    || { cat $(POWER_UNITS_DIR)/power_units.txt; rm -f $(POWER_UNITS_DIR)/power_units.rst; exit 1; }
	@cat $(POWER_UNITS_DIR)/power_units.txt
