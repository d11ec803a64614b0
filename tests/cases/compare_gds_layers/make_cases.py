import os
import sys

import klayout.db as db

GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
V2 = (25, 0)
M3 = (30, 0)


def box(cell, layer, left, bottom, right, top):
    layout = cell.layout()
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def inverter(layout):
    cell = layout.create_cell("INVx1_case")
    box(cell, ACTIVE, 0.0, 0.0, 0.162, 0.27)
    box(cell, GATE, 0.072, 0.0, 0.09, 0.27)
    box(cell, M1, 0.018, 0.054, 0.036, 0.216)
    return cell


def via(layout, name, bottom, cut, top):
    cell = layout.create_cell(name)
    box(cell, bottom, -0.018, -0.027, 0.018, 0.027)
    box(cell, cut, -0.009, -0.009, 0.009, 0.009)
    box(cell, top, -0.027, -0.018, 0.027, 0.018)
    return cell


def place(top, cell, x, y):
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


def write(path, changed):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("ising_core")
    cell = inverter(layout)
    place(top, cell, 0.0, 0.0)
    place(top, via(layout, "VIA_VIA12", M1, V1, M2), 0.027, 0.135)
    box(top, M2, 0.0, 0.117, 0.6, 0.153)

    # MOVED CELL AND NEW WIRING
    if changed:
        place(top, cell, 0.378, 0.0)
        box(top, M2, 0.6, 0.117, 0.9, 0.153)
        place(top, via(layout, "VIA_VIA23", M2, V2, M3), 0.882, 0.135)
        box(top, M3, 0.864, 0.135, 0.9, 0.6)
    else:
        place(top, cell, 0.324, 0.0)
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "old.gds"), False)
write(os.path.join(folder, "new.gds"), True)
