# FLAT TIMING
# The top's final netlist with the tile's own netlist under its 16 instances,
# one session for each corner and mode. The inputs are read as they stand and
# are never made from here. {corner} in a SPEF path is replaced by SS, TT or FF.
FLAT_OUT ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/tcu_top/6_final.v
FLAT_TOP_SPEF ?= build/tcu_top/6_final.spef
FLAT_TILE_NETLIST ?= build/tcu_tile/tcu_tile.v
FLAT_TILE_SPEF ?= build/tcu_tile/6_final.spef
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift
FLAT_FAIL_ON_NEGATIVE ?= 1
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_THREADS ?= 4

# Development only: with a placed top database, the top's netlist and its
# wires are taken from it by placement estimate, and every report says so.
FLAT_ESTIMATE_ODB ?=
FLAT_ESTIMATE_TILE_LIB ?= build/tcu_tile/tcu_tile_SS.lib
FLAT_SCRATCH ?= build/flat_timing_dev

FLAT_TIMING = python3 scripts/flat_timing.py --threads $(FLAT_THREADS) \
	--top-netlist $(FLAT_TOP_NETLIST) --top-spef '$(FLAT_TOP_SPEF)' --tile-netlist $(FLAT_TILE_NETLIST) \
	--unannotated-limit $(FLAT_UNANNOTATED_LIMIT) \
	$(if $(FLAT_ESTIMATE_ODB),--estimate-top $(FLAT_ESTIMATE_ODB) --tile-lib $(FLAT_ESTIMATE_TILE_LIB) --scratch $(FLAT_SCRATCH))

.PHONY: flat-timing test-flat-timing clock-slew-tile clock-slew-top test-clock-slew

flat-timing:
	$(FLAT_TIMING) --tile-spef '$(FLAT_TILE_SPEF)' --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) --out $(FLAT_OUT) \
		$(if $(filter 1,$(FLAT_FAIL_ON_NEGATIVE)),,--allow-negative)

# A tile SPEF that is not there and one without nets must each fail the load.
# Slack is left out, so only the load can fail.
FLAT_TEST_OUT := $(FLAT_OUT)/test
FLAT_CASES := $(FLAT_TEST_OUT)/absent.spef tests/cases/tcu_tile.unannotated.spef

test-flat-timing:
	@mkdir -p $(FLAT_TEST_OUT)
	@for spef in $(FLAT_CASES); do \
	  if $(FLAT_TIMING) --tile-spef $$spef --corners FF --modes func --allow-negative --out $(FLAT_TEST_OUT) \
	      > $(FLAT_TEST_OUT)/case.log 2>&1; then \
	    echo "flat timing passed with tile SPEF $$spef"; exit 1; \
	  fi; \
	  if ! grep -qE '^FAIL func_FF: (missing TILE_SPEF|[0-9]+ unannotated)' $(FLAT_TEST_OUT)/case.log; then \
	    echo "flat timing failed with tile SPEF $$spef for another reason"; tail -5 $(FLAT_TEST_OUT)/case.log; exit 1; \
	  fi; \
	  echo "flat timing fails with tile SPEF $$spef: $$(grep -m1 '^FAIL' $(FLAT_TEST_OUT)/case.log | cut -c1-120)"; \
	done

# CLOCK SLEW
# The limit is the SDC's own set_max_transition -clock_path. {mode} in an SDC
# path is replaced by the mode.
SLEW_OUT ?= build/clock_slew
SLEW_CORNERS ?= SS TT FF
SLEW_MODES ?= func shift
SLEW_THREADS ?= 4
SLEW_TILE_ODB ?= build/tcu_tile/6_final.odb
SLEW_TILE_SPEF ?= build/tcu_tile/6_final.spef
SLEW_TILE_SDC ?= constraints/tcu_tile.{mode}.sdc
SLEW_TOP_ODB ?= build/tcu_top/6_final.odb
SLEW_TOP_SPEF ?= $(FLAT_TOP_SPEF)
SLEW_TOP_SDC ?= constraints/tcu_top.{mode}.sdc
SLEW_TILE_LIB ?= build/tcu_tile/tcu_tile_{corner}.lib

CLOCK_SLEW = python3 scripts/clock_slew.py --threads $(SLEW_THREADS) --out $(SLEW_OUT)

clock-slew-tile:
	$(CLOCK_SLEW) --level tile --odb $(SLEW_TILE_ODB) --spef '$(SLEW_TILE_SPEF)' --sdc '$(SLEW_TILE_SDC)' \
		--corners $(SLEW_CORNERS) --modes $(SLEW_MODES)

clock-slew-top:
	$(CLOCK_SLEW) --level top --odb $(SLEW_TOP_ODB) --spef '$(SLEW_TOP_SPEF)' --sdc '$(SLEW_TOP_SDC)' \
		--tile-lib '$(SLEW_TILE_LIB)' --corners $(SLEW_CORNERS) --modes $(SLEW_MODES)

# The tile's tree must fail a 5 ps limit, and constraints without a clock-path
# limit must fail as well.
SLEW_TEST_OUT := $(SLEW_OUT)/test
SLEW_CASES := "--sdc constraints/tcu_tile.func.sdc --extra-sdc tests/cases/clock_slew_tight.sdc" \
	"--sdc tests/cases/tcu_tile.no_clock_slew_limit.sdc"

test-clock-slew:
	@mkdir -p $(SLEW_TEST_OUT)
	@for case in $(SLEW_CASES); do \
	  if python3 scripts/clock_slew.py --threads $(SLEW_THREADS) --out $(SLEW_TEST_OUT) --level tile \
	      --odb $(SLEW_TILE_ODB) --spef '$(SLEW_TILE_SPEF)' $$case --corners SS --modes func > $(SLEW_TEST_OUT)/case.log 2>&1; then \
	    echo "clock slew passed on $$case"; exit 1; \
	  fi; \
	  if ! grep -qE '^FAIL tile_func_SS: (.*over|.*-clock_path limit)' $(SLEW_TEST_OUT)/case.log; then \
	    echo "clock slew failed on $$case for another reason"; tail -5 $(SLEW_TEST_OUT)/case.log; exit 1; \
	  fi; \
	  echo "clock slew fails on $$case: $$(grep -m1 '^FAIL' $(SLEW_TEST_OUT)/case.log | cut -c1-120)"; \
	done
