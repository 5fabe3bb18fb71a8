# ==========================================================================
# drc_draws.mk  DRC draws over the whole die
# ==========================================================================

# Each sign-off DRC run checks a random draw of the die's 10 um windows.
# These draws of the final layout, one folder a seed, together reach every
# window that the draw takes from, and scripts/drc_windows.py maps what they
# covered. Run with make -j, outside CI.
DRC_SEEDS      ?= $(shell seq 1 40)
DRC_DRAWS_DIR   = $(BUILD)/signoff/drc_draws
DRC_DRAW_DONE   = $(addprefix $(DRC_DRAWS_DIR)/logs/seed,$(addsuffix .pass,$(DRC_SEEDS)))
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: drc-draws
drc-draws: $(DRC_DRAW_DONE)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "FAIL  PYTHON_EXE (Python with klayout) is not set"; exit 1; }
	@for seed in $(DRC_SEEDS); do \
	    printf 'seed %-3s %s\n' $$seed "$$(grep -E '^PASS +drc' $(DRC_DRAWS_DIR)/logs/seed$$seed.log)"; \
	done
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --missing \
	    $(foreach seed,$(DRC_SEEDS),$(DRC_DRAWS_DIR)/seed$(seed)/drc) | tee $(DRC_DRAWS_DIR)/windows.txt

# Logs and pass marks in a folder of their own
$(DRC_DRAWS_DIR)/logs/seed%.pass: $(FINAL_DIR)/trakai_rla.gds
	@mkdir -p $(DRC_DRAWS_DIR)/logs
	@rm -rf $(DRC_DRAWS_DIR)/seed$* $@
	@signoff run signoff/trakai_rla.toml --only drc --seed $* --out $(DRC_DRAWS_DIR)/seed$* \
	    > $(DRC_DRAWS_DIR)/logs/seed$*.log 2>&1 || { tail -5 $(DRC_DRAWS_DIR)/logs/seed$*.log; exit 1; }
	@grep -qE '^PASS +drc' $(DRC_DRAWS_DIR)/logs/seed$*.log || { tail -5 $(DRC_DRAWS_DIR)/logs/seed$*.log; exit 1; }
	@touch $@
