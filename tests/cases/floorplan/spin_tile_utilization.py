import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()

# Every fourth standard cell is removed, so the core is too large for what is left.
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
for inst in cells[::4]:
    odb.dbInst_destroy(inst)

odb.write_db(db, sys.argv[2])
