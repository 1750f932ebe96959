# TOP LEVEL

TOP_BUILD ?= build/tcu_top
TILE_STUB ?= build/tile_stub
TILES ?= 16
TOP_THREADS ?= 12
TOP_VTS ?= LVT SLVT
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SDC ?= constraints/tcu_top.func.sdc
TOP_FENCES ?= 1
# Channels stay under the 12 um limit after the tile pitch is rounded up to its grid: with the
# tile of 98.388 x 83.700 um, 11.8 um came out at 12.204 um between the columns.
TOP_CHANNEL ?= 11.7
# With the column fences and the tile's pins over 97 um the placer diverged at its default phi
# (GPL-0307).
TOP_GPL_ARGS ?= -max_phi_coef 1.03

# The hardened tile's views once they are written, its stand-in until then.
ifeq ($(words $(wildcard build/tcu_tile/tcu_tile.lef build/tcu_tile/tcu_tile_SS.lib build/tcu_tile/tcu_tile_FF.lib)),3)
TILE_LEF ?= build/tcu_tile/tcu_tile.lef
TILE_LIB_SS ?= build/tcu_tile/tcu_tile_SS.lib
TILE_LIB_FF ?= build/tcu_tile/tcu_tile_FF.lib
else
TILE_LEF ?= $(TILE_STUB)/tcu_tile.lef
TILE_LIB_SS ?= $(TILE_STUB)/tcu_tile_ss.lib
TILE_LIB_FF ?= $(TILE_STUB)/tcu_tile_ff.lib
endif
TILE_GDS ?= build/tcu_tile/6_final.gds

TOP_COMMON := flow/top/read.tcl flow/common/platform.tcl flow/common/rc.tcl
TOP_ENV = FLOW_DIR=flow TOP_BUILD=$(TOP_BUILD) TILES=$(TILES) THREADS=$(TOP_THREADS) TOP_FENCES=$(TOP_FENCES) TOP_CHANNEL=$(TOP_CHANNEL) \
	TOP_GPL_ARGS="$(TOP_GPL_ARGS)" \
	TOP_VTS="$(TOP_VTS)" TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	OMP_NUM_THREADS=$(TOP_THREADS)
TOP_OPENROAD = env $(TOP_ENV) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_IMAGE = env $(TOP_ENV) klayout -zz -r flow/top/image.py

# Runs a stage script with its log, shows the log's end on failure and the stage's summary lines otherwise.
# $(1) script, $(2) log name, $(3) extra environment
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	env $(3) $(TOP_OPENROAD) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1; }
	@grep -E "^[a-z][a-z ]+: " $(TOP_BUILD)/logs/$(2).log || true
endef

# Detailed route of an ECO stage, one attempt a process (flow/top/eco_drt.tcl): the script exits
# with code 3 when it hands the next attempt a database, and with anything else but 0 on failure.
# $(1) stage name, $(2) tag of its log lines
define top_eco_route
	@for attempt in 1 2 3 4 5 6 7 8 9 10 11 12 13; do \
	  env STEP_OUT=$(1) ECO_TAG=$(2) $(TOP_OPENROAD) flow/top/eco_drt.tcl > $(TOP_BUILD)/logs/$(1)_route_$$attempt.log 2>&1; rc=$$?; \
	  grep -E "^$(2): " $(TOP_BUILD)/logs/$(1)_route_$$attempt.log || true; \
	  if [ $$rc -eq 0 ]; then exit 0; fi; \
	  if [ $$rc -ne 3 ]; then tail -30 $(TOP_BUILD)/logs/$(1)_route_$$attempt.log; exit 1; fi; \
	done; echo "$(2): detailed route did not settle"; exit 1
endef

.PHONY: tile-stub tile-early-abstract test-guides-top congestion-top floorplan-top gpl-top place-top cts-top groute-top route-top eco-top final-top bumps-top clean-top

tile-stub: $(TILE_STUB)/tcu_tile.lef

# Before the tile's views are written, its abstract can be taken from its routed database, whose
# pins are final. Run with TILE_LEF=$(TILE_EARLY_LEF) and the stand-in's timing.
TILE_EARLY_DB ?= build/tcu_tile/6_1_grt.odb
TILE_EARLY_LEF ?= $(TOP_BUILD)/tile_early/tcu_tile.lef
tile-early-abstract:
	env TILE_DB=$(TILE_EARLY_DB) TILE_EARLY_LEF=$(TILE_EARLY_LEF) $(TOP_OPENROAD) flow/top/tile_abstract.tcl \
		> $(TOP_BUILD)/logs/tile_abstract.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/tile_abstract.log; exit 1; }
	@grep "^tile abstract" $(TOP_BUILD)/logs/tile_abstract.log

$(TILE_STUB)/tcu_tile.lef $(TILE_STUB)/tcu_tile_ss.lib $(TILE_STUB)/tcu_tile_ff.lib &: scripts/make_tile_stub.tcl
	tclsh scripts/make_tile_stub.tcl $(TILE_STUB)

