# SCAN SHIFT SIMULATION
SCAN_TILE_NETLIST ?= build/tcu_tile/tcu_tile.v
SCAN_TOP_NETLIST ?= build/tcu_top/6_final.v
SCAN_SHIFT_OUT ?= build/scan_shift
SCAN_SIMULATOR ?= icarus
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --simulator $(SCAN_SIMULATOR) --jobs 4

.PHONY: scan-shift-tile scan-shift-top test-scan-shift

scan-shift-tile:
	$(SCAN_SHIFT) --chains 8 --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_SHIFT_OUT)/tcu_tile

# The top is simulated flat, with the tile netlist under all sixteen instances.
scan-shift-top:
	$(SCAN_SHIFT) --chains 136 --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_SHIFT_OUT)/tcu_top

# Each edit must show up in the report as its own failure. The clock gate edit
# leaves the trace intact, so only the simulation can catch it. The small case
# passes only through its AND gate on scan_en, and fails once that gate is blocked.
SCAN_TEST_REPORT := $(SCAN_SHIFT_OUT)/test/chains.txt

test-scan-shift:
	@rm -f $(SCAN_TEST_REPORT)
	@if $(SCAN_SHIFT) --chains 8 --netlist $(SCAN_TILE_NETLIST) --edits tests/cases/scan_shift_tile.edits \
	    --out $(SCAN_SHIFT_OUT)/test > /dev/null; then \
	  echo "scan shift passed on tests/cases/scan_shift_tile.edits"; exit 1; \
	fi
	@grep -Eq '^ +2 .* FAIL +trace: net .* reaches no scan input' $(SCAN_TEST_REPORT) \
	  && grep -Eq '^ +5 .* FAIL +trace: ends at scan_out\[6\]' $(SCAN_TEST_REPORT) \
	  && grep -Eq '^ +6 .* FAIL +trace: ends at scan_out\[5\]' $(SCAN_TEST_REPORT) \
	  && grep -Eq '^ +[013-7] .* FAIL +sim: ' $(SCAN_TEST_REPORT) \
	  || { cat $(SCAN_TEST_REPORT); echo "scan shift failed, but not on every edit"; exit 1; }
	@echo "scan shift fails on tests/cases/scan_shift_tile.edits"
	@$(SCAN_SHIFT) --chains 2 --netlist tests/cases/scan_held_gate.v --out $(SCAN_SHIFT_OUT)/test_gate > /dev/null \
	  || { cat $(SCAN_SHIFT_OUT)/test_gate/chains.txt; echo "scan shift failed on tests/cases/scan_held_gate.v"; exit 1; }
	@if $(SCAN_SHIFT) --chains 2 --netlist tests/cases/scan_held_gate.v --edits tests/cases/scan_held_gate.edits \
	    --out $(SCAN_SHIFT_OUT)/test_gate_edit > /dev/null; then \
	  echo "scan shift passed on tests/cases/scan_held_gate.edits"; exit 1; \
	fi
	@grep -Eq '^ +0 .* FAIL +trace: net q1 reaches no scan input' $(SCAN_SHIFT_OUT)/test_gate_edit/chains.txt \
	  || { cat $(SCAN_SHIFT_OUT)/test_gate_edit/chains.txt; echo "scan shift failed, but not on the blocked gate"; exit 1; }
	@echo "scan shift passes tests/cases/scan_held_gate.v through its held gate and fails on tests/cases/scan_held_gate.edits"
