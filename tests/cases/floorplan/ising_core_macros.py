import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()

# The south-east tile loses its mirror, and the RX FIFO turns its pins west.
tile = block.findInst("u_tile1")
fifo = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64")
for macro in (tile, fifo):
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")

odb.write_db(db, sys.argv[2])