# FLOORPLAN AND PLACEMENT
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

# The tile's views and layout belong to the tile's own targets, which must never run from here.
# They are read as they stand, and a stamp of their contents stands in for them as a prerequisite.
$(TOP_BUILD)/stamps/tile_views: FORCE
	@mkdir -p $(@D)
	@cat $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/stamps/tile_gds: FORCE
	@mkdir -p $(@D)
	@sha1sum < $(TILE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_BUILD)/stamps/tile_views $(TOP_SDC) $(TOP_COMMON) \
		flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/scan/scan.tcl
	$(call top_stage,flow/top/floorplan.tcl,2_floorplan)
	STEP=2_floorplan $(TOP_IMAGE) > $(TOP_BUILD)/logs/2_floorplan_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/2_floorplan_image.log; exit 1; }

gpl-top: $(TOP_BUILD)/3_gpl.odb

$(TOP_BUILD)/3_gpl.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/top/fences.tcl
	$(call top_stage,flow/top/place.tcl,3_gpl,STOP_AFTER=gpl)
	STEP=3_gpl $(TOP_IMAGE) > $(TOP_BUILD)/logs/3_gpl_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_gpl_image.log; exit 1; }

place-top: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/top/fences.tcl
	$(call top_stage,flow/top/place.tcl,3_place)
	STEP=3_place $(TOP_IMAGE) > $(TOP_BUILD)/logs/3_place_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_place_image.log; exit 1; }

# CLOCK TREE AND ROUTING
cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/top/cts.tcl flow/top/clock.tcl
	$(call top_stage,flow/top/cts.tcl,4_cts)

groute-top: $(TOP_BUILD)/5_1_groute.odb

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/4_cts.odb flow/top/groute.tcl flow/top/check_guides.tcl
	$(call top_stage,flow/top/groute.tcl,5_1_groute)

# Congested gcells of the global route over the floorplan, horizontal red and vertical blue
congestion-top: $(TOP_BUILD)/5_1_groute.odb flow/top/congestion_image.py
	env $(TOP_ENV) REPORT=$(TOP_BUILD)/reports/5_1_groute_congestion.rpt IMAGE=$(TOP_BUILD)/5_1_groute_congestion.png \
		klayout -zz -r flow/top/congestion_image.py

route-top: $(TOP_BUILD)/5_2_route.odb

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_groute.odb flow/top/route.tcl
	$(call top_stage,flow/top/route.tcl,5_2_route)
	STEP=5_2_route $(TOP_IMAGE) > $(TOP_BUILD)/logs/5_2_route_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/5_2_route_image.log; exit 1; }

# The last violations are repaired on the routed database and its extraction, and only the
# nets that the repair touched are routed again.
# What the reroute loses on the long nets is then taken up by threshold voltage, without a wire.
eco-top: $(TOP_BUILD)/5_3_eco.odb

$(TOP_BUILD)/5_3_1_repair.odb: $(TOP_BUILD)/5_2_route.odb flow/top/eco.tcl flow/top/eco_route.tcl flow/top/eco_drt.tcl flow/top/clock.tcl
	$(call top_stage,flow/top/eco.tcl,5_3_1_repair,STEP_OUT=5_3_1_repair)
	$(call top_eco_route,5_3_1_repair,eco)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_1_repair.odb flow/top/eco_vt.tcl
	$(call top_stage,flow/top/eco_vt.tcl,5_3_eco)

# The last slew and hold misses on the extraction: buffers and delay cells, routed incrementally.
$(TOP_BUILD)/5_4_fix.odb: $(TOP_BUILD)/5_3_eco.odb flow/top/eco_fix.tcl flow/top/eco_route.tcl flow/top/eco_drt.tcl
	$(call top_stage,flow/top/eco_fix.tcl,5_4_fix)
	$(call top_eco_route,5_4_fix,fix)

# The hold cells cost setup on a few paths; the threshold-voltage stage takes that up again.
$(TOP_BUILD)/5_4_vt.odb: $(TOP_BUILD)/5_4_fix.odb flow/top/eco_vt.tcl
	$(call top_stage,flow/top/eco_vt.tcl,5_4_vt,STEP_IN=5_4_fix STEP_OUT=5_4_vt)

# Drivers of the slew and capacitance misses that the last route leaves take their SLVT twins.
$(TOP_BUILD)/5_4_drv.odb: $(TOP_BUILD)/5_4_vt.odb flow/top/eco_drv.tcl
	$(call top_stage,flow/top/eco_drv.tcl,5_4_drv)

# The last hold misses: a delay cell right before each register input under the margin whose setup
# allows it, routed incrementally.
$(TOP_BUILD)/5_5_hold.odb: $(TOP_BUILD)/5_4_drv.odb flow/top/eco_hold.tcl flow/top/eco_route.tcl flow/top/eco_drt.tcl
	$(call top_stage,flow/top/eco_hold.tcl,5_5_hold)
	$(call top_eco_route,5_5_hold,hold)

