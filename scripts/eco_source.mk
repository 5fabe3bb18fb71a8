# ==========================================================================
# eco_source.mk  revision 2 sources as a patch on a copy
# ==========================================================================

# The frozen design's sources stay as they are. eco-source copies them
# into ECO_SOURCE and applies the revision 2 patch there. The sign-off
# configuration signoff/trakai_rla_eco.toml reads ECO_DESIGN, the copy's
# design.json with its paths taken from the project root.
ECO_PATCH  = eco/revision2.patch
ECO_ROOT   = $(BUILD)/eco2
ECO_SOURCE = $(ECO_ROOT)/src
ECO_DESIGN = $(ECO_ROOT)/design.json
ECO_COPIED = design.json rtl tb model tests

.PHONY: eco-source eco-bench eco-unit

# Any hunk that does not apply exactly fails, and no patched source is
# left behind. The benches' outputs in the copy's build/ stay.
eco-source:
	rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(ECO_DESIGN)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@echo "patch -p1 -d $(ECO_SOURCE) -i $(ECO_PATCH)"
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SOURCE) -i $(abspath $(ECO_PATCH)) > $(ECO_ROOT)/patch.log 2>&1 \
	    || { cat $(ECO_ROOT)/patch.log; echo "FAIL  $(ECO_PATCH) does not apply"; \
	         rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)); exit 1; }
	python3 scripts/eco_design.py $(ECO_SOURCE) $(ECO_DESIGN)
	@echo "$(ECO_PATCH): $$(grep -c '^patching file' $(ECO_ROOT)/patch.log) files patched in $(ECO_SOURCE)"

# The patched top-level testbench and unit benches, run in the copy
eco-bench: eco-source
	cd $(ECO_SOURCE) && SIM_BENCH="$(SIM_BENCH)" tb/run.sh $(BENCH_RUNS)

eco-unit: eco-source
	@status=0; for bench in $(UNIT_BENCHES); do \
	    echo "== $$bench"; \
	    (cd $(ECO_SOURCE) && SIM_BENCH="$(SIM_BENCH)" tests/unit/$$bench/run.sh) \
	        || { echo "FAIL  $$bench"; status=1; }; \
	done; exit $$status
