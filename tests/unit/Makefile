ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR  ?= $(ROOT)/rtl
BUILD    ?= $(ROOT)/build/arith/unit
UNITS    := fma2 fadd fmul recip cvt20 f20_fms f20_mul
THREADS  ?= 3
RTL      := $(addprefix $(RTL_DIR)/tcu_,booth_mul.sv csa_tree.sv lzc.sv round_pack.sv fma2.sv fadd.sv fmul.sv \
              recip.sv cvt20.sv f20_fms.sv f20_mul.sv)
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wall -Wno-fatal --top-module arith_bench

.PHONY: all corrupt clean $(UNITS) $(addprefix corrupt-,$(UNITS))

all: $(UNITS)

# BENCHES
$(BUILD)/%/bench: arith_bench.sv $(RTL)
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) -GUNIT='"$*"' --Mdir $(BUILD)/$* -o bench \
	  $(abspath arith_bench.sv) $(RTL) > $(BUILD)/$*/build.log 2>&1 || (cat $(BUILD)/$*/build.log; false)

$(UNITS): %: $(BUILD)/%/bench
	cd $(ROOT) && $(BUILD)/$*/bench +vectors=$(ROOT)/tests/cases/arith_$*.hex

# CORRUPTED VECTORS
# Flips the lowest bit of the expected result of the fifth vector; the bench
# must then report exactly one failure and exit with an error.
corrupt: $(addprefix corrupt-,$(UNITS))

$(addprefix corrupt-,$(UNITS)): corrupt-%: $(BUILD)/%/bench
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  index = [n for n, line in enumerate(lines) if line and not line.startswith("#")][4]; \
	  fields = lines[index].split(); fields[-1] = fields[-1][:-1] + "%x" % (int(fields[-1][-1], 16) ^ 1); \
	  lines[index] = " ".join(fields); open(sys.argv[2], "w").write("\n".join(lines))' \
	  $(ROOT)/tests/cases/arith_$*.hex $(BUILD)/$*/corrupt.hex
	! $(BUILD)/$*/bench +vectors=$(BUILD)/$*/corrupt.hex > $(BUILD)/$*/corrupt.log 2>&1
	grep -q ", 1 failed" $(BUILD)/$*/corrupt.log
	@echo "$*: corrupted vector caught"

clean:
	rm -rf $(BUILD)
