# ==========================================================================
# handoff_timing.mk  stand-alone constraints and timing models
# ==========================================================================

# Inputs from the sign-off run. The corner lists (check_libs, CHECK_LEFS)
# come from scripts/checks.mk and the commands from tools/checks_tools.mk.
HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_TIMING_WORK ?= $(BUILD)/handoff_timing
HANDOFF_SIGNOFF     ?= $(SIGNOFF_DIR)
FINAL_NETLIST       ?= $(HANDOFF_SIGNOFF)/layout/final.v
FINAL_DEF           ?= $(HANDOFF_SIGNOFF)/layout/final.def
SPEF_SS             ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
SPEF_TT             ?= $(HANDOFF_SIGNOFF)/parasitics/TT.spef
SPEF_FF             ?= $(HANDOFF_SIGNOFF)/parasitics/FF.spef
HANDOFF_SOURCE_SDC  ?= constraints/trakai_rla.sdc

# Tolerances in ps, derived in the integration notes, sections 6.2 and 6.3
SDC_TOLERANCE         ?= 0.1
LIBERTY_TOLERANCE     ?= 10
LIBERTY_MIN_TOLERANCE ?= 10

HANDOFF_TIMING_SDCS   = $(foreach mode,func shift capture,$(HANDOFF_DIR)/trakai_rla_$(mode).sdc)
HANDOFF_TIMING_MODELS = $(foreach corner,SS TT FF,$(HANDOFF_DIR)/trakai_rla_$(corner)_func.lib) \
                        $(foreach corner,SS FF,$(HANDOFF_DIR)/trakai_rla_$(corner)_shift.lib)

.PHONY: handoff-timing check-handoff-sdc check-handoff-liberty

handoff-timing: $(HANDOFF_TIMING_SDCS) $(HANDOFF_TIMING_MODELS)

# Environment of a session on the final netlist at one corner: prefix, corner
define handoff_corner
$(1)_LEFS="$(strip $(CHECK_LEFS))" $(1)_LIBS="$(strip $(call check_libs,$(2)))" \
$(1)_NETLIST=$(FINAL_NETLIST) $(1)_SPEF=$(SPEF_$(2))
endef

# --------------------------------------------------------------------------
# Stand-alone constraints, one file per mode
# --------------------------------------------------------------------------

# Each corner's session resolves the port delays at its own clock arrival.
# The FF session then writes the mode's file from all three.
define handoff_sdc_measure_rule
$(HANDOFF_TIMING_WORK)/sdc/$(1)_$(2).tcl: $(HANDOFF_SOURCE_SDC) flow/handoff_sdc.tcl $(FINAL_NETLIST) $(SPEF_$(2))
	@mkdir -p $$(@D)
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(call handoff_corner,HANDOFF,$(2)) \
	HANDOFF_SDC=$(HANDOFF_SOURCE_SDC) HANDOFF_WORK=$$(@D) \
	    $$(TIMING_SCRIPT) flow/handoff_sdc.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	@grep -E '^$(2) ' $$(@D)/$(1)_$(2).log
endef

define handoff_sdc_rule
$(HANDOFF_DIR)/trakai_rla_$(1).sdc: $(HANDOFF_TIMING_WORK)/sdc/$(1)_SS.tcl $(HANDOFF_TIMING_WORK)/sdc/$(1)_TT.tcl \
        $(HANDOFF_SOURCE_SDC) flow/handoff_sdc.tcl $(FINAL_NETLIST) $(SPEF_FF)
	@mkdir -p $$(@D)
	@HANDOFF_MODE=$(1) HANDOFF_CORNER=FF $$(call handoff_corner,HANDOFF,FF) \
	HANDOFF_SDC=$(HANDOFF_SOURCE_SDC) HANDOFF_WORK=$(HANDOFF_TIMING_WORK)/sdc \
	HANDOFF_CORNERS="SS TT FF" HANDOFF_FILE=$$@ \
	    $$(TIMING_SCRIPT) flow/handoff_sdc.tcl > $(HANDOFF_TIMING_WORK)/sdc/$(1)_FF.log 2>&1 \
	    || { tail -20 $(HANDOFF_TIMING_WORK)/sdc/$(1)_FF.log; exit 1; }
	@grep -E '^(FF |wrote)' $(HANDOFF_TIMING_WORK)/sdc/$(1)_FF.log
endef

$(foreach mode,func shift capture, \
    $(foreach corner,SS TT,$(eval $(call handoff_sdc_measure_rule,$(mode),$(corner)))) \
    $(eval $(call handoff_sdc_rule,$(mode))))

# --------------------------------------------------------------------------
# Timing models, one session per corner
# --------------------------------------------------------------------------

define handoff_liberty_rule
$(HANDOFF_DIR)/trakai_rla_$(1)_$(2).lib: $(HANDOFF_DIR)/trakai_rla_$(2).sdc flow/handoff_liberty.tcl \
        $(FINAL_NETLIST) $(FINAL_DEF) $(SPEF_$(1))
	@mkdir -p $(HANDOFF_TIMING_WORK)/liberty
	@HANDOFF_MODE=$(2) HANDOFF_CORNER=$(1) $$(call handoff_corner,HANDOFF,$(1)) \
	HANDOFF_SDC=$(HANDOFF_DIR)/trakai_rla_$(2).sdc HANDOFF_DEF=$(FINAL_DEF) HANDOFF_FILE=$$@ \
	    $$(TIMING_SCRIPT) flow/handoff_liberty.tcl > $(HANDOFF_TIMING_WORK)/liberty/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_TIMING_WORK)/liberty/$(1)_$(2).log; exit 1; }
	@grep -E '^(FAIL|[0-9]+ setup|area|inputs|wrote)' $(HANDOFF_TIMING_WORK)/liberty/$(1)_$(2).log
