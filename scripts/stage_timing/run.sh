#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$1
shift
out_dir=$root/build/arith/stage_timing/$design
mkdir -p "$out_dir"

units="booth_mul csa_tree lzc round_pack fma2 fadd fmul recip cvt20 f20_fms f20_mul transform reciprocal project derivative tile clock_gate"
rtl_files="$*"
for unit in $units; do
  if [ -f "$root/rtl/tcu_$unit.sv" ]; then rtl_files="$rtl_files $root/rtl/tcu_$unit.sv"; fi
done
for file in "$root"/rtl/tcu_tile_*.sv; do
  if [ -f "$file" ]; then rtl_files="$rtl_files $file"; fi
done

export ROOT=$root DESIGN=$design OUT_DIR=$out_dir PERIOD=${PERIOD:-943} ABC_DELAY=${ABC_DELAY:-${PERIOD:-943}}
export RTL_FILES="$rtl_files"
export OMP_NUM_THREADS=1

yosys -q -l "$out_dir/synth.log" -c "$root/scripts/stage_timing/synth.tcl" >/dev/null
sta -no_init -threads 1 -exit "$root/scripts/stage_timing/report.tcl" > "$out_dir/stages.txt" 2>&1
grep -v "^Warning" "$out_dir/stages.txt"
if ! grep -q "^registers" "$out_dir/stages.txt" || grep -q "^Error" "$out_dir/stages.txt"; then
  echo "stage_timing: incomplete report for $design" >&2
  exit 1
fi
grep -E "Chip area|cells$" "$out_dir/stat.txt" | tail -2
