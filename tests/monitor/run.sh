#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
level=$1
rtl=$2
out=$3
threads=${THREADS:-1}
mkdir -p "$out"

# KIT CELLS
# The RTL instantiates the LVT clock gate; the kit ships its model under the RVT name.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/cells.v"

# SOURCES AND RUNS
case "$level" in
  top)
    top=tcu_tb
    driver_rules=1
    files=$(python3 -c 'import json, sys; d = json.load(open("design.json"))
print(" ".join([f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]] + d["bench"]["files"]))' "$rtl")
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
    ;;
  tile)
    top=tcu_tile_tb
    driver_rules=0
    files=$(python3 -c 'import json, sys, tomllib; d = json.load(open("designs/tcu_tile.json"))
bench = [b for b in tomllib.load(open("signoff/tcu_tile.toml", "rb"))["extra_bench"] if b["top"] == "tcu_tile_tb"][0]
print(" ".join([f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]] + bench["files"]))' "$rtl")
    python3 -c 'import tomllib
bench = [b for b in tomllib.load(open("signoff/tcu_tile.toml", "rb"))["extra_bench"] if b["top"] == "tcu_tile_tb"][0]
print("\n".join(bench["plusargs"]))' > "$out/runs.txt"
    ;;
  *)
    echo "run.sh: level must be top or tile" >&2
    exit 2
    ;;
esac

# BUILD
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -DMONITOR_DRIVER_RULES=$driver_rules --top-module $top \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$out/obj" -o bench \
    $files "$out/cells.v" tests/monitor/tcu_tile_monitor.sv tests/monitor/tcu_tile_bind.sv \
    > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  exit 2
fi

# RUNS
# A run passes when it ends with BENCH PASS and neither the bench nor a monitor reported an error.
failed=0
while read -r args; do
  log="$out/$(echo "$args" | tr -d '+' | tr ' ' ',').log"
  "$out/obj/bench" $args +period_ns=0.943 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'MONITOR ERROR\|%Error' "$log"; then
    echo "PASS $args"
  else
    failed=1
    echo "FAIL $args"
    grep -m1 'BENCH ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/  /' || true
    grep -m1 'MONITOR ERROR' "$log" | sed 's/^/  /' || true
  fi
done < "$out/runs.txt"
exit $failed
