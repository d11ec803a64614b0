import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()

# The west column of tiles moves 6 um further west, so the channel grows to about 18 um.
for name in ("u_tile0", "u_tile2"):
    tile = block.findInst(name)
    tile.setPlacementStatus("PLACED")
    x, y = tile.getLocation()
    tile.setLocation(x - 6000, y)

odb.write_db(db, sys.argv[2])
