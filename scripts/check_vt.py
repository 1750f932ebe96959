import argparse
import sys

import odb

SLVT_LIMIT_PCT = 28.0

# ASAP7 masters end in _L (LVT), _R (RVT), _SL (SLVT) or _SRAM. Taps, fillers
# and decaps carry no logic and are left out of the count.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"FAIL no block in {args.odb}")
    sys.exit(1)

counts = {}
unknown = []
for instance in chip.getBlock().getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name.startswith(PHYSICAL):
        continue
    flavour = name.rsplit("_", 1)[-1]
    if flavour not in ("L", "R", "SL", "SRAM"):
        unknown.append(name)
        continue
    counts[flavour] = counts.get(flavour, 0) + 1

total = sum(counts.values())
if unknown:
    print(f"FAIL {len(unknown)} cells of unknown flavour, for example {unknown[0]}")
    sys.exit(1)
if total == 0:
    print("FAIL no logic cells found")
    sys.exit(1)

for flavour in sorted(counts):
    print(f"{flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f} %")
share = 100.0 * counts.get("SL", 0) / total
print(f"SLVT share {share:.1f} % of {total} cells, limit {args.limit:.1f} %")
if share > args.limit:
    print("FAIL SLVT share above the limit")
    sys.exit(1)
print("PASS vt")
