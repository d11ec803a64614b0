import os
import re
import sys

import odb

LEVELS = {
    "spin_tile": {"flow": "tile", "top_layer": "M6", "supply_layer": "M6", "chains": 4},
    "ising_core": {"flow": "top", "top_layer": "M7", "supply_layer": "M9", "chains": 3},
}

TILE_UTILIZATION = 0.52

# Placement removes synthesis buffers, so the netlist's own cells fall by a
# point or so from the floorplan's figure.
UTILIZATION_TOLERANCE = 0.02
TILE_ASPECT = 1.2
KEEPOUT_UM = 30.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
CHANNEL_UM = 12.0
TILE_ORIENTATIONS = {"south-west": "R0", "south-east": "MY", "north-west": "MX", "north-east": "R180"}
WEST_PINS = r"link_"
SOUTH_PINS = r"s_axi_|core_run$|core_irq$|core_clk$|axi_clk$|core_rst_n$|axi_rst_n$|scan_en$|test_mode$|scan_in|scan_out"

# The reset synchronizers are the only flops left out of scan, because no
# ASAP7 scan flop has an asynchronous reset.
RESET_STAGES = r"reset.*(first|second)_stage"


# openroad -python turns sys.exit into a traceback, so leave directly.
def stop(message, code):
    print(message, flush=True)
    os._exit(code)


if len(sys.argv) not in (3, 4) or sys.argv[2] not in LEVELS:
    stop(f"usage: openroad -python {sys.argv[0]} DATABASE spin_tile|ising_core [FLOW_FOLDER]", 2)
database, level = sys.argv[1:3]
target = LEVELS[level]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
flow_folder = sys.argv[3] if len(sys.argv) == 4 else os.path.join(root, "flow", target["flow"])

if not os.path.isfile(database) or not os.path.isdir(flow_folder):
    stop(f"FAIL {level}: cannot read {database} or {flow_folder}", 1)
db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
tech = db.getTech()
micron = tech.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# The flow sets its routing layers in its Tcl stages or in config.mk.
routing_settings = []
for name in sorted(os.listdir(flow_folder)):
    if not os.path.isfile(os.path.join(flow_folder, name)):
        continue
    with open(os.path.join(flow_folder, name)) as handle:
        for line in handle:
            for match in re.finditer(r"set_routing_layers.*?-(signal|clock)\s+(M\d+)-(M\d+)|MAX_ROUTING_LAYER\s*\??=\s*(M\d+)", line):
                routing_settings.append((name, match.group(3) or match.group(4)))


def um(value):
    return value / micron


def width(rect):
    return rect.xMax() - rect.xMin()


def height(rect):
    return rect.yMax() - rect.yMin()


def center_x(rect):
    return (rect.xMin() + rect.xMax()) / 2


def center_y(rect):
    return (rect.yMin() + rect.yMax()) / 2


def area(rect):
    return um(width(rect)) * um(height(rect))


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def level_of(layer_name):
    return tech.findLayer(layer_name).getRoutingLevel()


def is_physical(inst):
    master = inst.getMaster()
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def macros(pattern):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock() and re.search(pattern, inst.getMaster().getName())]


def pin_side(inst):
    box = inst.getBBox()
    pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
    middle = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    return "east" if middle > (box.xMin() + box.xMax()) / 2 else "west"


def signal_pins():
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                yield term.getName(), box


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def driver_through_buffers(net):
    # Walk back through buffers and inverters to the driving flop, block or port.
    for _ in range(50):
        if net is None:
            return None
        if net.getBTerms() and not any(t.isOutputSignal() for t in net.getITerms()):
            return net.getBTerms()[0]
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()):
            return drivers[0]
        net = [t for t in inst.getITerms() if t.isInputSignal()][0].getNet()
    return None


def clock_root(inst):
    term = inst.findITerm("CLK")
    for _ in range(50):
        driver = driver_through_buffers(term.getNet())
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver.getName() if driver else None
        term = driver.getInst().findITerm("CLK")
        if term is None:
            return None
    return None


