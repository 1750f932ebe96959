# LANDING CHECK
# The README's test command. It runs in this order so that the cheap checks
# fail first: the model and the unit vectors, the sign-off of the function,
# the tile through global placement with its gate and floorplan check, and
# the early sign-off of both levels.
CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-tile ci-early-tile ci-early-top

ci: ci-model ci-function ci-tile ci-early-tile ci-early-top

ci-model:
	python3 model/tcu_arith.py --self-test
	python3 model/gen_arith.py --check
	python3 model/gen_cases.py --check
	$(MAKE) -C tests/unit all

ci-function:
	signoff run signoff/tcu_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_function

ci-tile: check-place-gate test-place-gate check-floorplan-tile test-floorplan-tile

ci-early-tile: $(TILE_BUILD)/4_1_gpl.odb
	signoff run signoff/tcu_tile.toml --early $< --out $(CI_OUT)/ci_early_tile

ci-early-top: $(TOP_SYNTH_BUILD)/1_synth.v
	signoff run signoff/tcu_top.toml --early $< --out $(CI_OUT)/ci_early_top