final-top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/5_5_hold.odb flow/top/final.tcl
	$(call top_stage,flow/top/final.tcl,6_final)

# The tile's own layout is merged in under its cell name.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def flow/top/stream.py $(TOP_BUILD)/stamps/tile_gds
	env $(TOP_ENV) TILE_GDS=$(TILE_GDS) DEF=$< GDS=$(@:.gds=.partial.gds) klayout -zz -r flow/top/stream.py \
		> $(TOP_BUILD)/logs/6_final_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/6_final_gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@
	@grep -E "^(stream|ERROR)" $(TOP_BUILD)/logs/6_final_gds.log

# VIEWS
# Every timing view is written in a session with its corner alone, from the functional
# constraints without the clock ports' driving cell.
.PHONY: views-top
TOP_VIEWS := $(TOP_BUILD)/tcu_top.lef $(TOP_BUILD)/tcu_top_SS.lib $(TOP_BUILD)/tcu_top_TT.lib $(TOP_BUILD)/tcu_top_FF.lib
views-top: $(TOP_VIEWS)

$(TOP_BUILD)/tcu_top.views.sdc: $(TOP_SDC) $(TOP_BUILD)/6_final.odb
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $(TOP_SDC) > $@.partial
	@test $$(diff $(TOP_SDC) $@.partial | grep -c '^>') -eq 1 || \
		{ echo "FAIL: $(TOP_SDC) must set exactly one driving cell on [all_inputs]"; rm $@.partial; exit 1; }
	mv $@.partial $@

$(TOP_BUILD)/tcu_top.lef: $(TOP_BUILD)/6_final.odb flow/top/views.tcl
	$(call top_stage,flow/top/views.tcl,views_abstract)

# The measuring copy: budgets from the clock ports in place of a register's clock pin. A second
# session a corner measures what the SDC's derate takes from each input's setup and hold slack,
# which write_timing_model leaves out, and scripts/view_derate.py adds it to the view's setup
# and hold arcs (scripts/view_derate.tcl). The raw view and the steps stay in views_raw/, apart
# from the views that sign-off compares with the committed ones.
$(TOP_BUILD)/tcu_top.measure.sdc: $(TOP_BUILD)/tcu_top.views.sdc
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' $< > $@.partial
	@test $$(diff $< $@.partial | grep -c '^>') -eq 2 || \
		{ echo "FAIL: $< must take its budgets from two at_mean_arrival"; rm $@.partial; exit 1; }
	mv $@.partial $@

$(TOP_BUILD)/tcu_top_%.lib: $(TOP_BUILD)/tcu_top.views.sdc $(TOP_BUILD)/tcu_top.measure.sdc $(TOP_BUILD)/6_final.odb \
		flow/top/timing_model.tcl scripts/view_derate.tcl scripts/view_derate.py
	$(call top_stage,flow/top/timing_model.tcl,views_$*,VIEW_STEP=model CORNER=$* VIEWS_SDC=$< TILE_LIB=build/tcu_tile/tcu_tile_$*.lib)
	$(call top_stage,flow/top/timing_model.tcl,views_$*_derate,VIEW_STEP=measure CORNER=$* \
		MEASURE_SDC=$(TOP_BUILD)/tcu_top.measure.sdc TILE_LIB=build/tcu_tile/tcu_tile_$*.lib)
	@grep "^view " $(TOP_BUILD)/logs/views_$*_derate.log
	python3 scripts/view_derate.py patch $(TOP_BUILD)/views_raw/tcu_top_$*.lib $(TOP_BUILD)/views_raw/tcu_top_$*.derate.csv $@.partial
	python3 scripts/view_derate.py check $(TOP_BUILD)/views_raw/tcu_top_$*.lib $(TOP_BUILD)/views_raw/tcu_top_$*.derate.csv $@.partial
	mv $@.partial $@

# SUPPLY
bumps-top: $(TOP_BUILD)/power_sources.toml

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/2_floorplan.odb flow/top/bumps.tcl
	$(call top_stage,flow/top/bumps.tcl,bumps,STEP=2_floorplan)

clean-top:
	rm -rf $(TOP_BUILD)/2_* $(TOP_BUILD)/3_* $(TOP_BUILD)/4_* $(TOP_BUILD)/5_* $(TOP_BUILD)/6_* \
		$(TOP_BUILD)/power_sources.toml $(TOP_BUILD)/logs $(TOP_BUILD)/reports

# CHECKS
# The guide check must fail on a guide above M7.
test-guides-top:
	@if env GUIDES=tests/cases/top_guides_m8.guide tclsh flow/top/check_guides.tcl > $(TOP_BUILD)/logs/guides_case.log 2>&1; then \
	  echo "guide check passed on tests/cases/top_guides_m8.guide"; exit 1; \
	fi
	@echo "guide check fails on tests/cases/top_guides_m8.guide: $$(head -1 $(TOP_BUILD)/logs/guides_case.log)"
