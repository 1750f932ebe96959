#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
SUMMARY = re.compile(
    r"^flat: corner (?P<corner>\S+) mode (?P<mode>\S+) "
    r"setup_wns (?P<setup_wns>\S+) setup_tns (?P<setup_tns>\S+) setup_violations (?P<setup_violations>\d+) "
    r"hold_wns (?P<hold_wns>\S+) hold_tns (?P<hold_tns>\S+) hold_violations (?P<hold_violations>\d+) "
    r"unannotated (?P<unannotated>\d+) partial (?P<partial>\d+) floating (?P<floating>\d+) "
    r"cells (?P<cells>\d+) memory_gb (?P<memory>\S+) seconds (?P<seconds>\S+)$"
)

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", default="build/tcu_top/6_final.v")
parser.add_argument("--tile-netlist", default="build/tcu_tile/tcu_tile.v")
parser.add_argument("--top-spef", default="build/tcu_top/6_final.{corner}.spef",
                    help="{corner} is replaced by SS, TT or FF")
parser.add_argument("--tile-spef", default="build/tcu_tile/6_final.spef")
parser.add_argument("--sdc", default="constraints/tcu_top.{mode}.sdc")
parser.add_argument("--tile-views", default="build/tcu_tile/tcu_tile_{corner}.lib",
                    help="the tile's Liberty for the budgets session, {corner} is replaced")
parser.add_argument("--tile-lef", default="build/tcu_tile/tcu_tile.lef")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--tiles", type=int, default=16)
parser.add_argument("--unannotated-limit", type=int, default=0)
parser.add_argument("--allow-negative", action="store_true", help="report negative slack without failing")
parser.add_argument("--estimate-top", metavar="ODB",
                    help="development only: take the top's netlist and placement wires from this database")
parser.add_argument("--tile-lib", default="build/tcu_tile/tcu_tile_SS.lib", help="tile view for the estimate")
parser.add_argument("--scratch", default="build/flat_timing_dev")
parser.add_argument("--out", default="build/flat_timing")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def run(command, environment, log):
    # exit code, wall time and peak memory
    started = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=stream, stderr=subprocess.STDOUT)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.monotonic() - started > args.timeout:
                process.kill()
                pid, status, usage = os.wait4(process.pid, 0)
                stream.write(f"\nkilled after {args.timeout} s\n")
                break
            time.sleep(1)
    return os.waitstatus_to_exitcode(status), time.monotonic() - started, usage.ru_maxrss / 1e6


def tail(log, count=15):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if not line.startswith("Warning")]
    return "\n".join("    " + line for line in lines[-count:])


# DEVELOPMENT ESTIMATE
# The top's netlist and wires come from one database, so their names match.
top_kind = "signoff"
if args.estimate_top:
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    netlist = scratch / "tcu_top.v"
    spef = scratch / "tcu_top.estimate.spef"
    code, seconds, memory = run(
        ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPTS / "flat_estimate.tcl")],
        {"THREADS": str(args.threads), "OMP_NUM_THREADS": str(args.threads), "ODB": args.estimate_top,
         "TILE_LIB": args.tile_lib, "NETLIST": str(netlist), "SPEF": str(spef)},
        out / "estimate.log")
    if code:
        print(f"FAIL placement estimate of {args.estimate_top} exited {code}\n{tail(out / 'estimate.log')}")
        sys.exit(1)
    args.top_netlist = str(netlist)
    args.top_spef = str(spef)
    top_kind = "estimate"
    print(f"note: top netlist and wires taken from {args.estimate_top} by placement estimate, not sign-off parasitics")

