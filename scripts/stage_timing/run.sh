#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$1
shift
out_dir=${STAGE_TIMING_DIR:-$root/build/arith/stage_timing}/$design
mkdir -p "$out_dir"

rtl_dir=${RTL_DIR:-$root/rtl}
units="booth_mul csa_tree lzc round_pack fma2 fadd fmul recip cvt20 f20_fms f20_mul transform reciprocal project derivative tile clock_gate"
rtl_files="$*"
for unit in $units; do
  if [ -f "$rtl_dir/tcu_$unit.sv" ]; then rtl_files="$rtl_files $rtl_dir/tcu_$unit.sv"; fi
done
for file in "$rtl_dir"/tcu_tile_*.sv; do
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

# STAGE NAMES
if [ "$design" = tcu_tile ]; then
  python3 "$root/scripts/stage_timing/check_names.py" "$out_dir/netlist.v" \
    u_transform.u_fma2:4 u_transform.u_fadd:3 u_project.u_fmul:3 u_reciprocal.u_recip:4 \
    'u_derivative.g_lane[0].u_fms:4' 'u_derivative.g_lane[1].u_fms:4' \
    'u_derivative.g_lane[0].u_mul:2' 'u_derivative.g_lane[1].u_mul:2'
fi
