# TOP LEVEL: floorplan and placement of tcu_top

TOP_BUILD ?= build/tcu_top
TILE_STUB ?= build/tile_stub
TILES ?= 16
TOP_THREADS ?= 4
TOP_VTS ?= LVT SLVT
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SDC ?= constraints/tcu_top.func.sdc

# Until the tile is hardened, its stand-in abstract serves.
TILE_LEF ?= $(TILE_STUB)/tcu_tile.lef
TILE_LIB_SS ?= $(TILE_STUB)/tcu_tile_ss.lib
TILE_LIB_FF ?= $(TILE_STUB)/tcu_tile_ff.lib

TOP_SCRIPTS := $(wildcard flow/top/*.tcl flow/top/*.py)
TOP_ENV = FLOW_DIR=flow TOP_BUILD=$(TOP_BUILD) TILES=$(TILES) THREADS=$(TOP_THREADS) \
	TOP_VTS="$(TOP_VTS)" TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
	OMP_NUM_THREADS=$(TOP_THREADS)
TOP_OPENROAD = env $(TOP_ENV) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_IMAGE = env $(TOP_ENV) klayout -zz -r flow/top/image.py

.PHONY: tile-stub floorplan-top gpl-top place-top groute-top bumps-top clean-top

tile-stub: $(TILE_STUB)/tcu_tile.lef

$(TILE_STUB)/tcu_tile.lef $(TILE_STUB)/tcu_tile_ss.lib $(TILE_STUB)/tcu_tile_ff.lib &: scripts/make_tile_stub.tcl
	tclsh scripts/make_tile_stub.tcl $(TILE_STUB)

floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF) $(TOP_SDC) $(TOP_SCRIPTS)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/2_floorplan.log; exit 1; }
	STEP=2_floorplan $(TOP_IMAGE) > $(TOP_BUILD)/logs/2_floorplan_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/2_floorplan_image.log; exit 1; }

gpl-top: $(TOP_BUILD)/3_gpl.odb

$(TOP_BUILD)/3_gpl.odb: $(TOP_BUILD)/2_floorplan.odb
	STOP_AFTER=gpl $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/3_gpl.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_gpl.log; exit 1; }
	STEP=3_gpl $(TOP_IMAGE) > $(TOP_BUILD)/logs/3_gpl_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_gpl_image.log; exit 1; }

place-top: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	STEP=3_place $(TOP_IMAGE) > $(TOP_BUILD)/logs/3_place_image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/3_place_image.log; exit 1; }

clean-top:
	rm -rf $(TOP_BUILD)/2_* $(TOP_BUILD)/3_* $(TOP_BUILD)/4_* $(TOP_BUILD)/power_sources.toml $(TOP_BUILD)/logs $(TOP_BUILD)/reports

groute-top: $(TOP_BUILD)/4_groute.odb

$(TOP_BUILD)/4_groute.odb: $(TOP_BUILD)/3_place.odb
	$(TOP_OPENROAD) flow/top/groute.tcl > $(TOP_BUILD)/logs/4_groute.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/4_groute.log; exit 1; }

bumps-top: $(TOP_BUILD)/power_sources.toml

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/2_floorplan.odb flow/top/bumps.tcl
	STEP=2_floorplan $(TOP_OPENROAD) flow/top/bumps.tcl > $(TOP_BUILD)/logs/bumps.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/bumps.log; exit 1; }
