ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/monitor
RUN     := $(ROOT)/tests/monitor/run.sh
CASES   := $(patsubst $(ROOT)/tests/cases/%.sed,%,$(wildcard $(ROOT)/tests/cases/mutant_*.sed))

.PHONY: check top tile test $(CASES) clean

check: tile top

# CLEAN RTL
# Every run of both benches must pass with the monitor bound into every tile.
top:
	$(RUN) top $(ROOT)/rtl $(BUILD)/top

tile:
	$(RUN) tile $(ROOT)/rtl $(BUILD)/tile

# MUTANTS
# Each case is a sed script for one RTL file, named mutant_LEVEL_NUMBER.FILE.sed. It is applied
# to a copy of the RTL, and the bench of LEVEL with the monitor must then fail.
test: $(CASES)

$(CASES):
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)/$@/rtl
	@cp $(ROOT)/rtl/*.sv $(BUILD)/$@/rtl/
	@sed -f $(ROOT)/tests/cases/$@.sed $(ROOT)/rtl/$(word 2,$(subst ., ,$@)).sv > $(BUILD)/$@/rtl/$(word 2,$(subst ., ,$@)).sv
	@! cmp -s $(ROOT)/rtl/$(word 2,$(subst ., ,$@)).sv $(BUILD)/$@/rtl/$(word 2,$(subst ., ,$@)).sv || \
	  { echo "$@: the edit changes nothing"; exit 1; }
	@if $(RUN) $(word 2,$(subst _, ,$@)) $(BUILD)/$@/rtl $(BUILD)/$@ > $(BUILD)/$@/result.txt; then \
	  cat $(BUILD)/$@/result.txt; echo "$@: every run passed with the mutant"; exit 1; \
	fi
	@grep -q '^FAIL' $(BUILD)/$@/result.txt || { cat $(BUILD)/$@/result.txt; exit 1; }
	@echo "$@: caught in $$(grep -c '^FAIL' $(BUILD)/$@/result.txt) of $$(grep -c '^PASS\|^FAIL' $(BUILD)/$@/result.txt) runs"
	@grep -m2 '^  ' $(BUILD)/$@/result.txt

clean:
	rm -rf $(BUILD)
