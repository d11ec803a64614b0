import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()

# One scan flop loses its scan input, which cuts its chain in two.
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet())
flop.findITerm("SI").disconnect()

odb.write_db(db, sys.argv[2])
