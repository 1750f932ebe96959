# FOUR-STATE RESET CHECK
# Icarus on the gate-level netlists, with every flop starting at x. The
# netlists are read as they stand and never built from here.
FOUR_STATE_TILE_NETLIST ?= build/tcu_tile/tcu_tile.v
FOUR_STATE_TOP_NETLIST ?= build/tcu_top/6_final.v
FOUR_STATE_SRAM ?= macros/fakeram7_64x256.sv
FOUR_STATE_OUT ?= build/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_CYCLES ?= 400
FOUR_STATE = bash tb/four_state/run.sh --seed $(FOUR_STATE_SEED) --cycles $(FOUR_STATE_CYCLES)

.PHONY: four-state-tile four-state-top test-four-state

four-state-tile:
	$(FOUR_STATE) --level tile --tile $(FOUR_STATE_TILE_NETLIST) --out $(FOUR_STATE_OUT)/tile --timeout 600

four-state-top:
	$(FOUR_STATE) --level top --tile $(FOUR_STATE_TILE_NETLIST) --top $(FOUR_STATE_TOP_NETLIST) \
		--sram $(FOUR_STATE_SRAM) --out $(FOUR_STATE_OUT)/top --timeout 3600

# The tile with its reset tied off must fail on res_valid, and not for any
# other reason.
test-four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	@$(FOUR_STATE) --level tile --tile $(FOUR_STATE_TILE_NETLIST) --edit tests/cases/four_state_tile_no_reset.sed \
		--out $(FOUR_STATE_OUT)/tile_no_reset --timeout 600 > $(FOUR_STATE_OUT)/tile_no_reset.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL res_valid is x" $(FOUR_STATE_OUT)/tile_no_reset/sim.log; then \
	  cat $(FOUR_STATE_OUT)/tile_no_reset.log; echo "four-state check did not fail on tests/cases/four_state_tile_no_reset.sed"; exit 1; \
	fi
	@echo "four-state check fails on tests/cases/four_state_tile_no_reset.sed: $$(grep -m1 '^FAIL' $(FOUR_STATE_OUT)/tile_no_reset/sim.log)"
