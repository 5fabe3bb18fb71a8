# ==========================================================================
# vt_units.mk  SLVT cells and leakage by design unit
# ==========================================================================

# The corner's Liberty list is that of the own checks, which are read here
# unless the top Makefile has read them already.
ifeq ($(origin check_libs),undefined)
include scripts/checks.mk
endif

NETLIST      ?= build/signoff/trakai_rla/layout/final.v
VT_CORNER    ?= TT
VT_UNITS_DIR ?= build/vt_units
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
