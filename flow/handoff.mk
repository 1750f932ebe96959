# HAND-OFF
# The build folders belong to the build, so nothing here runs a stage or writes a view there. Every
# input is taken as it stands, and a missing one fails the target.
HANDOFF_TILE ?= build/tcu_tile
HANDOFF_TOP ?= build/tcu_top
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_TILE_COMMIT ?=
HANDOFF_TOP_COMMIT ?=
HANDOFF_TILE_VIEWS_COMMIT ?= $(HANDOFF_TILE_COMMIT)
HANDOFF_TOP_VIEWS_COMMIT ?= $(HANDOFF_TOP_COMMIT)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_STAGE = $(HANDOFF_DIR).partial
HANDOFF_LOGS = $(HANDOFF_DIR).logs
HANDOFF_CORNERS := SS TT FF

HANDOFF_INPUTS = \
	$(addprefix $(HANDOFF_TILE)/,6_final.odb 6_final.def 6_final.gds 6_final.spef tcu_tile.lef tcu_tile.v \
		tcu_tile_SS.lib tcu_tile_TT.lib tcu_tile_FF.lib) \
	$(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v tcu_top.lef \
		tcu_top_SS.lib tcu_top_TT.lib tcu_top_FF.lib) \
	$(wildcard constraints/tcu_tile.*.sdc constraints/tcu_top.*.sdc) \
	$(HANDOFF_SIGNOFF)/tcu_tile/report.json $(HANDOFF_SIGNOFF)/tcu_top/report.json

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: handoff views-commit test-handoff

handoff:
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	for name in HANDOFF_TILE_RUN=$(HANDOFF_TILE_RUN) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) \
	    HANDOFF_TILE_COMMIT=$(HANDOFF_TILE_COMMIT) HANDOFF_TOP_COMMIT=$(HANDOFF_TOP_COMMIT); do \
	  test -n "$${name#*=}" || missing="$$missing $${name%%=*}"; \
	done; \
	test $$(ls constraints/tcu_tile.*.sdc constraints/tcu_top.*.sdc | wc -l) -eq 4 || missing="$$missing constraints"; \
	if [ -n "$$missing" ]; then echo "FAIL hand-off inputs missing:$$missing"; exit 1; fi
	rm -rf $(HANDOFF_STAGE) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_STAGE)/,gds lef lib verilog spef constraints)

# layout and abstracts
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_STAGE)/gds/tcu_top.gds
	cp $(HANDOFF_TILE)/6_final.gds $(HANDOFF_STAGE)/gds/tcu_tile.gds
	cp $(HANDOFF_TOP)/tcu_top.lef $(HANDOFF_TILE)/tcu_tile.lef $(HANDOFF_STAGE)/lef/
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF_STAGE)/lef/tcu_tile.lef --def $(HANDOFF_TILE)/6_final.def \
		> $(HANDOFF_LOGS)/lef_tile.log || { cat $(HANDOFF_LOGS)/lef_tile.log; exit 1; }
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF_STAGE)/lef/tcu_top.lef --def $(HANDOFF_TOP)/6_final.def \
		> $(HANDOFF_LOGS)/lef_top.log || { cat $(HANDOFF_LOGS)/lef_top.log; exit 1; }

# timing views, each written in a session of its own by the views targets
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/tcu_tile_$(corner).lib $(HANDOFF_TOP)/tcu_top_$(corner).lib) \
		$(HANDOFF_STAGE)/lib/

# netlists
	cp $(HANDOFF_TILE)/tcu_tile.v $(HANDOFF_STAGE)/verilog/tcu_tile.v
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_STAGE)/verilog/tcu_top.v
	env ODB=$(HANDOFF_TILE)/6_final.odb NETLIST=$(HANDOFF_STAGE)/verilog/tcu_tile.pg.v \
		$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist_tile.log 2>&1 || \
		{ tail -20 $(HANDOFF_LOGS)/netlist_tile.log; exit 1; }
	env ODB=$(HANDOFF_TOP)/6_final.odb NETLIST=$(HANDOFF_STAGE)/verilog/tcu_top.pg.v \
		$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist_top.log 2>&1 || \
		{ tail -20 $(HANDOFF_LOGS)/netlist_top.log; exit 1; }

