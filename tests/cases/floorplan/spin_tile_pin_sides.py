import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()

# upd_valid is moved to the south edge.
term = block.findBTerm("upd_valid")
for pin in term.getBPins():
    odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(term)
odb.dbBox_create(pin, db.getTech().findLayer("M4"), 60000, 0, 60024, 500)
pin.setPlacementStatus("PLACED")

odb.write_db(db, sys.argv[2])
