# LANDING CHECK
# The README's test command. The model and the unit vectors run first, so that
# the cheap checks fail first. The sign-off of the function then runs beside
# the builds: the tile through global placement with its gate, floorplan check
# and early sign-off, and the top's synthesis with its early sign-off.
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-build ci-tile ci-early-tile ci-early-top

# The function's run is mostly mutant simulation and outlasts all the builds
# together, so the builds run beside it, one at a time. Output is held per
# target, so that the two logs do not interleave.
ci: ci-model
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-build

ci-model:
	python3 model/tcu_arith.py --self-test
	python3 model/gen_arith.py --check
	python3 model/gen_cases.py --check
	$(MAKE) -C tests/unit all
	$(MAKE) --no-print-directory test-view-derate

ci-function:
	signoff run signoff/tcu_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci_function

ci-build: ci-tile ci-early-tile ci-early-top

ci-tile: check-place-gate test-place-gate check-floorplan-tile test-floorplan-tile

ci-early-tile: $(TILE_BUILD)/4_1_gpl.odb
	signoff run signoff/tcu_tile.toml --early $< --out $(CI_OUT)/ci_early_tile

ci-early-top: $(TOP_SYNTH_BUILD)/1_synth.v
	signoff run signoff/tcu_top.toml --early $< --out $(CI_OUT)/ci_early_top
