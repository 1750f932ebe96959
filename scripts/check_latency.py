#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BOUND = 44

parser = argparse.ArgumentParser()
parser.add_argument("bench_dir", help="bench folder of a signoff run, holding run.*.log")
parser.add_argument("--bound", type=int, default=BOUND)
args = parser.parse_args()

logs = sorted(pathlib.Path(args.bench_dir).glob("run.*.log"))
if not logs:
    sys.exit(f"FAIL no run logs in {args.bench_dir}")

# Every run sends quads, so every run must report its latency and pass.
figure = re.compile(r"^FIGURE latency_cycles (\S+)$")
latencies = {}
failed = False
for log in logs:
    lines = log.read_text(errors="replace").splitlines()
    values = [match.group(1) for match in map(figure.match, lines) if match]
    name = log.name[len("run."):-len(".log")]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if "BENCH PASS" not in verdicts or any(v.startswith("BENCH FAIL") for v in verdicts):
        print(f"FAIL {name}: the run did not end with BENCH PASS")
        failed = True
    if len(values) != 1 or not values[0].isdigit():
        print(f"FAIL {name}: expected one latency figure, found {values}")
        failed = True
        continue
    latencies[name] = int(values[0])
    print(f"{name:32s} {latencies[name]:4d} cycles")

if latencies:
    spread = max(latencies.values()) - min(latencies.values())
    print(f"latency {min(latencies.values())} to {max(latencies.values())} cycles, bound {args.bound}")
    if spread != 0:
        print(f"FAIL latency differs between runs by {spread} cycles")
        failed = True
    if max(latencies.values()) > args.bound:
        print(f"FAIL latency above the bound of {args.bound} cycles")
        failed = True

if failed:
    sys.exit(1)
print("PASS latency")