endef
$(foreach corner,SS TT FF,$(eval $(call handoff_liberty_rule,$(corner),func)))
$(foreach corner,SS FF,$(eval $(call handoff_liberty_rule,$(corner),shift)))

# --------------------------------------------------------------------------
# Stand-alone constraints against the committed ones, SS and FF
# --------------------------------------------------------------------------

# The committed constraints' figures are kept, and the stand-alone file is
# timed again at every run.
CHECK_SDC_CASES = $(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(mode)_$(corner)))

check-handoff-sdc: $(addprefix check-handoff-sdc-,$(CHECK_SDC_CASES))

define check_sdc_rule
$(HANDOFF_TIMING_WORK)/check_sdc/$(1)_$(2).reference.tsv: $(HANDOFF_SOURCE_SDC) scripts/check_sdc.tcl \
        $(FINAL_NETLIST) $(SPEF_$(2))
	@mkdir -p $$(@D)
	@SDC_ROLE=reference SDC_MODE=$(1) SDC_CORNER=$(2) $$(call handoff_corner,SDC,$(2)) \
	SDC_FILE=$(HANDOFF_SOURCE_SDC) SDC_OUT=$$(@D) \
	    $$(TIMING_SCRIPT) scripts/check_sdc.tcl > $$(@D)/$(1)_$(2).reference.log 2>&1 \
	    || { tail -20 $$(@D)/$(1)_$(2).reference.log; exit 1; }

.PHONY: check-handoff-sdc-$(1)_$(2)
check-handoff-sdc-$(1)_$(2): $(HANDOFF_TIMING_WORK)/check_sdc/$(1)_$(2).reference.tsv \
        $(HANDOFF_DIR)/trakai_rla_$(1).sdc
	@SDC_ROLE=handoff SDC_MODE=$(1) SDC_CORNER=$(2) $$(call handoff_corner,SDC,$(2)) \
	SDC_FILE=$(HANDOFF_DIR)/trakai_rla_$(1).sdc SDC_OUT=$(HANDOFF_TIMING_WORK)/check_sdc \
	SDC_TOLERANCE=$(SDC_TOLERANCE) \
	    $$(TIMING_SCRIPT) scripts/check_sdc.tcl > $(HANDOFF_TIMING_WORK)/check_sdc/$(1)_$(2).log 2>&1; \
	    status=$$$$?; grep -E '^(worst|largest|PASS|FAIL)' $(HANDOFF_TIMING_WORK)/check_sdc/$(1)_$(2).log \
	    || tail -20 $(HANDOFF_TIMING_WORK)/check_sdc/$(1)_$(2).log; exit $$$$status
endef
$(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(eval $(call check_sdc_rule,$(mode),$(corner)))))

# --------------------------------------------------------------------------
# Timing models against flat timing of the final netlist
# --------------------------------------------------------------------------

CHECK_LIBERTY_CASES = SS_func TT_func FF_func SS_shift FF_shift

check-handoff-liberty: $(addprefix check-handoff-liberty-,$(CHECK_LIBERTY_CASES))

define check_liberty_rule
$(HANDOFF_TIMING_WORK)/check_liberty/$(2)_$(1).flat.tsv: $(HANDOFF_SOURCE_SDC) scripts/check_liberty.tcl \
        $(FINAL_NETLIST) $(SPEF_$(1))
	@mkdir -p $$(@D)
	@LIBERTY_ROLE=flat LIBERTY_MODE=$(2) LIBERTY_CORNER=$(1) $$(call handoff_corner,LIBERTY,$(1)) \
	LIBERTY_SDC=$(HANDOFF_SOURCE_SDC) LIBERTY_OUT=$$(@D) \
	    $$(TIMING_SCRIPT) scripts/check_liberty.tcl > $$(@D)/$(2)_$(1).flat.log 2>&1 \
	    || { tail -20 $$(@D)/$(2)_$(1).flat.log; exit 1; }

.PHONY: check-handoff-liberty-$(1)_$(2)
check-handoff-liberty-$(1)_$(2): $(HANDOFF_TIMING_WORK)/check_liberty/$(2)_$(1).flat.tsv \
        $(HANDOFF_DIR)/trakai_rla_$(1)_$(2).lib $(HANDOFF_DIR)/trakai_rla_$(2).sdc
	@LIBERTY_ROLE=model LIBERTY_MODE=$(2) LIBERTY_CORNER=$(1) \
	LIBERTY_LIBS="$$(strip $$(call check_libs,$(1)))" LIBERTY_NETLIST=$(FINAL_NETLIST) \
	LIBERTY_MODEL=$(HANDOFF_DIR)/trakai_rla_$(1)_$(2).lib LIBERTY_SDC=$(HANDOFF_DIR)/trakai_rla_$(2).sdc \
	LIBERTY_OUT=$(HANDOFF_TIMING_WORK)/check_liberty \
	LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) LIBERTY_MIN_TOLERANCE=$(LIBERTY_MIN_TOLERANCE) \
	    $$(MODEL_SCRIPT) scripts/check_liberty.tcl > $(HANDOFF_TIMING_WORK)/check_liberty/$(2)_$(1).log 2>&1; \
	    status=$$$$?; grep -E '^(input|output|largest|NOTE|PASS|FAIL)' $(HANDOFF_TIMING_WORK)/check_liberty/$(2)_$(1).log \
	    || tail -20 $(HANDOFF_TIMING_WORK)/check_liberty/$(2)_$(1).log; exit $$$$status
endef
$(foreach case,$(CHECK_LIBERTY_CASES),$(eval $(call check_liberty_rule,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))))
