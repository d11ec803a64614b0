import sys

import odb

# Lays an M2 wire of a net of its own along every M2 track over each spare
# tie's output pin, so that no track there is free for a via.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
layer = database.getTech().findLayer("M2")
tracks = block.findTrackGrid(layer).getGridY()
covered = 0
for inst in block.getInsts():
    if ".u_bit/spare_" not in inst.getName():
        continue
    for term in inst.getITerms():
        if not term.isOutputSignal():
            continue
        box = term.getBBox()
        net = odb.dbNet_create(block, f"blocker_{covered}")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        for y in tracks:
            if box.yMin() <= y <= box.yMax():
                encoder.newPath(layer, "ROUTED")
                encoder.addPoint(box.xMin() - 200, y)
                encoder.addPoint(box.xMax() + 200, y)
        encoder.end()
        covered += 1
print(f"{covered} spare pins covered")
odb.write_db(database, sys.argv[2])
