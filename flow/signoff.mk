# FULL SIGN-OFF
# Rebuilds both levels to GDS and views, runs the sign-off command on each and then the project's
# own checks. Every step runs even when an earlier one fails, so one call lists all open items.
# It runs outside CI.
SIGNOFF_OUT := build/signoff
# Both levels are built first, so that the top's long stages start as soon as the tile's views
# are written; the sign-off runs and the checks follow. RECORD=1 adds --record to the runs.
SIGNOFF_BUILD := final-tile views-tile final-top views-top
SIGNOFF_STEPS_TILE := signoff-run-tile check-floorplan-tile stage-balance clock-slew-tile \
	scan-shift-tile four-state-tile check-fanout-routed check-vt-tile
SIGNOFF_STEPS_TOP := signoff-run-top check-floorplan-top check-latency flat-timing clock-slew-top \
	scan-shift-top four-state-top check-vt-top
SIGNOFF_TESTS := test-view-derate test-stage-balance test-latency test-vt test-fanout test-clock-slew test-flat-timing test-flat-budgets monitor test-monitor \
	test-floorplan-tile test-floorplan-top \
	test-scan-shift test-four-state

.PHONY: signoff signoff-run-tile signoff-run-top check-fanout-routed check-vt-tile check-vt-top

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for step in $(SIGNOFF_BUILD) $(SIGNOFF_STEPS_TILE) $(SIGNOFF_STEPS_TOP) $(SIGNOFF_TESTS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/make_$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step (see $(SIGNOFF_OUT)/make_$$step.log)"; tail -5 $(SIGNOFF_OUT)/make_$$step.log; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The top's run reads the tile's, so the tile's is written where the top looks for it.
SIGNOFF_ARGS := -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)

signoff-run-tile:
	signoff run signoff/tcu_tile.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tcu_tile

signoff-run-top:
	signoff run signoff/tcu_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tcu_top

check-fanout-routed:
	$(OPENROAD_PYTHON) scripts/check_fanout.py --odb $(TILE_BUILD)/6_final.odb

check-vt-tile:
	$(OPENROAD_PYTHON) scripts/check_vt.py --odb $(TILE_BUILD)/6_final.odb

check-vt-top:
	$(OPENROAD_PYTHON) scripts/check_vt.py --odb $(TOP_BUILD)/6_final.odb
