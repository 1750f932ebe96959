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
    r"^slew: level (?P<level>\S+) corner (?P<corner>\S+) mode (?P<mode>\S+) pins (?P<pins>\d+) "
    r"worst (?P<worst>\S+) limit (?P<limit>\S+) over (?P<over>\d+) at (?P<pin>\S+)$"
)

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["tile", "top"], required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", default="", help="{corner} is replaced by SS, TT or FF")
parser.add_argument("--sdc", required=True, help="{mode} is replaced by the mode")
parser.add_argument("--extra-sdc", default="", help="read after the mode's constraints")
parser.add_argument("--tile-lib", default="build/tcu_tile/tcu_tile_{corner}.lib")
parser.add_argument("--estimate", action="store_true",
                    help="development only: estimate the wires from placement when no SPEF is given")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--out", default="build/clock_slew")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
if not args.spef and not args.estimate:
    print("FAIL no SPEF given")
    sys.exit(1)

failures = []
results = []
for corner in args.corners:
    for mode in args.modes:
        name = f"{args.level}_{mode}_{corner}"
        sdc = [args.sdc.format(mode=mode)] + ([args.extra_sdc] if args.extra_sdc else [])
        inputs = [args.odb] + sdc
        environment = {"LEVEL": args.level, "CORNER": corner, "MODE": mode, "ODB": args.odb, "SDC": " ".join(sdc),
                       "SPEF": args.spef.format(corner=corner), "ESTIMATE": "1" if args.estimate else "0",
                       "THREADS": str(args.threads), "OMP_NUM_THREADS": str(args.threads),
                       "REPORT": str(out / f"{name}.rpt")}
        if args.spef:
            inputs.append(environment["SPEF"])
        if args.level == "top":
            environment["TILE_LIB"] = args.tile_lib.format(corner=corner)
            inputs.append(environment["TILE_LIB"])
        missing = [path for path in inputs if not Path(path).is_file()]
        if missing:
            failures.append(f"{name}: missing {' '.join(missing)}")
            continue

        log = out / f"{name}.log"
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(SCRIPTS / "clock_slew.tcl")]
        started = time.monotonic()
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                      stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = f"a time-out after {args.timeout} s"
        seconds = time.monotonic() - started
        text = log.read_text(errors="replace")
        lines = [match for line in text.splitlines() if (match := SUMMARY.match(line))]
        if code != 0 or len(lines) != 1:
            errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
            failures.append(f"{name}: session ended with {code}, {errors[-1] if errors else 'no summary'}, see {log}")
            continue
        result = lines[0].groupdict()
        result["seconds"] = seconds
        results.append(result)
        if int(result["over"]):
            failures.append(f"{name}: {result['over']} clock pins over {result['limit']} ps, "
                            f"worst {result['worst']} ps at {result['pin']}")

# SUMMARY
lines = [f"Clock slew of {args.level}, slew in ps", "",
         f"layout {args.odb}", f"wires  {args.spef or 'ESTIMATED FROM PLACEMENT, NOT SIGN-OFF PARASITICS'}", "",
         f"{'mode':6} {'corner':6} {'pins':>7} {'worst':>7} {'limit':>7} {'over':>6} {'time s':>7}  worst pin"]
for result in results:
    lines.append(f"{result['mode']:6} {result['corner']:6} {result['pins']:>7} {result['worst']:>7} {result['limit']:>7} "
                 f"{result['over']:>6} {result['seconds']:>7.0f}  {result['pin']}")
lines.append("")
lines += [f"FAIL {failure}" for failure in failures]
lines.append("PASS clock slew" if not failures else f"FAIL clock slew, {len(failures)} findings")
(out / f"{args.level}_summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
