import argparse
import sys

import odb

FANOUT_LIMIT = 16

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=int, default=FANOUT_LIMIT)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"FAIL no block in {args.odb}")
    sys.exit(1)

# Register outputs are the output pins of sequential masters. Clock gates are
# left to the clock tree's own limit.
registers = 0
worst = (0, "")
over = []
for instance in chip.getBlock().getInsts():
    master = instance.getMaster()
    if not master.isSequential() or master.getName().startswith("ICG"):
        continue
    registers += 1
    for term in instance.getITerms():
        if term.getSigType() in ("POWER", "GROUND") or not term.isOutputSignal():
            continue
        net = term.getNet()
        if net is None:
            continue
        loads = sum(1 for other in net.getITerms() if other.isInputSignal())
        loads += sum(1 for port in net.getBTerms() if port.getIoType() == "OUTPUT")
        if loads > worst[0]:
            worst = (loads, f"{instance.getName()}/{term.getMTerm().getName()}")
        if loads > args.limit:
            over.append((loads, instance.getName()))

if registers == 0:
    print("FAIL no registers found")
    sys.exit(1)
print(f"{registers} registers, largest fanout {worst[0]} at {worst[1]}, limit {args.limit}")
for loads, name in sorted(over, reverse=True)[:20]:
    print(f"FAIL {name} drives {loads} loads")
if over:
    sys.exit(1)
print("PASS fanout")