# CHECKS
def check_utilization():
    core_width, core_height = um(width(core)), um(height(core))
    used = sum(area(inst.getBBox()) for inst in block.getInsts()
               if not is_physical(inst) and inst.getSourceType() not in ("TIMING", "DIST"))
    utilization = used / (core_width * core_height)
    figure = f"{utilization:.1%} of a {core_width:.1f} x {core_height:.1f} um core"
    if level == "ising_core":
        if abs(width(die) - height(die)) > 0.01 * width(die):
            return [f"die {um(width(die)):.1f} x {um(height(die)):.1f} um is not square"], figure
        return [], figure
    faults = []
    if abs(core_height / core_width - TILE_ASPECT) > 0.02 * TILE_ASPECT:
        faults.append(f"core height to width {core_height / core_width:.3f}, target {TILE_ASPECT}")
    if abs(utilization - TILE_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {figure}, target {TILE_UTILIZATION:.0%}")
    return faults, figure


def check_keepout():
    if level != "ising_core":
        return [], "none at this level"
    side = int(KEEPOUT_UM * micron)
    region = odb.Rect(die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())
    faults = [f"cell {inst.getName()} in the keep-out" for inst in block.getInsts() if overlaps(inst.getBBox(), region)]
    if not any(not blockage.isSoft() and contains(blockage.getBBox(), region) for blockage in block.getBlockages()):
        faults.append("no hard placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        boxes = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == layer]
        if not any(contains(box, region) for box in boxes):
            faults.append(f"no {layer} routing blockage covers the keep-out")
    for net in block.getNets():
        for special in net.getSWires():
            for wire in special.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(wire, region):
                    faults.append(f"{net.getName()} wire on {wire.getTechLayer().getName()} in the keep-out")
    return faults, f"{KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um at ({um(region.xMin()):.1f}, {um(region.yMin()):.1f})"


def check_pins():
    faults = []
    count = 0
    for name, box in signal_pins():
        count += 1
        edge = edge_of(box)
        if level == "spin_tile":
            north_third = die.yMin() + 2 * height(die) / 3
            layer = box.getTechLayer().getName()
            if edge != "east" or box.yMin() < north_third or layer != "M4":
                faults.append(f"{name} on {layer} at the {edge} edge, y {um(box.yMin()):.1f} um")
        else:
            wanted = "west" if re.match(WEST_PINS, name) else "south" if re.match(SOUTH_PINS, name) else "unknown"
            if edge != wanted:
                faults.append(f"{name} at the {edge} edge, wanted {wanted}")
    if count == 0:
        faults.append("no signal pins")
    return faults, f"{count} pin shapes"


def check_macros():
    faults = []
    if level == "spin_tile":
        coupling = macros(r"^fakeram_256x64$")
        if len(coupling) != 8:
            faults.append(f"{len(coupling)} coupling macros, planned 8")
        faults += [f"{inst.getName()} pins face {pin_side(inst)}" for inst in coupling if pin_side(inst) != "west"]
        return faults, f"{len(coupling)} coupling macros"
    tiles = macros(r"^spin_tile$")
    if len(tiles) != 4:
        return [f"{len(tiles)} tiles, planned 4"], ""
    middle_x = sum(center_x(t.getBBox()) for t in tiles) / 4
    middle_y = sum(center_y(t.getBBox()) for t in tiles) / 4
    for tile in tiles:
        corner = ("north" if center_y(tile.getBBox()) > middle_y else "south") + "-" + ("east" if center_x(tile.getBBox()) > middle_x else "west")
        if tile.getOrient() != TILE_ORIENTATIONS[corner]:
            faults.append(f"{tile.getName()} {corner} is {tile.getOrient()}, wanted {TILE_ORIENTATIONS[corner]}")
    others = macros(r"^(fakeregfile_64x64|fakeram7_2048x39)$")
    if len(others) != 3:
        faults.append(f"{len(others)} FIFO and map macros, planned 3")
    faults += [f"{inst.getName()} pins face {pin_side(inst)}" for inst in others if pin_side(inst) != "east"]
    return faults, ", ".join(f"{t.getName()} {t.getOrient()}" for t in sorted(tiles, key=lambda t: t.getName()))


def check_channels():
    if level != "ising_core":
        return [], "none at this level"
    tiles = sorted(macros(r"^spin_tile$"), key=lambda t: (center_y(t.getBBox()), center_x(t.getBBox())))
    if len(tiles) != 4:
        return [f"{len(tiles)} tiles, planned 4"], ""
    south_west, south_east, north_west, north_east = [t.getBBox() for t in tiles]
    gaps = {
        "south": south_east.xMin() - south_west.xMax(),
        "north": north_east.xMin() - north_west.xMax(),
        "west": north_west.yMin() - south_west.yMax(),
        "east": north_east.yMin() - south_east.yMax(),
    }
    faults = [f"{name} channel {um(gap):.2f} um" for name, gap in gaps.items() if not 0 < um(gap) <= CHANNEL_UM]
    return faults, ", ".join(f"{name} {um(gap):.2f} um" for name, gap in gaps.items())


def check_layers():
    faults = [f"{name} routes to {layer}, above {target['top_layer']}" for name, layer in routing_settings
              if level_of(layer) > level_of(target["top_layer"])]
    if not routing_settings:
        faults.append(f"no routing layer setting in {flow_folder}")
    for name, box in signal_pins():
        if level_of(box.getTechLayer().getName()) > level_of(target["top_layer"]):
            faults.append(f"pin {name} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        limit = target["supply_layer"] if net.isSpecial() else target["top_layer"]
        for special in net.getSWires():
            for wire in special.getWires():
                if not wire.isVia() and level_of(wire.getTechLayer().getName()) > level_of(limit):
                    faults.append(f"{net.getName()} on {wire.getTechLayer().getName()}")
                    break
    layers = sorted({layer for _, layer in routing_settings}, key=level_of)
    return faults, f"flow routes to {', '.join(layers) or 'nothing'}, supplies to {target['supply_layer']}"


def key_of(driver):
    if isinstance(driver, odb.dbBTerm):
        return driver.getName()
    return f"{driver.getInst().getName()}/{driver.getMTerm().getName()}" if driver else None


def check_chains():
    faults = []
    details = []
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    for inst in flops:
        if inst not in scan and not (level == "ising_core" and re.search(RESET_STAGES, inst.getName())):
            details.append(f"{inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")

    # Each scan input, flop output and tile scan output feeds exactly one successor.
    following = {}
    successors = [(inst.getName(), inst.findITerm("SI").getNet()) for inst in scan]
    successors += [(term.getName(), term.getNet()) for term in block.getBTerms() if term.getName().startswith("scan_out")]
    for tile in macros(r"^spin_tile$"):
        successors += [(f"{tile.getName()}/{t.getMTerm().getName()}", t.getNet()) for t in tile.getITerms() if t.getMTerm().getName().startswith("scan_in")]
    for name, net in successors:
        key = key_of(driver_through_buffers(net))
        if key is None or key in following:
            details.append(f"{name} is not on a chain")
        else:
            following[key] = name
    for inst in scan:
        enable = driver_through_buffers(inst.findITerm("SE").getNet())
        if not isinstance(enable, odb.dbBTerm) or enable.getName() != "scan_en":
            details.append(f"{inst.getName()} SE is not on scan_en")

    by_name = {inst.getName(): inst for inst in scan}
    chains = []
    through_tiles = 0
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in"):
            continue
        name = following.get(term.getName())
        if name in by_name:
            length, domains = 0, set()
            while name in by_name and length <= len(scan):
                length += 1
                domains.add(clock_root(by_name[name]))
                name = following.get(f"{name}/QN", following.get(f"{name}/Q"))
            chains.append(length)
            if len(domains) != 1:
                faults.append(f"chain from {term.getName()} crosses clocks {sorted(map(str, domains))}")
        elif name and "/scan_in" in name:
            through_tiles += 1
            name = following.get(name.replace("/scan_in", "/scan_out"))
        if not (name or "").startswith("scan_out"):
            details.append(f"chain from {term.getName()} ends at {name}, not at a scan output")
    if sum(chains) != len(scan):
        faults.append(f"{len(scan) - sum(chains)} of {len(scan)} scan flops not on a chain from a scan input")
    if len(chains) != target["chains"]:
        faults.append(f"{len(chains)} chains of own flops, planned {target['chains']}")
    if level == "ising_core" and through_tiles != 16:
        faults.append(f"{through_tiles} tile chains brought out, planned 16")
    figure = f"{len(chains)} chains of {chains} flops" + (f", {through_tiles} tile chains" if level == "ising_core" else "")
    faults += details[:10] + ([f"and {len(details) - 10} more"] if len(details) > 10 else [])
    return faults, figure


checks = {
    "utilization": check_utilization,
    "keep-out": check_keepout,
    "pin sides": check_pins,
    "macros": check_macros,
    "channels": check_channels,
    "routing layers": check_layers,
    "chains": check_chains,
}

failed = 0
for name, check in checks.items():
    try:
        faults, figure = check()
    except Exception as error:
        faults, figure = [f"could not run: {error!r}"], ""
    print(f"{'FAIL' if faults else 'PASS'} {level} {name}: {figure}")
    for fault in faults:
        print(f"    {fault}")
    failed += bool(faults)
stop(f"{len(checks) - failed} passed, {failed} failed", 1 if failed else 0)
