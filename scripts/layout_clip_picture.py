import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M2": (20, 0), "V2": (25, 0), "M3": (30, 0)}
COLORS = {"M2": 0x3060d0, "V2": 0x202020, "M3": 0xd04030}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("x", type=float)
parser.add_argument("y", type=float)
parser.add_argument("size", type=float)
parser.add_argument("output")
parser.add_argument("--mark", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--pixels", type=int, default=600)
arguments = parser.parse_args()

# MERGED SHAPES
# Every instance is flattened, via cells included, so each polygon below is
# what the mask carries on that layer inside the box.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
half = arguments.size / 2
box = db.DBox(arguments.x - half, arguments.y - half, arguments.x + half, arguments.y + half)
for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"{arguments.gds}: no layer {name} ({number}/{datatype})")
    region = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    region.merge()
    print(f"{name}: {region.count()} merged polygons touching {box}")
    for polygon in sorted(region.each(), key=lambda each: (each.bbox().left, each.bbox().bottom)):
        extent = polygon.bbox().to_dtype(layout.dbu)
        shape = "box" if polygon.is_box() else f"polygon of {polygon.num_points()} points"
        print(f"  {extent.left:.4f} {extent.bottom:.4f} {extent.right:.4f} {extent.top:.4f}"
              f"  {extent.width() * 1000:.1f} x {extent.height() * 1000:.1f} nm  {shape}")
        if not polygon.is_box():
            print(f"    {polygon.to_dtype(layout.dbu)}")

# PICTURE
view = lay.LayoutView()
view.load_layout(arguments.gds, False)
view.clear_layers()
for name, (number, datatype) in LAYERS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = COLORS[name]
    properties.frame_color = COLORS[name]
    properties.dither_pattern = 1 if name == "V2" else 5
    properties.width = 2 if name == "V2" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# A marker of a few nanometres is outlined with a margin of one sixtieth of
# the picture, or it would cover less than a pixel.
if arguments.mark:
    margin = arguments.size / 60
    mark = lay.Annotation()
    mark.p1 = db.DPoint(arguments.mark[0] - margin, arguments.mark[1] - margin)
    mark.p2 = db.DPoint(arguments.mark[2] + margin, arguments.mark[3] + margin)
    mark.outline = lay.Annotation.OutlineBox
    mark.style = lay.Annotation.StyleLine
    mark.fmt = ""
    mark.fmt_x = ""
    mark.fmt_y = ""
    view.insert_annotation(mark)
view.zoom_box(box)
view.save_image(arguments.output, arguments.pixels, arguments.pixels)
print(f"{arguments.output}: {box} at {arguments.pixels} x {arguments.pixels} pixels")
