import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
tech = database.getTech()
release = int(os.environ["RELEASE"], 0)
reroute = os.environ.get("REROUTE_NETS", "").split()


def fail(text):
    sys.exit(f"release change: {text}")


def tie_value(inst):
    master = inst.getMaster().getName()
    if master.startswith("TIEHI"):
        return 1
    if master.startswith("TIELO"):
        return 0
    return None


def output_term(inst):
    terms = [term for term in inst.getITerms() if term.isOutputSignal()]
    if len(terms) != 1:
        fail(f"{inst.getName()} has {len(terms)} signal outputs")
    return terms[0]


# The flops have QN only. The stored value's polarity at a port is the
# parity of the inverters between QN and the port.
def inversions_to_port(net, port):
    count = 0
    while port not in [term.getName() for term in net.getBTerms()]:
        following = None
        for term in net.getITerms():
            kind = re.match(r"(BUF|INV|HB)", term.getInst().getMaster().getName())
            if term.isInputSignal() and kind:
                following = output_term(term.getInst()).getNet()
                count += kind.group(1) == "INV"
        if following is None:
            fail(f"no buffer path from {net.getName()} to {port}")
        net = following
    return count


def register(name):
    pattern = re.compile(re.escape(name.replace("[", "\\[").replace("]", "\\]")) + r"\$_")
    found = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} registers match {name}")
    return found[0]


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# WIRE SHAPES
def via_boxes(via, placed):
    x = placed.xMin() - via.getBBox().xMin()
    y = placed.yMin() - via.getBBox().yMin()
    for box in via.getBoxes():
        yield box.getTechLayer(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                yield from via_boxes(shape.shape.getTechVia() or shape.shape.getVia(), shape.shape.getBox())
            else:
                yield shape.shape.getTechLayer(), shape.shape.getBox()


def overlaps(a, b, margin):
    return (a.xMin() - margin < b.xMax() and b.xMin() < a.xMax() + margin
            and a.yMin() - margin < b.yMax() and b.yMin() < a.yMax() + margin)


# FREE ACCESS POINT
# A spare's output pin is reachable when some M2 track over its M1 shape
# takes a VIA12 whose M2 and V1 shapes keep their spacing to every other
# net's wires and to the rails. The router's pin access in the route stage
# decides; this check stops the change before it if no place is free.
def free_access(term):
    via = tech.findVia("VIA12")
    pin = term.getBBox()
    area = odb.Rect(pin.xMin() - 1000, pin.yMin() - 1000, pin.xMax() + 1000, pin.yMax() + 1000)
    others = []
    for net in block.getNets():
        if net == term.getNet():
            continue
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    if not overlaps(rect, area, 0):
                        continue
                    if box.isVia():
                        others += list(via_boxes(box.getTechVia() or box.getBlockVia(), rect))
                    else:
                        others.append((box.getTechLayer(), rect))
        else:
            others += [(layer, box) for layer, box in wire_shapes(net) if overlaps(box, area, 0)]
    x = (pin.xMin() + pin.xMax()) // 2
    tracks = block.findTrackGrid(tech.findLayer("M2")).getGridY()
    free = []
    for y in tracks:
        if not pin.yMin() <= y <= pin.yMax():
            continue
        clear = True
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer.getName() not in ("V1", "M2"):
                continue
            placed = odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            if any(other_layer.getName() == layer.getName() and overlaps(placed, other, layer.getSpacing())
                   for other_layer, other in others):
                clear = False
        if clear:
            free.append(y)
    return free


# RELEASE BITS
# The tie in use is found from the net on B1 of each bit's AO22, never from
# its name, since a change swaps the roles of the two ties of a bit.
bits = []
for bit in range(16):
    gate = block.findInst(f"u_axi/core_id_rdata_{bit}_gate")
    if gate is None or not gate.getMaster().getName().startswith("AO22"):
        fail(f"bit {bit} has no AO22 gate")
    net = gate.findITerm("B1").getNet()
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or tie_value(drivers[0].getInst()) is None:
        fail(f"bit {bit}: {net.getName()} is not driven by one tie")
    tie = drivers[0].getInst()
    flop = register(f"u_axi/rdata[{bit}]")
    parity = inversions_to_port(flop.findITerm("QN").getNet(), f"s_axi_rdata[{bit}]") & 1
    bits.append({"bit": bit, "net": net, "tie": tie, "parity": parity, "gate": gate})


def read_release():
    value = 0
    for entry in bits:
        driver = [term for term in entry["net"].getITerms() if term.isOutputSignal()][0].getInst()
        value |= (tie_value(driver) ^ (1 - entry["parity"])) << entry["bit"]
    return value


before = read_release()
print(f"release field before the change: 0x{before:04x}")

changed = []
added = []
removed = []
for entry in bits:
    bit, net, tie = entry["bit"], entry["net"], entry["tie"]
    wanted = ((release >> bit) & 1) ^ (1 - entry["parity"])
    if tie_value(tie) == wanted:
        continue
    # The spare is the nearest open tie of the wanted value.
    here = centre(tie.getBBox())
    spares = []
    for inst in block.getInsts():
        if tie_value(inst) != wanted or output_term(inst).getNet() is not None:
            continue
        x, y = centre(inst.getBBox())
        spares.append((abs(x - here[0]) + abs(y - here[1]), inst))
    if not spares:
        fail(f"bit {bit}: no open tie of value {wanted}")
    distance, spare = min(spares, key=lambda item: item[0])
    if distance > 3000:
        fail(f"bit {bit}: the nearest open tie {spare.getName()} lies {distance / 1000} um away")
    free = free_access(output_term(spare))
    if not free:
        fail(f"bit {bit}: {spare.getName()} has no free access point under the wiring")
    print(f"bit {bit}: {net.getName()} moves from {tie.getName()} to {spare.getName()}, "
          f"{distance / 1000:.3f} um apart, {len(free)} free M2 tracks over its pin")
    output_term(tie).disconnect()
    output_term(spare).connect(net)
    changed.append(net.getName())
    added.append(spare.getName())
    removed.append(tie.getName())

after = read_release()
print(f"release field after the change: 0x{after:04x}")
if after != release:
    fail(f"the release field reads 0x{after:04x}, not 0x{release:04x}")
if not changed:
    fail("no bit changes")

# OLD WIRES
for name in reroute:
    if block.findNet(name) is None:
        fail(f"net {name} not found")
for name in changed + reroute:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setWireOrdered(False)

# RECORD
with open(os.environ["CHANGE_NETS"], "w") as output:
    output.write("\n".join(sorted(changed + reroute)) + "\n")
with open(os.environ["CHANGE_CELLS"], "w") as output:
    for name in sorted(added):
        output.write(f"cell added {name}\n")
    for name in sorted(removed):
        output.write(f"cell removed {name}\n")
    for name in sorted(changed):
        output.write(f"net changed {name}\n")
    for name in sorted(reroute):
        output.write(f"net rerouted {name}\n")
    for entry in bits:
        driver = [term for term in entry["net"].getITerms() if term.isOutputSignal()][0].getInst()
        output.write(f"release {entry['bit']} {(release >> entry['bit']) & 1} {entry['gate'].getName()} "
                     f"{driver.getName()} {driver.getMaster().getName()}\n")
print(f"change: {len(changed)} bits moved to their spare ties, {len(reroute)} nets rerouted as they were")
odb.write_db(database, os.environ["OUTPUT_DB"])
