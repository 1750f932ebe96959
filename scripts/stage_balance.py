#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Arithmetic units of the tile and the last stage of each (its latency)
ARITHMETIC = {
    "u_transform.u_fma2": 4,
    "u_transform.u_fadd": 3,
    "u_project.u_fmul": 3,
    "u_reciprocal.u_recip": 4,
    "u_derivative.g_lane[0].u_fms": 4,
    "u_derivative.g_lane[1].u_fms": 4,
    "u_derivative.g_lane[0].u_mul": 2,
    "u_derivative.g_lane[1].u_mul": 2,
}
UNITS = ["u_transform", "u_project", "u_reciprocal", "u_derivative", "tcu_tile"]
STAGE = re.compile(r"^(?P<unit>" + "|".join(re.escape(unit) for unit in ARITHMETIC) + r")\.stage(?P<stage>\d+)_")

DUMP_TCL = """\
source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS {LVT SLVT}] { read_liberty $lib }
read_db $::env(ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "spef $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, not routed"
}

set channel [open $::env(DUMP) w]
puts $channel "period [get_property [get_clocks clk] period]"
puts $channel "parasitics $parasitics"
set count 0
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] in {SI SE}} continue
  set slack [get_property $pin slack_max]
  puts $channel "endpoint [get_full_name $pin] $slack"
  incr count
}
puts $channel "end $count"
close $channel
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def dump_endpoints(args, out_dir):
    dump = out_dir / "endpoints.txt"
    script = out_dir / "dump_endpoints.tcl"
    script.write_text(DUMP_TCL)
    for path in (args.odb, args.sdc):
        if not Path(path).is_file():
            fail(f"missing input {path}")
    spef = args.spef if args.spef and Path(args.spef).is_file() else ""
    environment = dict(os.environ, ODB=args.odb, SPEF=spef, SDC=args.sdc, DUMP=str(dump),
                       FLOW_DIR=str(Path(__file__).resolve().parent.parent / "flow"),
                       THREADS=str(args.threads), OMP_NUM_THREADS=str(args.threads))
    if dump.exists():
        dump.unlink()
    with open(out_dir / "dump_endpoints.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
                                 "-exit", str(script)], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=1800)
    if result.returncode != 0:
        fail(f"openroad stopped with code {result.returncode}, see {out_dir / 'dump_endpoints.log'}")
    return dump


def read_endpoints(path):
    if not Path(path).is_file():
        fail(f"missing endpoint dump {path}")
    period = None
    endpoints = []
    ended = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "period" and len(words) == 2 and period is None:
                period = float(words[1])
            elif words[0] == "parasitics" and len(words) >= 2:
                print(f"parasitics: {' '.join(words[1:])}")
            elif words[0] == "endpoint" and len(words) == 3 and ended is None:
                endpoints.append((words[1].replace("\\", ""), float(words[2])))
            elif words[0] == "end" and len(words) == 2 and ended is None:
                ended = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line '{line}'")
    if period is None or ended is None:
        fail(f"{path}: no period or no end line, the dump is cut short")
    if ended != len(endpoints):
        fail(f"{path}: {len(endpoints)} endpoints where the end line says {ended}")
    return period, endpoints


def group_of(endpoint):
    register = endpoint.rsplit("/", 1)[0]
    match = STAGE.match(register)
    if match:
        return (match["unit"], int(match["stage"]))
    unit = register.split(".", 1)[0]
    return (unit if unit in UNITS else "tcu_tile", None)


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack of each pipeline stage group of the routed tile at SS.")
    parser.add_argument("--odb", default="build/tcu_tile/6_final.odb")
    parser.add_argument("--spef", default="build/signoff/tcu_tile/parasitics/ss.spef",
                        help="taken if present, else the wires are extracted")
    parser.add_argument("--sdc", default="constraints/tcu_tile.func.sdc")
    parser.add_argument("--endpoints", help="an endpoint dump to judge instead of running the timer")
    parser.add_argument("--period", type=float, help="clock period in ps, in place of the dump's")
    parser.add_argument("--out", default="build/tcu_tile/stage_balance")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    dump = Path(args.endpoints) if args.endpoints else dump_endpoints(args, out_dir)
    period, endpoints = read_endpoints(dump)
    if args.period is not None:
        period = args.period
    slack_limit = period / 3

    # GROUPS
    groups = {}
    unconstrained = 0
    for endpoint, slack in endpoints:
        if abs(slack) > 1e20:
            unconstrained += 1
            continue
        group = groups.setdefault(group_of(endpoint), {"count": 0, "worst": None, "endpoint": ""})
        group["count"] += 1
        if group["worst"] is None or slack < group["worst"]:
            group["worst"] = slack
            group["endpoint"] = endpoint

    required = [(unit, stage) for unit, latency in ARITHMETIC.items() for stage in range(1, latency + 1)]
    required += [(unit, None) for unit in UNITS]
    keys = sorted(set(groups) | set(required), key=lambda key: (key[1] is None, key[0], key[1] or 0))

    # TABLE
    problems = []
    rows = []
    for unit, stage in keys:
        name = f"{unit} stage{stage}" if stage is not None else f"{unit} (other registers)"
        group = groups.get((unit, stage))
        if group is None:
            rows.append((name, 0, "-", "no endpoint"))
            problems.append(f"{name} has no endpoint")
            continue
        verdict = "ok"
        if group["worst"] < 0:
            verdict = "negative"
            problems.append(f"{name} fails setup by {-group['worst']:.1f} ps at {group['endpoint']}")
        elif stage is not None and group["worst"] > slack_limit:
            verdict = "short stage"
            problems.append(f"{name} leaves {group['worst']:.1f} ps, over a third of the period ({slack_limit:.0f} ps)")
        rows.append((name, group["count"], f"{group['worst']:.1f}", verdict))

    width = max(len(row[0]) for row in rows)
    print(f"period {period:.1f} ps, stage limit {slack_limit:.1f} ps of slack, {len(endpoints)} endpoints"
          f" ({unconstrained} unconstrained)")
    print(f"{'group':<{width}}  {'endpoints':>9}  {'WNS (ps)':>9}  verdict")
    for name, count, worst, verdict in rows:
        print(f"{name:<{width}}  {count:>9}  {worst:>9}  {verdict}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("stage balance passed")


if __name__ == "__main__":
    main()
