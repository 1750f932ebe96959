# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each has a test-
# target that runs it on a bad input and must see it fail.
LATENCY_BENCH ?= build/signoff/tcu_top/bench
VT_TILE_ODB ?= $(TILE_BUILD)/4_place.odb
VT_TOP_ODB ?= $(TOP_SYNTH_BUILD)/3_place.odb
OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python

.PHONY: check-latency test-latency check-vt test-vt

check-latency:
	python3 scripts/check_latency.py $(LATENCY_BENCH)

test-latency:
	@if python3 scripts/check_latency.py tests/cases/latency_bad > /dev/null; then \
	  echo "latency check passed on tests/cases/latency_bad"; exit 1; \
	fi
	@echo "latency check fails on tests/cases/latency_bad"

check-vt:
	$(OPENROAD_PYTHON) scripts/check_vt.py --odb $(VT_TILE_ODB)
	$(OPENROAD_PYTHON) scripts/check_vt.py --odb $(VT_TOP_ODB)

# The placed tile holds some SLVT, so a limit of zero must fail.
test-vt:
	@if $(OPENROAD_PYTHON) scripts/check_vt.py --odb $(VT_TILE_ODB) --limit 0 > /dev/null 2>&1; then \
	  echo "vt check passed with a limit of 0"; exit 1; \
	fi
	@echo "vt check fails with a limit of 0"

# Tile register outputs, after placement and after the tree.
FANOUT_ODB ?= $(TILE_BUILD)/4_place.odb
.PHONY: check-fanout test-fanout

check-fanout:
	$(OPENROAD_PYTHON) scripts/check_fanout.py --odb $(FANOUT_ODB)

test-fanout:
	@if $(OPENROAD_PYTHON) scripts/check_fanout.py --odb $(FANOUT_ODB) --limit 2 > /dev/null 2>&1; then \
	  echo "fanout check passed with a limit of 2"; exit 1; \
	fi
	@echo "fanout check fails with a limit of 2"

# MONITOR
# The tile monitor judges what no port shows: clock-gate enables against the tile schedule and
# mat_we during reset. Bound into every tile, both benches must pass on the RTL, and each mutant
# case in tests/cases must make them fail.
.PHONY: monitor test-monitor
monitor:
	$(MAKE) -C tests/monitor -j 3 check BUILD=$(CURDIR)/build/monitor

test-monitor:
	$(MAKE) -C tests/monitor -j 3 test BUILD=$(CURDIR)/build/monitor

# TOP FLOORPLAN
# Outline, channels, keep-out, pin sides, bank orientation and scan targets on the placed top.
.PHONY: check-floorplan-top test-floorplan-top
check-floorplan-top: $(TOP_BUILD)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level top --odb $< \
		--start-odb $(TOP_BUILD)/2_floorplan.odb --config flow/top/config.tcl

test-floorplan-top: $(TOP_BUILD)/3_place.odb
	@mkdir -p $(TOP_BUILD)/logs
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --level top --odb $< --start-odb $(TOP_BUILD)/2_floorplan.odb \
	    --config tests/cases/top_bad_config.tcl > $(TOP_BUILD)/logs/floorplan_case.log 2>&1; then \
	  echo "top floorplan check passed on tests/cases/top_bad_config.tcl"; exit 1; \
	fi
	@grep '^FAIL' $(TOP_BUILD)/logs/floorplan_case.log
	@$(OPENROAD_PYTHON) tests/cases/top_wide_channel.py $< $(TOP_BUILD)/floorplan_case.odb > /dev/null
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --level top --odb $(TOP_BUILD)/floorplan_case.odb \
	    --start-odb $(TOP_BUILD)/2_floorplan.odb --config flow/top/config.tcl > $(TOP_BUILD)/logs/floorplan_case.log 2>&1; then \
	  echo "top floorplan check passed with a tile moved 1 um west"; exit 1; \
	fi
	@grep '^FAIL' $(TOP_BUILD)/logs/floorplan_case.log
	@rm $(TOP_BUILD)/floorplan_case.odb
