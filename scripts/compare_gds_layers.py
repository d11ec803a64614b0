import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from contextlib import contextmanager
from pathlib import Path

import klayout.db as db

PLATFORM_KLAYOUT = Path(__file__).resolve().parent.parent / "build/platform/asap7/KLayout"

# def2stream writes every DEF and LEF via as a cell of its own with this prefix
VIA_PREFIX = "VIA_"


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


# LAYER NAMES
def read_layer_names(properties_path, technology_path):
    labels = {}
    aliases = {}
    for path in (properties_path, technology_path):
        if path is not None and not path.is_file():
            fail(f"cannot read layer names from {path}")
    properties_path = properties_path or PLATFORM_KLAYOUT / "asap7.lyp"
    technology_path = technology_path or PLATFORM_KLAYOUT / "asap7.lyt"

    if properties_path.is_file():
        try:
            tree = ElementTree.parse(properties_path)
        except ElementTree.ParseError as error:
            fail(f"cannot parse {properties_path}: {error}")
        for properties in tree.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
            if source and label:
                layer = (int(source[1]), int(source[2]))
                labels.setdefault(layer, label)
                aliases.setdefault(label.upper(), layer)
    else:
        print(f"note: {properties_path} is missing, so layers have no drawing names")

    if technology_path.is_file():
        try:
            tree = ElementTree.parse(technology_path)
        except ElementTree.ParseError as error:
            fail(f"cannot parse {technology_path}: {error}")
        layer_map = tree.findtext("reader-options/lefdef/layer-map") or ""
        for name, number, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
            layer = (int(number), int(datatype))
            labels.setdefault(layer, name)
            aliases.setdefault(name.upper(), layer)
    else:
        print(f"note: {technology_path} is missing, so layers have no LEF names")
    return labels, aliases


def parse_allowed(text, aliases):
    allowed = set()
    for token in (word.strip() for word in text.split(",")):
        if not token:
            continue
        number = re.fullmatch(r"(\d+)/(\d+)", token)
        if number:
            allowed.add((int(number[1]), int(number[2])))
        elif token.upper() in aliases:
            allowed.add(aliases[token.upper()])
        else:
            fail(f"--allowed names '{token}', which is neither L/D nor a layer of the layer map")
    return allowed


