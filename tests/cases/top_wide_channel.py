# Moves the tile next to the west edge 1 um further west, which widens its
# channel to the east past the 12 um limit.
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "tcu_tile"]
west = min(tiles, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
x, y = west.getLocation()
west.setPlacementStatus("PLACED")
west.setLocation(x - block.getDbUnitsPerMicron(), y)
odb.write_db(db, sys.argv[2])