# SESSIONS
results = []
for corner in args.corners:
    for mode in args.modes:
        name = f"{mode}_{corner}"
        inputs = {
            "TOP_NETLIST": args.top_netlist,
            "TILE_NETLIST": args.tile_netlist,
            "TOP_SPEF": args.top_spef.format(corner=corner),
            "TILE_SPEF": args.tile_spef.format(corner=corner),
            "SDC": args.sdc.format(mode=mode),
            "TILE_LIB": args.tile_views.format(corner=corner),
            "TILE_LEF": args.tile_lef,
        }
        missing = [f"{key} {path}" for key, path in inputs.items() if not Path(path).is_file()]
        if missing:
            failures.append(f"{name}: missing {', '.join(missing)}")
            results.append({"corner": corner, "mode": mode, "state": "missing input"})
            continue
        budgets = out / f"{name}.budgets.sdc"
        budgets.unlink(missing_ok=True)
        environment = {**inputs, "CORNER": corner, "MODE": mode, "TILES": str(args.tiles),
                       "TOP_PARASITICS": top_kind, "REPORT": str(out / f"{name}.rpt"), "BUDGETS": str(budgets)}

        # port budgets, set at the top alone
        log = out / f"{name}.budgets.log"
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(SCRIPTS / "flat_timing.tcl")]
        code, seconds, memory = run(command, {**environment, "SESSION": "budgets"}, log)
        if code or not budgets.is_file():
            failures.append(f"{name}: budgets session exited {code} and wrote {'' if budgets.is_file() else 'no '}"
                            f"constraints, see {log}\n{tail(log)}")
            results.append({"corner": corner, "mode": mode, "state": "no budgets"})
            continue
        budget_seconds = seconds

        log = out / f"{name}.log"
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPTS / "flat_timing.tcl")]
        code, seconds, memory = run(command, {**environment, "SESSION": "flat"}, log)
        seconds += budget_seconds
        lines = [match for line in log.read_text(errors="replace").splitlines() if (match := SUMMARY.match(line))]
        if code or len(lines) != 1:
            failures.append(f"{name}: session exited {code} with {len(lines)} summary lines, see {log}\n{tail(log)}")
            results.append({"corner": corner, "mode": mode, "state": "failed to load"})
            continue
        result = lines[0].groupdict()
        result.update(state="ran", wall=seconds, rss=memory)
        results.append(result)
        print(f"{name}: setup WNS {result['setup_wns']} ps, hold WNS {result['hold_wns']} ps, "
              f"{seconds:.0f} s, {memory:.1f} GB")

        annotation = int(result["unannotated"]) + int(result["partial"])
        if annotation > args.unannotated_limit:
            failures.append(f"{name}: {result['unannotated']} unannotated and {result['partial']} partially annotated "
                            f"drivers with loads, limit {args.unannotated_limit}")
        for check in ("setup", "hold"):
            wns = result[f"{check}_wns"]
            if wns == "none":
                failures.append(f"{name}: no {check} path was timed")
            elif float(wns) < 0:
                message = (f"{name}: {check} WNS {wns} ps, TNS {result[f'{check}_tns']} ps, "
                           f"{result[f'{check}_violations']} violating endpoints")
                if args.allow_negative:
                    print(f"note: {message}")
                else:
                    failures.append(message)

# SUMMARY
header = (f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'viol':>6} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'viol':>6} {'unannot':>8} {'partial':>8} {'cells':>8} {'time s':>7} {'peak GB':>8}")
rows = []
for result in results:
    if result["state"] != "ran":
        rows.append(f"{result['mode']:6} {result['corner']:6} {result['state']}")
        continue
    rows.append(f"{result['mode']:6} {result['corner']:6} {result['setup_wns']:>10} {result['setup_tns']:>11} "
                f"{result['setup_violations']:>6} {result['hold_wns']:>9} {result['hold_tns']:>10} "
                f"{result['hold_violations']:>6} {result['unannotated']:>8} {result['partial']:>8} {result['cells']:>8} "
                f"{result['wall']:>7.0f} {result['rss']:>8.1f}")
lines = ["Flat timing of tcu_top with its tiles as gates, slack in ps", ""]
lines.append(f"top netlist  {args.top_netlist}")
lines.append(f"tile netlist {args.tile_netlist}")
lines.append(f"top SPEF     {args.top_spef}")
if top_kind == "estimate":
    lines.append("             ESTIMATED FROM PLACEMENT, NOT SIGN-OFF PARASITICS")
lines.append(f"tile SPEF    {args.tile_spef}")
lines += ["", header] + rows + [""]
lines += [f"FAIL {failure}" for failure in failures]
lines.append("PASS flat timing" if not failures else f"FAIL flat timing, {len(failures)} findings")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
