import sys
from pathlib import Path

import klayout.db as db

# A die of 30 um is three windows of 10 um each way. Two are drawn, each
# written as the sign-off writes it: cuts over the window grown by 0.6 um,
# a rail across the die and the die's outline.
DIE = 30.0
DRAWN = [(0, 0), (2, 1)]

folder = Path(sys.argv[1])


def window(path, column, row):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("ising_core")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, DIE, DIE))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(0, row * 10 + 5, DIE, row * 10 + 5.018))
    cuts = top.shapes(layout.layer(21, 0))
    for i in range(12):
        for j in range(12):
            x, y = column * 10 - 0.6 + i, row * 10 - 0.6 + j
            if 0 <= x < DIE and 0 <= y < DIE:
                cuts.insert(db.DBox(x, y, x + 0.018, y + 0.018))
    layout.write(str(path))


for name in ("windows", "broken"):
    (folder / name).mkdir(parents=True, exist_ok=True)
    for at, (column, row) in enumerate(DRAWN):
        window(folder / name / f"window{at}.gds", column, row)

# A window file cut short, as one still being written
whole = (folder / "broken" / "window1.gds").read_bytes()
(folder / "broken" / "window1.gds").write_bytes(whole[:len(whole) // 2])