# READ
def read_layout(path, top_name):
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    size = path.stat().st_size / 1e6
    print(f"{path}: {size:.1f} MB, read in {time.time() - started:.1f} s, top {top_name} "
          f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")
    return layout, top


def is_via(cell):
    return cell.name.startswith(VIA_PREFIX) and cell.child_cells() == 0


def layer_key(info):
    return (info.layer, info.datatype)


def content_layers(layout, cell):
    return [layer_key(layout.get_info(index)) for index in layout.layer_indexes() if not cell.bbox(index).empty()]


# DIFFERENCES
# LayoutDiff compares cell by cell and object by object. KLayout prints an
# exception raised inside one of its events and goes on, so every event keeps
# its own error for the check after the compare. Events get as many arguments
# as the handler names, so each handler names them all.
class Differences:
    def __init__(self):
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(lambda: ([], []))
        self.texts = defaultdict(lambda: ([], []))
        self.instances = defaultdict(lambda: ([], []))
        self.cells_only = ([], [])
        self.errors = []

    def connect(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = self.cell_in_old
        diff.on_cell_in_b_only = self.cell_in_new
        for side, letter in enumerate("ab"):
            setattr(diff, f"on_polygon_in_{letter}_only", self.recorder(self.shapes, side, True))
            setattr(diff, f"on_text_in_{letter}_only", self.recorder(self.texts, side, True))
            setattr(diff, f"on_instance_in_{letter}_only", self.recorder(self.instances, side, False))

    @contextmanager
    def trap(self):
        try:
            yield
        except Exception as error:
            self.errors.append(repr(error))

    def begin_cell(self, cell_a, cell_b):
        with self.trap():
            self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        with self.trap():
            self.layer = layer_key(info)

    def cell_in_old(self, cell):
        with self.trap():
            self.cells_only[0].append(cell.name)

    def cell_in_new(self, cell):
        with self.trap():
            self.cells_only[1].append(cell.name)

    def recorder(self, table, side, per_layer):
        def record(item, properties):
            with self.trap():
                key = (self.cell, self.layer) if per_layer else self.cell
                table[key][side].append(item.dup())
        return record


def compare(old, new):
    differences = Differences()
    diff = db.LayoutDiff()
    differences.connect(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
    same = diff.compare(old, new, flags)
    if differences.errors:
        fail(f"the layout compare stopped in {len(differences.errors)} events, first {differences.errors[0]}")
    found = bool(differences.shapes or differences.texts or differences.instances or any(differences.cells_only))
    if same == found:
        fail("the layout compare and its recorded differences disagree")
    return differences


# GEOMETRY
# The XOR of the merged layers is nonzero only where a shape or a placement
# differs, so each cell's layer is read flat only inside that area. Cells
# below it that differ are compared in their own coordinates.
def changed_area(layout, arrays, info):
    area = db.Region()
    index = layout.find_layer(info)
    if index is None:
        return area
    for array in arrays:
        box = layout.cell(array.cell_index).bbox(index)
        if not box.empty():
            for trans in array.each_cplx_trans():
                area.insert(box.transformed(trans))
    return area


def flat_inside(layout, cell, info, area):
    index = layout.find_layer(info)
    if index is None or area.is_empty():
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, cell, index, area, False)
    iterator.shape_flags = db.Shapes.SRegions
    return db.Region(iterator) & area


def members_on(layout, arrays, info):
    index = layout.find_layer(info)
    if index is None:
        return 0
    return sum(array.size() for array in arrays if not layout.cell(array.cell_index).bbox(index).empty())


def compare_cell(name, old, new, differences):
    old_cell, new_cell = old.cell(name), new.cell(name)
    instances = differences.instances.get(name, ([], []))
    layers = {info for (cell, info) in differences.shapes if cell == name}
    layers |= {info for (cell, info) in differences.texts if cell == name}
    for layout, arrays in ((old, instances[0]), (new, instances[1])):
        for array in arrays:
            layers.update(content_layers(layout, layout.cell(array.cell_index)))

    results = {}
    for layer in layers:
        info = db.LayerInfo(*layer)
        polygons = differences.shapes.get((name, layer), ([], []))
        area = db.Region()
        for side in polygons:
            for polygon in side:
                area.insert(polygon)
        area += changed_area(old, instances[0], info) + changed_area(new, instances[1], info)
        area.merge()
        xor = flat_inside(old, old_cell, info, area) ^ flat_inside(new, new_cell, info, area)
        texts = differences.texts.get((name, layer), ([], []))
        vias = [members_on(layout, [array for array in arrays if is_via(layout.cell(array.cell_index))], info)
                for layout, arrays in ((old, instances[0]), (new, instances[1]))]
        placements = [members_on(layout, [array for array in arrays if not is_via(layout.cell(array.cell_index))], info)
                      for layout, arrays in ((old, instances[0]), (new, instances[1]))]
        results[layer] = {
            "xor": xor,
            "shapes": len(polygons[0]) + len(polygons[1]),
            "vias": sum(vias),
            "placements": sum(placements),
            "labels": len(texts[0]) + len(texts[1]),
        }
    return results


# A layer whose shapes were only redrawn, with the same merged area, keeps its
# mask. A changed placement counts on every layer of its cell, even where the
# merged layer stays the same, because no cell may move in a metal-only change.
def layer_differs(result):
    return not result["xor"].is_empty() or result["placements"] > 0 or result["labels"] > 0


# REPORT
def micrometres(box, dbu):
    return f"({box.left * dbu:.4f}, {box.bottom * dbu:.4f}; {box.right * dbu:.4f}, {box.top * dbu:.4f})"


def placement_text(layout, array):
    text = f"{layout.cell(array.cell_index).name} {array.cplx_trans.to_s(False, layout.dbu)}"
    if array.size() > 1:
        text += f" array of {array.size()}"
    return text


def top_shape_counts(layout, top):
    counts = Counter()
    for index in layout.layer_indexes():
        counts[layer_key(layout.get_info(index))] += top.shapes(index).size()
    vias = {index for index in top.each_child_cell() if is_via(layout.cell(index))}
    via_members = Counter()
    for instance in top.each_inst():
        if instance.cell_index in vias:
            via_members[instance.cell_index] += instance.size()
    for via, members in via_members.items():
        for index in layout.layer_indexes():
            counts[layer_key(layout.get_info(index))] += members * layout.cell(via).shapes(index).size()
    return counts


def layer_text(layer, labels):
    label = labels.get(layer)
    return f"{layer[0]}/{layer[1]} ({label})" if label else f"{layer[0]}/{layer[1]}"


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two top-level GDS files")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("top")
    parser.add_argument("--allowed", help="layers that may differ, as L/D or layer names, separated by commas")
    parser.add_argument("--layer-properties", type=Path, help="KLayout .lyp for layer names (default: the platform's)")
    parser.add_argument("--technology", type=Path, help="KLayout .lyt whose LEF/DEF layer map names layers (default: the platform's)")
    parser.add_argument("--details", type=int, default=12, help="placements and cells listed one by one")
    arguments = parser.parse_args()
    started = time.time()

    labels, aliases = read_layer_names(arguments.layer_properties, arguments.technology)
    allowed = parse_allowed(arguments.allowed, aliases) if arguments.allowed is not None else None

    old, old_top = read_layout(arguments.old, arguments.top)
    new, new_top = read_layout(arguments.new, arguments.top)
    dbu = old.dbu
    if abs(new.dbu - dbu) > 1e-12:
        fail(f"the database units differ, {dbu} and {new.dbu} um")
    differences = compare(old_top, new_top)
    print(f"compared cell by cell in {time.time() - started:.1f} s")

    # CELLS
    old_cells = {old.cell(index).name for index in old_top.called_cells()}
    new_cells = {new.cell(index).name for index in new_top.called_cells()}
    print(f"\nCELLS\ncells below {arguments.top}: {len(old_cells)} old, {len(new_cells)} new, {len(old_cells & new_cells)} in both")
    cell_layers = defaultdict(list)
    for side, layout, word in ((0, old, "old"), (1, new, "new")):
        for name in sorted(differences.cells_only[side]):
            cell = layout.cell(name)
            layers = content_layers(layout, cell)
            kind = "via cell" if is_via(cell) else "cell"
            print(f"{kind} only in {word}: {name} on {', '.join(layer_text(layer, labels) for layer in layers) or 'no layer'}")
            for layer in layers:
                cell_layers[layer].append(name)

    changed_cells = sorted({cell for cell, layer in differences.shapes} | {cell for cell, layer in differences.texts}
                           | set(differences.instances))
    results = {}
    for name in changed_cells:
        if name == arguments.top or (name in old_cells and name in new_cells):
            results[name] = compare_cell(name, old, new, differences)
    inner = [name for name in results if name != arguments.top]
    if not inner:
        print(f"cells below {arguments.top} that differ: none")
    for name in inner:
        for layer, result in sorted(results[name].items()):
            kind = "via cell" if is_via(old.cell(name)) else "cell"
            print(f"{kind} {name} differs on {layer_text(layer, labels)}: xor {result['xor'].area() * dbu * dbu:.6f} um2 "
                  f"at {micrometres(result['xor'].bbox(), dbu)}, {result['shapes']} shapes, {result['vias']} vias, "
                  f"{result['placements']} placements, {result['labels']} labels")
            if layer_differs(result):
                cell_layers[layer].append(name)

    # TOP PLACEMENTS
    instances = differences.instances.get(arguments.top, ([], []))
    print("\nTOP PLACEMENTS")
    for kind, select in (("cells", lambda cell: not is_via(cell)), ("vias", is_via)):
        chosen = [[array for array in arrays if select(layout.cell(array.cell_index))]
                  for layout, arrays in ((old, instances[0]), (new, instances[1]))]
        print(f"{kind}: {sum(array.size() for array in chosen[0])} placements only in old, "
              f"{sum(array.size() for array in chosen[1])} only in new")
        per_cell = Counter()
        for side, layout in ((0, old), (1, new)):
            for array in chosen[side]:
                per_cell[(layout.cell(array.cell_index).name, side)] += array.size()
        for cell_name in sorted({cell_name for cell_name, side in per_cell}):
            print(f"  {cell_name:40} {per_cell[(cell_name, 0)]:6} old {per_cell[(cell_name, 1)]:6} new")
        if kind == "cells":
            for side, layout, word in ((0, old, "old"), (1, new, "new")):
                for array in chosen[side][:arguments.details]:
                    print(f"  only in {word}: {placement_text(layout, array)}")
                if len(chosen[side]) > arguments.details:
                    print(f"  only in {word}: {len(chosen[side]) - arguments.details} more")

    # TOP LAYERS
    old_counts = top_shape_counts(old, old_top)
    new_counts = top_shape_counts(new, new_top)
    all_layers = sorted(set(old_counts) | set(new_counts))
    top_results = results.get(arguments.top, {})
    print(f"\nTOP LAYERS\nShapes are the top's own shapes and those of its vias. The xor is that of the merged layer, "
          f"flat under the top,\ninside the area of the differing shapes and placements. Other counts the shapes, vias, "
          f"placements and labels\nfound in one file only, and the cells that differ or are new.")
    header = f"{'layer':8} {'name':16} {'shapes old':>11} {'shapes new':>11} {'xor um2':>12}  {'xor bbox um':44} {'differs':7} other"
    print(header)
    print("-" * len(header))
    differing = []
    for layer in all_layers:
        result = top_results.get(layer)
        xor = result["xor"] if result else db.Region()
        other = []
        if result:
            for word in ("shapes", "vias", "placements", "labels"):
                if result[word]:
                    other.append(f"{result[word]} {word}")
        if layer in cell_layers:
            other.append(f"cells {', '.join(sorted(set(cell_layers[layer])))}")
        differs = bool(result and layer_differs(result)) or layer in cell_layers
        if differs:
            differing.append(layer)
        bbox = micrometres(xor.bbox(), dbu) if not xor.is_empty() else "-"
        print(f"{layer[0]:>3}/{layer[1]:<4} {labels.get(layer, '-'):16} {old_counts.get(layer, 0):11} {new_counts.get(layer, 0):11} "
              f"{xor.area() * dbu * dbu:12.6f}  {bbox:44} {'yes' if differs else 'no':7} {', '.join(other)}")

    # VERDICT
    print(f"\ncompared in {time.time() - started:.1f} s")
    listed = ", ".join(layer_text(layer, labels) for layer in differing)
    if allowed is None:
        print(f"VERDICT {len(differing)} layers differ{': ' + listed if differing else ''}")
        return 0
    outside = [layer for layer in differing if layer not in allowed]
    if outside:
        print(f"VERDICT FAIL {len(differing)} layers differ: {listed}. Outside --allowed: "
              f"{', '.join(layer_text(layer, labels) for layer in outside)}")
        return 1
    print(f"VERDICT PASS {len(differing)} layers differ{': ' + listed if differing else ''}, all within --allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