# parasitics
# The kit has one rule set, so every corner takes the final stage's extraction. OpenROAD leaves
# the slash in flat names such as g_tile[1].u_record/net32705 unescaped, which another reader
# takes for hierarchy, so the divider becomes | (no name holds one).
	for level in tile top; do \
	  source=$$( [ $$level = tile ] && echo $(HANDOFF_TILE) || echo $(HANDOFF_TOP) )/6_final.spef; \
	  target=$(HANDOFF_STAGE)/spef/tcu_$$level; \
	  if grep -q '|' $$source; then echo "FAIL $$source holds a |"; exit 1; fi; \
	  sed '0,/^\*DIVIDER \//s//*DIVIDER |/' $$source > $${target}_SS.spef || exit 1; \
	  cp $${target}_SS.spef $${target}_TT.spef && cp $${target}_SS.spef $${target}_FF.spef || exit 1; \
	done

# constraints
	cp constraints/tcu_tile.func.sdc constraints/tcu_tile.shift.sdc \
		constraints/tcu_top.func.sdc constraints/tcu_top.shift.sdc $(HANDOFF_STAGE)/constraints/

	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_STAGE) --tile $(HANDOFF_TILE) --top $(HANDOFF_TOP) \
		--signoff $(HANDOFF_SIGNOFF) --handoff-commit "$$(git describe --always --dirty --abbrev=7)" \
		--tile-run "$(HANDOFF_TILE_RUN)" --tile-commit "$(HANDOFF_TILE_COMMIT)" \
		--tile-views-commit "$(HANDOFF_TILE_VIEWS_COMMIT)" \
		--top-run "$(HANDOFF_TOP_RUN)" --top-commit "$(HANDOFF_TOP_COMMIT)" \
		--top-views-commit "$(HANDOFF_TOP_VIEWS_COMMIT)" > $(HANDOFF_LOGS)/manifest.log 2>&1 || \
		{ cat $(HANDOFF_LOGS)/manifest.log; exit 1; }
	@cat $(HANDOFF_LOGS)/manifest.log
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@head -12 $(HANDOFF_DIR)/MANIFEST.txt

# COMMITTED VIEWS
# The abstracts and timing views of both levels, copied into views/ for the repository. Sign-off
# then holds them equal to the rebuilt ones.
VIEWS_COMMIT_DIR ?= views
VIEWS_COMMIT_FILES = $(HANDOFF_TILE)/tcu_tile.lef $(HANDOFF_TOP)/tcu_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/tcu_tile_$(corner).lib $(HANDOFF_TOP)/tcu_top_$(corner).lib)

views-commit:
	@missing=""; for file in $(VIEWS_COMMIT_FILES); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL views missing:$$missing"; exit 1; fi
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(VIEWS_COMMIT_FILES) $(VIEWS_COMMIT_DIR)/
	@ls -l $(VIEWS_COMMIT_DIR)

# CHECKS
# The LEF check must fail on a pin off its edge or layer, a supply pin without a strap and a
# keep-out left open on M7, the hand-off on a missing input and the manifest on a wrong view.
HANDOFF_TEST_DIR ?= build/handoff_case

test-handoff:
	@if python3 scripts/check_handoff_lef.py --lef tests/cases/handoff_bad.lef --def tests/cases/handoff_bad.def \
	    > $(HANDOFF_TEST_DIR).lef.log 2>&1; then \
	  echo "LEF check passed on tests/cases/handoff_bad.lef"; exit 1; \
	fi
	@echo "LEF check fails on tests/cases/handoff_bad.lef:"; grep '^FAIL' $(HANDOFF_TEST_DIR).lef.log
	@if $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_TEST_DIR) HANDOFF_TILE=tests/cases/handoff_partial \
	    HANDOFF_TOP=tests/cases/handoff_partial \
	    HANDOFF_TILE_RUN=case HANDOFF_TOP_RUN=case HANDOFF_TILE_COMMIT=case HANDOFF_TOP_COMMIT=case \
	    > $(HANDOFF_TEST_DIR).make.log 2>&1; then \
	  echo "hand-off passed on tests/cases/handoff_partial"; exit 1; \
	fi
	@echo "hand-off fails on tests/cases/handoff_partial: $$(grep -m1 '^FAIL' $(HANDOFF_TEST_DIR).make.log)"
	@if $(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir tests/cases/handoff_folder --tile tests/cases/handoff_partial \
	    --top tests/cases/handoff_partial --signoff tests/cases/handoff_partial --handoff-commit case \
	    --tile-run case --tile-commit case --tile-views-commit case --top-run case --top-commit case --top-views-commit case \
	    > $(HANDOFF_TEST_DIR).manifest.log 2>&1; then \
	  echo "manifest passed on tests/cases/handoff_folder"; exit 1; \
	fi
	@echo "manifest fails on tests/cases/handoff_folder:"; grep '^FAIL' $(HANDOFF_TEST_DIR).manifest.log | grep -v 'missing or empty'
