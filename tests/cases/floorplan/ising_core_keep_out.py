import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()

# One standard cell is placed in the process monitor's corner.
die = block.getDieArea()
cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
cell.setLocation(die.xMax() - 20000, die.yMax() - 20000)
cell.setPlacementStatus("PLACED")

odb.write_db(db, sys.argv[2])
