#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

level=
tile_netlist=
top_netlist=
sram=macros/fakeram7_64x256.sv
edit=
out=
seed=1
cycles=400
limit=600

while [ $# -gt 0 ]; do
  case "$1" in
    --level)   level=$2; shift 2 ;;
    --tile)    tile_netlist=$2; shift 2 ;;
    --top)     top_netlist=$2; shift 2 ;;
    --sram)    sram=$2; shift 2 ;;
    --edit)    edit=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --cycles)  cycles=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "FAIL unknown option $1"; exit 2 ;;
  esac
done

# A check that can not run to its end leaves with status 2, so that a failed
# check (status 1) is told apart from it.
stop() {
  echo "FAIL four-state $level: $1"
  exit 2
}

# INPUTS
case "$level" in
  tile) inputs="$tile_netlist" ;;
  top)  inputs="$tile_netlist $top_netlist $sram" ;;
  *)    stop "level must be tile or top" ;;
esac
[ -n "$out" ] || stop "no output folder"
[ -n "$tile_netlist" ] || stop "no tile netlist"
[ "$level" = tile ] || [ -n "$top_netlist" ] || stop "no top netlist"
for file in $inputs $edit; do
  [ -s "$file" ] || stop "missing $file"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || stop "missing $tool"
done
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cells="$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/asap7sc7p5t_AO_RVT_TT_201020.v \
  $models/asap7sc7p5t_OA_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/empty.v"
for file in $cells; do
  [ -s "$file" ] || stop "missing cell models $file"
done

rm -rf "$out"
mkdir -p "$out"

# NETLISTS
tile_source=$tile_netlist
if [ -n "$edit" ]; then
  tile_source=$out/tcu_tile.edited.v
  sed -f "$edit" "$tile_netlist" > "$tile_source" || stop "edit $edit failed"
  cmp -s "$tile_netlist" "$tile_source" && stop "edit $edit changed nothing"
fi
netlists="--netlist $tile_source $out/tcu_tile.v"
sources="$cells $out/registers.v $out/tcu_tile.v tb/four_state/four_state_watch.sv tb/four_state/four_state_tile_tb.sv"
if [ "$level" = top ]; then
  netlists="$netlists --netlist $top_netlist $out/tcu_top.v"
  sources="$cells $out/registers.v $sram $out/tcu_tile.v $out/tcu_top.v tb/four_state/four_state_watch.sv tb/four_state/four_state_top_tb.sv"
fi
python3 tb/four_state/prepare_netlist.py --sequential "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  --wrappers "$out/registers.v" $netlists > "$out/prepare.log" 2>&1 \
  || { cat "$out/prepare.log"; stop "netlists not prepared"; }
grep "^netlist" "$out/prepare.log"
grep -c "^note: instance" "$out/prepare.log" > /dev/null && \
  echo "note: $(grep -c '^note: instance' "$out/prepare.log") instances renamed apart from their nets, listed in $out/prepare.log"

# COMPILE
# The kit's sequential models hold one cell (DFFASRHQNx1) whose specify
# block Icarus declines. Its timing is ignored anyway, and every other
# message fails the check.
start=$(date +%s)
iverilog -g2012 -s four_state_${level}_tb -o "$out/sim.vvp" $sources > "$out/compile.log" 2>&1
status=$?
compiled=$(( $(date +%s) - start ))
unexpected=$(grep -v -E "^$models/asap7sc7p5t_SEQ_RVT_TT_220101\.v:(83|96|103): sorry: ifnone with an edge-sensitive path is not supported\.$" "$out/compile.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  stop "compile failed (status $status), see $out/compile.log"
fi

# SIMULATE
start=$(date +%s)
timeout "$limit" vvp -n "$out/sim.vvp" +seed="$seed" +cycles="$cycles" > "$out/sim.log" 2>&1
status=$?
simulated=$(( $(date +%s) - start ))
rm -f "$out/sim.vvp"
[ $status -eq 124 ] && stop "simulation timed out after $limit s"
if grep -i -E "error|warning|sorry" "$out/sim.log" | head -5 | grep .; then
  stop "simulator messages in $out/sim.log"
fi
sed -n '/^output /,/^four-state .* passed/p' "$out/sim.log"
grep "^FAIL" "$out/sim.log" | head -20
echo "four-state $level: compile $compiled s, simulation $simulated s, seed $seed, log $out/sim.log"

if grep -q "^FOUR-STATE FAIL" "$out/sim.log"; then
  echo "FAIL four-state $level: control outputs"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  stop "simulation ended without a result (status $status)"
fi
echo "PASS four-state $level"
