import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

# The sign-off splits the GDS top cell's extent into ceil(size / 10 um)
# columns and rows of equal width, so a window is slightly under 10 um
# wide and no edge window is clipped. Each windowN.gds holds every shape
# that touches its window grown by 0.6 um, written whole, with the nearest
# tap cell's shapes. Its top cell's extent is therefore the whole die, and
# the window is found instead as the one grid square whose grown box every
# via cut of the file touches.
WINDOW_UM = 10
MARGIN_UM = 0.6
CUT_LAYERS = {18, 21, 25, 35, 45, 55, 65, 75, 85, 95}
TAP_CUTS = 16


class Failure(Exception):
    pass


def die_from_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        raise Failure(f"{path}: no UNITS or two-point DIEAREA line")
    return tuple(int(value) / int(units.group(1)) for value in area.groups())


def read_boxes(path):
    boxes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            name, x0, y0, x1, y1 = fields[0], *map(float, fields[1:])
        except ValueError:
            raise Failure(f"{path}:{number}: not 'name x0 y0 x1 y1': {line}")
        if x0 > x1 or y0 > y1:
            raise Failure(f"{path}:{number}: corners out of order: {line}")
        boxes.append((name, x0, y0, x1, y1))
    if not boxes:
        raise Failure(f"{path}: no box of interest")
    return boxes


def cut_boxes(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Failure(f"{path}: unreadable: {error}")
    if len(layout.top_cells()) != 1:
        raise Failure(f"{path}: {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    boxes = [(shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top)
             for index in layout.layer_indexes() if layout.get_info(index).layer in CUT_LAYERS
             for shape in top.shapes(index).each()]
    if not boxes:
        raise Failure(f"{path}: no via cut to place the window by")
    return np.array(boxes, dtype=float) * layout.dbu, layout.dbu


def place_window(path, xs, ys):
    cuts, dbu = cut_boxes(path)
    centre_x = np.median((cuts[:, 0] + cuts[:, 2]) / 2)
    centre_y = np.median((cuts[:, 1] + cuts[:, 3]) / 2)
    column = int(np.clip(np.searchsorted(xs, centre_x) - 1, 0, len(xs) - 2))
    row = int(np.clip(np.searchsorted(ys, centre_y) - 1, 0, len(ys) - 2))
    scores = []
    for i in range(max(0, column - 2), min(len(xs) - 1, column + 3)):
        for j in range(max(0, row - 2), min(len(ys) - 1, row + 3)):
            grown = (xs[i] - MARGIN_UM - dbu, ys[j] - MARGIN_UM - dbu, xs[i + 1] + MARGIN_UM + dbu, ys[j + 1] + MARGIN_UM + dbu)
            outside = np.count_nonzero((cuts[:, 2] < grown[0]) | (cuts[:, 0] > grown[2]) |
                                       (cuts[:, 3] < grown[1]) | (cuts[:, 1] > grown[3]))
            scores.append((outside, i, j))
    scores.sort()
    (outside, i, j), (runner_up, *_) = scores[0], scores[1]
    if outside > TAP_CUTS or runner_up <= TAP_CUTS:
        raise Failure(f"{path}: no single grid square explains its {len(cuts)} cuts "
                      f"(best leaves {outside} outside, next {runner_up}); is the die right?")
    return i, j, outside, len(cuts)


def needed_squares(box, xs, ys):
    _, x0, y0, x1, y1 = box
    # A box of no width on a grid line needs the squares on both sides.
    if x0 == x1:
        x0, x1 = x0 - 1e-4, x1 + 1e-4
    if y0 == y1:
        y0, y1 = y0 - 1e-4, y1 + 1e-4
    columns = [i for i in range(len(xs) - 1) if xs[i] < x1 and xs[i + 1] > x0]
    rows = [j for j in range(len(ys) - 1) if ys[j] < y1 and ys[j + 1] > y0]
    return [(i, j) for i in columns for j in rows]


def square_text(square, xs, ys):
    i, j = square
    return f"column {i} row {j} ({xs[i]:.4f} {ys[j]:.4f} {xs[i + 1]:.4f} {ys[j + 1]:.4f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off drc folders with window*.gds; a window drawn in any counts")
    parser.add_argument("--boxes", required=True, help="file of 'name x0 y0 x1 y1' lines in um")
    die = parser.add_mutually_exclusive_group(required=True)
    die.add_argument("--def", dest="def_file", help="DEF whose DIEAREA is the die")
    die.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    arguments = parser.parse_args()

    x0, y0, x1, y1 = arguments.die or die_from_def(arguments.def_file)
    columns, rows = math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)
    xs, ys = np.linspace(x0, x1, columns + 1), np.linspace(y0, y1, rows + 1)
    print(f"die {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}: {columns} x {rows} windows of "
          f"{(x1 - x0) / columns:.4f} x {(y1 - y0) / rows:.4f} um")
    boxes = read_boxes(arguments.boxes)

    # WINDOWS OF EACH RUN
    drawn = {}
    sets = []
    for folder in arguments.folders:
        files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
        if not files:
            raise Failure(f"{folder}: no window*.gds")
        squares = {}
        for path in files:
            i, j, outside, cuts = place_window(path, xs, ys)
            if (i, j) in squares:
                raise Failure(f"{path}: same window as {squares[i, j].name}")
            squares[i, j] = path
            print(f"{folder} {path.name}: {square_text((i, j), xs, ys)}, {outside} of {cuts} cuts outside")
            drawn.setdefault((i, j), []).append(f"{folder}/{path.name}")
        print(f"{folder}: {len(squares)} of {columns * rows} windows drawn")
        sets.append((folder, set(squares)))
    for folder, squares in sets[1:]:
        first, reference = sets[0]
        if squares == reference:
            print(f"same windows: {folder} and {first}")
        else:
            print(f"different windows: {folder} and {first}, {len(squares - reference)} and "
                  f"{len(reference - squares)} of their own")

    # BOXES OF INTEREST
    # A box counts as drawn only when every window it overlaps was drawn,
    # since the deck keeps only the markers that touch a drawn window.
    touched = {}
    counts = {"drawn": 0, "partly drawn": 0, "not drawn": 0}
    for box in boxes:
        needed = needed_squares(box, xs, ys)
        seen = [square for square in needed if square in drawn]
        unseen = [square for square in needed if square not in drawn]
        state = "drawn" if needed and not unseen else "partly drawn" if seen else "not drawn"
        counts[state] += 1
        where = "; ".join(f"{square_text(square, xs, ys)} in {', '.join(drawn[square])}" for square in seen)
        outside = "" if needed else ", outside the die"
        print(f"box {box[0]} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} {box[4]:.4f}: {state}{outside}"
              + (f"; drawn {where}" if seen else "")
              + (f"; not drawn {'; '.join(square_text(square, xs, ys) for square in unseen)}" if unseen else ""))
        for square in needed:
            touched.setdefault(square, []).append(box[0])
    for square in sorted(touched):
        state = f"drawn in {', '.join(drawn[square])}" if square in drawn else "NOT DRAWN"
        print(f"touched by {len(touched[square])} boxes: {square_text(square, xs, ys)} {state}")

    passed = counts["drawn"] == len(boxes)
    print(f"VERDICT {'PASS' if passed else 'FAIL'}: {counts['drawn']} of {len(boxes)} boxes drawn in full, "
          f"{counts['partly drawn']} partly, {counts['not drawn']} not at all; "
          f"{sum(square in drawn for square in touched)} of the {len(touched)} windows they touch drawn "
          f"in {len(arguments.folders)} runs")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"VERDICT ERROR: {error}")
        sys.exit(2)
