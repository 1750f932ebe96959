SHELL := /bin/bash
.DELETE_ON_ERROR:

# Thread counts are pinned, since the placer, the router and the repairs give the same result
# again only at the same count. The tile's stages take THREADS, the top's TOP_THREADS.
THREADS ?= 8
SIGNOFF_JOBS ?= 10
RTL := $(sort $(wildcard rtl/*.sv))
COMMON := $(wildcard flow/common/*.tcl)

TILE_BUILD := build/tcu_tile
TILE_FUNC_SDC := constraints/tcu_tile.func.sdc
TILE_CONFIG := flow/tile/config.tcl
TOP_SYNTH_BUILD := build/tcu_top

OPENROAD = env THREADS=$(THREADS) OMP_NUM_THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS = env OMP_NUM_THREADS=$(THREADS) yosys -c

.PHONY: all synth-tile floorplan-tile pdn-tile scan-tile gpl-tile place-tile cts-tile groute-tile route-tile final-tile \
	views-tile signoff-tile stage-balance test-stage-balance synth-top \
	check-place-gate test-place-gate check-floorplan-tile test-floorplan-tile clean-tile FORCE

all: place-tile

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its inputs. The stamp is
# rewritten only when that hash changes, so a new date on an unchanged file
# redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage script with its log, and shows the log's end on failure.
# $(1) script, $(2) log name, $(3) extra environment
define run_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(OPENROAD) $(1) > $(TILE_BUILD)/logs/$(2).log 2>&1 || { tail -40 $(TILE_BUILD)/logs/$(2).log; exit 1; }
endef

# TILE SYNTHESIS
synth-tile: $(TILE_BUILD)/1_synth.v

$(TILE_BUILD)/stamps/1_synth: $(RTL) flow/synth.tcl flow/synth.abc flow/common/platform.tcl flow/common/open.tcl flow/common/synth_report.tcl $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/1_synth
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	env DESIGN=tcu_tile BUILD_DIR=$(TILE_BUILD) BLACKBOXES= RTL_FILES="$(RTL)" \
		$(YOSYS) flow/synth.tcl > $(TILE_BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	env DESIGN=tcu_tile BUILD_DIR=$(TILE_BUILD) NETLIST=$@ SDC_FILE=$(TILE_FUNC_SDC) \
		$(OPENROAD) flow/common/synth_report.tcl > $(TILE_BUILD)/logs/1_synth_report.log 2>&1 || { tail -40 $(TILE_BUILD)/logs/1_synth_report.log; exit 1; }
	@grep "^synth " $(TILE_BUILD)/logs/1_synth_report.log

# TILE FLOORPLAN, GRID AND SCAN
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
pdn-tile: $(TILE_BUILD)/2_pdn.odb
scan-tile: $(TILE_BUILD)/3_scan.odb

$(TILE_BUILD)/stamps/2_floorplan: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl $(TILE_CONFIG) $(COMMON) FORCE
	$(stamp)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/2_floorplan
	$(call run_stage,flow/tile/floorplan.tcl,2_floorplan)
	@cat $(TILE_BUILD)/reports/floorplan.txt

$(TILE_BUILD)/stamps/2_pdn: $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_CONFIG) $(COMMON) FORCE
	$(stamp)

$(TILE_BUILD)/2_pdn.odb: $(TILE_BUILD)/stamps/2_pdn
	$(call run_stage,flow/tile/pdn.tcl,2_pdn)

$(TILE_BUILD)/stamps/3_scan: $(TILE_BUILD)/2_pdn.odb flow/tile/scan.tcl flow/scan/scan.tcl $(TILE_CONFIG) $(COMMON) FORCE
	$(stamp)

$(TILE_BUILD)/3_scan.odb: $(TILE_BUILD)/stamps/3_scan
	$(call run_stage,flow/tile/scan.tcl,3_scan)

# TILE PLACEMENT
gpl-tile: $(TILE_BUILD)/4_1_gpl.odb
place-tile: $(TILE_BUILD)/4_place.odb

$(TILE_BUILD)/stamps/4_1_gpl: $(TILE_BUILD)/3_scan.odb flow/tile/gpl.tcl flow/scan/scan.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/4_1_gpl.odb: $(TILE_BUILD)/stamps/4_1_gpl
	$(call run_stage,flow/tile/gpl.tcl,4_1_gpl)
	@cat $(TILE_BUILD)/reports/scan_chains.txt

$(TILE_BUILD)/stamps/4_place: $(TILE_BUILD)/4_1_gpl.odb flow/tile/place.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/stamps/4_place
	$(call run_stage,flow/tile/place.tcl,4_place)
	@cat $(TILE_BUILD)/reports/4_place.txt

# TILE CLOCK TREE AND ROUTING
cts-tile: $(TILE_BUILD)/5_cts.odb
groute-tile: $(TILE_BUILD)/6_1_grt.odb
route-tile: $(TILE_BUILD)/6_2_route.odb
final-tile: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/stamps/5_cts: $(TILE_BUILD)/4_place.odb flow/tile/cts.tcl flow/tile/clock.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/stamps/5_cts
	$(call run_stage,flow/tile/cts.tcl,5_cts)
	@cat $(TILE_BUILD)/reports/5_cts.clock.txt $(TILE_BUILD)/reports/5_cts.txt

$(TILE_BUILD)/stamps/6_1_grt: $(TILE_BUILD)/5_cts.odb flow/tile/groute.tcl flow/tile/clock.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/6_1_grt.odb: $(TILE_BUILD)/stamps/6_1_grt
	$(call run_stage,flow/tile/groute.tcl,6_1_grt)
	@cat $(TILE_BUILD)/reports/6_1_grt.txt

$(TILE_BUILD)/stamps/6_2_route: $(TILE_BUILD)/6_1_grt.odb flow/tile/route.tcl flow/tile/clock.tcl flow/tile/extract.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/6_2_route.odb: $(TILE_BUILD)/stamps/6_2_route
	$(call run_stage,flow/tile/route.tcl,6_2_route)
	@cat $(TILE_BUILD)/reports/6_2_route.txt

# The final stage takes the ECO's database when there is one.
TILE_ROUTED := $(TILE_BUILD)/6_2_route.odb
ifneq ($(wildcard flow/tile/eco.tcl),)
TILE_ROUTED := $(TILE_BUILD)/6_3_eco.odb
endif

$(TILE_BUILD)/stamps/6_3_eco: $(TILE_BUILD)/6_2_route.odb flow/tile/eco.tcl flow/tile/clock.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/6_3_eco.odb: $(TILE_BUILD)/stamps/6_3_eco
	$(call run_stage,flow/tile/eco.tcl,6_3_eco)
	@cat $(TILE_BUILD)/reports/6_3_eco.txt

$(TILE_BUILD)/stamps/6_final: $(TILE_ROUTED) flow/tile/finish.tcl flow/tile/clock.tcl flow/tile/extract.tcl $(TILE_CONFIG) $(COMMON) $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef &: $(TILE_BUILD)/stamps/6_final
	$(call run_stage,flow/tile/finish.tcl,6_final)
	@cat $(TILE_BUILD)/reports/6_final.txt

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef: export ROUTED_ODB = $(TILE_ROUTED)
$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef: export SDC_FILE = $(TILE_FUNC_SDC)
$(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef: export BUILD_DIR = $(TILE_BUILD)

# The DEF's LEF paths are given absolute, so the stream keeps its vias
# wherever it is run from.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/tile/stream.py
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$< GDS=$(@:.gds=.partial.gds) DESIGN=tcu_tile \
		klayout -zz -r flow/tile/stream.py > $(TILE_BUILD)/logs/6_final_gds.log 2>&1 || { tail -40 $(TILE_BUILD)/logs/6_final_gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@
	@grep -E "^(stream|ERROR)" $(TILE_BUILD)/logs/6_final_gds.log

$(TILE_BUILD)/%.odb: export SDC_FILE = $(TILE_FUNC_SDC)
$(TILE_BUILD)/%.odb: export BUILD_DIR = $(TILE_BUILD)

# TILE VIEWS
# Every timing view is written in a session with its corner alone, from the
# functional constraints without the clock port's driving cell. A second session
# a corner measures how much the SDC's derate takes from each input's setup and
# hold slack, which write_timing_model leaves out, and scripts/view_derate.py
# adds it to the view's setup and hold arcs (scripts/view_derate.tcl). The raw
# view and the steps stay in views_raw/, apart from the views that sign-off
# compares with the committed ones.
TILE_VIEWS := $(TILE_BUILD)/tcu_tile.lef $(TILE_BUILD)/tcu_tile.v \
	$(TILE_BUILD)/tcu_tile_SS.lib $(TILE_BUILD)/tcu_tile_TT.lib $(TILE_BUILD)/tcu_tile_FF.lib
views-tile: $(TILE_VIEWS)

$(TILE_BUILD)/stamps/views: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef flow/tile/abstract.tcl \
	flow/tile/timing_model.tcl scripts/view_derate.tcl scripts/view_derate.py $(TILE_CONFIG) \
	flow/common/platform.tcl $(TILE_FUNC_SDC) FORCE
	$(stamp)

$(TILE_BUILD)/tcu_tile.views.sdc: $(TILE_BUILD)/stamps/views
	grep -v '^set_driving_cell .*\[get_ports clk\]$$' $(TILE_FUNC_SDC) > $@.partial
	@test $$(( $$(wc -l < $(TILE_FUNC_SDC)) - $$(wc -l < $@.partial) )) -eq 1 || \
		{ echo "FAIL: $(TILE_FUNC_SDC) must set exactly one driving cell on clk"; rm $@.partial; exit 1; }
	mv $@.partial $@

# The measuring copy: budgets from the clock port in place of a register's clock pin.
$(TILE_BUILD)/tcu_tile.measure.sdc: $(TILE_BUILD)/tcu_tile.views.sdc
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $< > $@.partial
	@test $$(diff $< $@.partial | grep -c '^>') -eq 1 || \
		{ echo "FAIL: $< must take its budgets from one at_mean_arrival"; rm $@.partial; exit 1; }
	mv $@.partial $@

$(TILE_BUILD)/tcu_tile.lef $(TILE_BUILD)/tcu_tile.v &: $(TILE_BUILD)/stamps/views
	$(call run_stage,flow/tile/abstract.tcl,views_abstract)

$(TILE_BUILD)/tcu_tile_%.lib: $(TILE_BUILD)/tcu_tile.views.sdc $(TILE_BUILD)/tcu_tile.measure.sdc
	env VIEW_STEP=model CORNER=$* VIEWS_SDC=$< BUILD_DIR=$(TILE_BUILD) $(OPENROAD) flow/tile/timing_model.tcl \
		> $(TILE_BUILD)/logs/views_$*.log 2>&1 || { tail -40 $(TILE_BUILD)/logs/views_$*.log; exit 1; }
	env VIEW_STEP=measure CORNER=$* MEASURE_SDC=$(TILE_BUILD)/tcu_tile.measure.sdc BUILD_DIR=$(TILE_BUILD) \
		$(OPENROAD) flow/tile/timing_model.tcl \
		> $(TILE_BUILD)/logs/views_$*_derate.log 2>&1 || { tail -40 $(TILE_BUILD)/logs/views_$*_derate.log; exit 1; }
	@grep "^view " $(TILE_BUILD)/logs/views_$*_derate.log
	python3 scripts/view_derate.py patch $(TILE_BUILD)/views_raw/tcu_tile_$*.lib $(TILE_BUILD)/views_raw/tcu_tile_$*.derate.csv $@.partial
	python3 scripts/view_derate.py check $(TILE_BUILD)/views_raw/tcu_tile_$*.lib $(TILE_BUILD)/views_raw/tcu_tile_$*.derate.csv $@.partial
	mv $@.partial $@

$(TILE_BUILD)/tcu_tile.lef $(TILE_BUILD)/tcu_tile.v: export BUILD_DIR = $(TILE_BUILD)

# The patch on a small view written for the test: the patched view passes the check, the raw one
# and a table of steps without one of the view's inputs fail it.
.PHONY: test-view-derate
VIEW_DERATE_CASE := tests/cases/view_derate
test-view-derate:
	@mkdir -p build/test_view_derate
	python3 scripts/view_derate.py patch $(VIEW_DERATE_CASE)/raw.lib $(VIEW_DERATE_CASE)/steps.csv build/test_view_derate/case.lib
	python3 scripts/view_derate.py check $(VIEW_DERATE_CASE)/raw.lib $(VIEW_DERATE_CASE)/steps.csv build/test_view_derate/case.lib
	@if python3 scripts/view_derate.py check $(VIEW_DERATE_CASE)/raw.lib $(VIEW_DERATE_CASE)/steps.csv $(VIEW_DERATE_CASE)/raw.lib; then \
	  echo "FAIL: the check passed a view without the derate"; exit 1; fi
	@if python3 scripts/view_derate.py patch $(VIEW_DERATE_CASE)/raw.lib $(VIEW_DERATE_CASE)/steps_missing.csv build/test_view_derate/bad.lib; then \
	  echo "FAIL: the patch passed a table of steps without d[0]"; exit 1; fi
	@echo "test-view-derate: PASS (the raw view and the short table were refused)"

# TILE SIGN-OFF
signoff-tile: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
	signoff run signoff/tcu_tile.toml --out build/signoff/tcu_tile

# STAGE BALANCE
# Reads the final stage's own extraction, so a stale sign-off folder is never taken.
STAGE_BALANCE = python3 scripts/stage_balance.py --threads $(THREADS)

stage-balance: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef
	$(STAGE_BALANCE) --odb $< --spef $(TILE_BUILD)/6_final.spef --sdc $(TILE_FUNC_SDC) --out $(TILE_BUILD)/stage_balance

# Each bad input must make the check fail.
STAGE_BALANCE_CASES := "--endpoints tests/cases/stage_balance.cut.txt" \
	"--endpoints tests/cases/stage_balance.good.txt --period 300" \
	"--endpoints tests/cases/stage_balance.missing.txt"

test-stage-balance:
	@mkdir -p $(TILE_BUILD)/logs
	@$(STAGE_BALANCE) --endpoints tests/cases/stage_balance.good.txt --out $(TILE_BUILD)/stage_balance_case > /dev/null || \
		{ echo "stage balance failed on tests/cases/stage_balance.good.txt"; exit 1; }
	@for case in $(STAGE_BALANCE_CASES); do \
	  if $(STAGE_BALANCE) $$case --out $(TILE_BUILD)/stage_balance_case > $(TILE_BUILD)/logs/stage_balance_case.log 2>&1; then \
	    echo "stage balance passed on $$case"; exit 1; \
	  fi; \
	  echo "stage balance fails on $$case: $$(grep -m1 '^FAIL' $(TILE_BUILD)/logs/stage_balance_case.log)"; \
	done

# TILE CHECKS
# Run by CI after global placement.
check-place-gate: $(TILE_BUILD)/4_1_gpl.odb
	env DESIGN=tcu_tile ODB=$< SDC_FILE=$(TILE_FUNC_SDC) CONFIG=$(TILE_CONFIG) \
		$(OPENROAD) scripts/check_place_gate.tcl

# Each bad input in tests/cases must make the gate fail.
GATE_CASES := SDC_FILE=tests/cases/tcu_tile.unmatched.sdc \
	SDC_FILE=tests/cases/tcu_tile.unconstrained.sdc \
	GATE_EDIT=tests/cases/gate_open_supply.tcl

test-place-gate: $(TILE_BUILD)/4_1_gpl.odb
	@for case in $(GATE_CASES); do \
	  if env SDC_FILE=$(TILE_FUNC_SDC) $$case DESIGN=tcu_tile ODB=$< CONFIG=$(TILE_CONFIG) \
	    $(OPENROAD) scripts/check_place_gate.tcl > $(TILE_BUILD)/logs/gate_case.log 2>&1; then \
	    echo "place gate passed on $$case"; exit 1; \
	  fi; \
	  echo "place gate fails on $$case: $$(grep -m1 '^FAIL' $(TILE_BUILD)/logs/gate_case.log)"; \
	done

check-floorplan-tile: $(TILE_BUILD)/4_1_gpl.odb
	env THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -exit -python \
		scripts/check_floorplan.py --level tile --odb $< --config $(TILE_CONFIG) \
		--start-odb $(TILE_BUILD)/3_scan.odb

test-floorplan-tile: $(TILE_BUILD)/4_1_gpl.odb
	@if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --level tile --odb $< \
	    --start-odb $(TILE_BUILD)/3_scan.odb --config tests/cases/tile_bad_config.tcl > $(TILE_BUILD)/logs/floorplan_case.log 2>&1; then \
	  echo "floorplan check passed on tests/cases/tile_bad_config.tcl"; exit 1; \
	fi
	@grep '^FAIL' $(TILE_BUILD)/logs/floorplan_case.log

clean-tile:
	rm -rf $(TILE_BUILD)

# TOP SYNTHESIS
# The tile and the SRAMs stay black boxes. The top's own stages come from flow/top.mk.
synth-top: $(TOP_SYNTH_BUILD)/1_synth.v

$(TOP_SYNTH_BUILD)/stamps/1_synth: $(RTL) flow/synth.tcl flow/synth.abc flow/common/platform.tcl FORCE
	$(stamp)

$(TOP_SYNTH_BUILD)/1_synth.v: $(TOP_SYNTH_BUILD)/stamps/1_synth
	@mkdir -p $(TOP_SYNTH_BUILD)/logs $(TOP_SYNTH_BUILD)/reports
	env DESIGN=tcu_top BUILD_DIR=$(TOP_SYNTH_BUILD) BLACKBOXES=tcu_tile KEPT_MODULES=tcu_record_or RTL_FILES="$(RTL)" \
		$(YOSYS) flow/synth.tcl > $(TOP_SYNTH_BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(TOP_SYNTH_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(TOP_SYNTH_BUILD)/reports/synth_stat.txt | head -2

include flow/top.mk
include flow/ci.mk
include flow/checks.mk
include flow/four_state.mk
include flow/scan_shift.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk
