# FLAT TIMING
# The top's final netlist with the tile's own netlist under its 16 instances,
# one session for each corner and mode. The inputs are read as they stand and
# are never made from here. {corner} in a SPEF or Liberty path is replaced by
# SS, TT or FF. The tile's LEF and Liberty serve only the session that sets
# the port budgets at the top.
FLAT_OUT ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/tcu_top/6_final.v
FLAT_TOP_SPEF ?= build/tcu_top/6_final.spef
FLAT_TILE_NETLIST ?= build/tcu_tile/tcu_tile.v
FLAT_TILE_SPEF ?= build/tcu_tile/6_final.spef
FLAT_TILE_LIB ?= build/tcu_tile/tcu_tile_{corner}.lib
FLAT_TILE_LEF ?= build/tcu_tile/tcu_tile.lef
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
	--tile-views '$(FLAT_TILE_LIB)' --tile-lef $(FLAT_TILE_LEF) --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) \
	$(if $(FLAT_ESTIMATE_ODB),--estimate-top $(FLAT_ESTIMATE_ODB) --tile-lib $(FLAT_ESTIMATE_TILE_LIB) --scratch $(FLAT_SCRATCH))

.PHONY: flat-timing test-flat-timing test-flat-budgets clock-slew-tile clock-slew-top test-clock-slew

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

# The budgets case has two port registers late on a delay chain and two small
# tiles early on the root. Read in the flat session, its SDC counts the budgets
# from a tile's register, and the top session counts them from a port
# register. A budget that counts from a tile's clock pin or from the ideal
# edge must fail the load.
BUDGET_CASE := tests/cases/flat_budgets
BUDGET_OUT := $(FLAT_OUT)/test_budgets
BUDGET_TIMING = python3 scripts/flat_timing.py --threads 1 --tiles 2 --corners FF --modes func --allow-negative \
	--top-netlist $(BUDGET_CASE)/tcu_top.v --top-spef $(BUDGET_CASE)/tcu_top.spef --tile-netlist $(BUDGET_CASE)/tcu_tile.v \
	--tile-spef tests/cases/tcu_tile.unannotated.spef --tile-views '$(BUDGET_CASE)/tcu_tile_{corner}.lib' \
	--tile-lef $(BUDGET_CASE)/tcu_tile.lef --unannotated-limit 100

test-flat-budgets:
	@mkdir -p $(BUDGET_OUT)
	@CASE=$(BUDGET_CASE) SDC=$(BUDGET_CASE)/tcu_top.func.sdc sta -no_init -no_splash -exit $(BUDGET_CASE)/ports.tcl \
	  > $(BUDGET_OUT)/direct.log 2>&1 || { echo "direct session failed"; tail -5 $(BUDGET_OUT)/direct.log; exit 1; }
	@grep -q '^ports: budgets of clk count from g_tile_0/stage_0/CLK$$' $(BUDGET_OUT)/direct.log || \
	  { echo "the direct session did not count from a tile's register"; grep '^ports' $(BUDGET_OUT)/direct.log; exit 1; }
	@$(BUDGET_TIMING) --sdc '$(BUDGET_CASE)/tcu_top.{mode}.sdc' --out $(BUDGET_OUT)/top > $(BUDGET_OUT)/top.log 2>&1 || \
	  { echo "flat timing failed on the budgets case"; tail -8 $(BUDGET_OUT)/top.log; exit 1; }
	@grep -q '^port budgets of clk count from beat_q/CLK$$' $(BUDGET_OUT)/top/func_FF.rpt || \
	  { echo "flat timing did not count from the port register"; grep '^port budgets' $(BUDGET_OUT)/top/func_FF.rpt; exit 1; }
	@CASE=$(BUDGET_CASE) SDC=$(BUDGET_OUT)/top/func_FF.budgets.sdc sta -no_init -no_splash -exit $(BUDGET_CASE)/ports.tcl \
	  > $(BUDGET_OUT)/top_ports.log 2>&1 || { echo "port slacks failed"; tail -5 $(BUDGET_OUT)/top_ports.log; exit 1; }
	@echo "SDC read in the flat session: $$(grep '^ports: budgets' $(BUDGET_OUT)/direct.log | cut -c8-), $$(grep '^ports: tex' $(BUDGET_OUT)/direct.log | cut -c8-)"
	@echo "budgets set at the top:       $$(grep '^port budgets' $(BUDGET_OUT)/top/func_FF.rpt), $$(grep '^ports: tex' $(BUDGET_OUT)/top_ports.log | cut -c8-)"
	@for case in "tile_pin:which is not a register clock pin of the top" "ideal_edge:port delay without a reference pin"; do \
	  sdc=$${case%%:*}; \
	  if $(BUDGET_TIMING) --sdc "$(BUDGET_CASE)/$$sdc.{mode}.sdc" --out $(BUDGET_OUT)/$$sdc > $(BUDGET_OUT)/case.log 2>&1; then \
	    echo "flat timing passed with budgets from $$sdc"; exit 1; \
	  fi; \
	  if ! grep -qF "$${case#*:}" $(BUDGET_OUT)/case.log; then \
	    echo "flat timing failed with budgets from $$sdc for another reason"; tail -5 $(BUDGET_OUT)/case.log; exit 1; \
	  fi; \
	  echo "flat timing fails with budgets from $$sdc: $$(grep -m1 -o 'Error: .*' $(BUDGET_OUT)/case.log | cut -c1-120)"; \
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
