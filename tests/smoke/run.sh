#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/top/smoke
mkdir -p "$out"

# Kit cell models, renamed to the LVT cells that the RTL instantiates
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/asap7sc7p5t_SEQ_LVT.v"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module tcu_top_smoke_tb -Mdir "$out/obj" -o smoke \
  tests/smoke/tcu_top_smoke_tb.sv rtl/*.sv macros/fakeram7_64x256.sv \
  "$out/asap7sc7p5t_SEQ_LVT.v" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/smoke" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
