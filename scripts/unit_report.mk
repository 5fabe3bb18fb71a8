# ==========================================================================
# unit_report.mk  placement, wiring and timing by unit
# ==========================================================================

# The corner's Liberty and the LEFs are those of the own checks, which are
# read here unless the top Makefile has read them already.
ifeq ($(origin check_libs),undefined)
include scripts/checks.mk
endif

UNIT_DEF              ?= $(SIGNOFF_DIR)/layout/final.def
UNIT_SPEF             ?= $(SIGNOFF_DIR)/parasitics/SS.spef
UNIT_REPORT_DIR       ?= $(BUILD)/unit_report
UNIT_UNASSIGNED_LIMIT ?= 1.0

.PHONY: unit-report

unit-report:
	$(call require,UNIT_DEF)
	$(call require,UNIT_SPEF)
	@mkdir -p $(UNIT_REPORT_DIR)
	@rm -f $(UNIT_REPORT_DIR)/unit_report.txt $(UNIT_REPORT_DIR)/unit_paths.tsv
	@UNIT_LIBS="$(strip $(call check_libs,SS))" UNIT_LEFS="$(strip $(CHECK_LEFS))" \
	UNIT_DEF=$(UNIT_DEF) UNIT_SPEF=$(UNIT_SPEF) UNIT_SDC=constraints/trakai_rla.sdc \
	UNIT_OUT=$(UNIT_REPORT_DIR) UNIT_UNASSIGNED_LIMIT=$(UNIT_UNASSIGNED_LIMIT) \
	    $(LAYOUT_SCRIPT) scripts/unit_report.tcl > $(UNIT_REPORT_DIR)/unit_report.log 2>&1 \
	    || { grep '^FAIL' $(UNIT_REPORT_DIR)/unit_report.log || tail -20 $(UNIT_REPORT_DIR)/unit_report.log; exit 1; }
	@grep -E '^(units|PASS)' $(UNIT_REPORT_DIR)/unit_report.log
