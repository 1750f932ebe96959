#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

USAGE = "usage: check_names.py NETLIST INSTANCE:STAGES..."

FLOP = re.compile(r"^\s*(\S*(?:DFF|SDF)\S*)\s+\\?(\S+)\s+\(")
STAGE = re.compile(r"^stage([0-9]+)_[A-Za-z0-9_]+(\[[0-9]+\])*(\$\S*)?$")


# A flop belongs to an instance when its name starts with the instance path and
# a dot. The rest must be a register of that unit named stage<N>_<what>, and
# every stage from 1 to the unit's latency must hold at least one flop.
def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    netlist = sys.argv[1]
    latency = {}
    for argument in sys.argv[2:]:
        path, _, count = argument.rpartition(":")
        if not path or not count.isdigit():
            sys.exit(f"check_names: expected INSTANCE:STAGES, got {argument}")
        latency[path] = int(count)
    instances = list(latency)

    flops = []
    with open(netlist) as lines:
        for line in lines:
            match = FLOP.match(line)
            if match:
                flops.append(match.group(2))
    if not flops:
        sys.exit(f"check_names: no flops found in {netlist}")

    # Longest prefix first, so nested instance paths are not mixed up
    owners = sorted(instances, key=len, reverse=True)
    stages = defaultdict(lambda: defaultdict(int))
    misses = []
    for name in flops:
        owner = next((path for path in owners if name.startswith(path + ".")), None)
        if owner is None:
            continue
        rest = name[len(owner) + 1:]
        match = STAGE.match(rest)
        if match:
            stages[owner][int(match.group(1))] += 1
        else:
            misses.append(name)

    failed = False
    for path in instances:
        missing = [stage for stage in range(1, latency[path] + 1) if stage not in stages[path]]
        extra = [stage for stage in stages[path] if stage > latency[path]]
        if missing or extra:
            print(f"FAIL {path}: stages missing {missing}, beyond the latency {extra}")
            failed = True
        counts = " ".join(f"stage{stage}:{count}" for stage, count in sorted(stages[path].items()))
        print(f"{path}: {counts}")
    for name in misses:
        print(f"FAIL unnamed flop {name}")
        failed = True

    print(f"{len(flops)} flops, {len(misses)} without a stage name")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
