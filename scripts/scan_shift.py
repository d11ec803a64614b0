#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 10
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<punct>[(){},;.=:\#])
""", re.X)


class ChainError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD writes.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule":
            if statement:
                yield statement
            yield [("name", "endmodule")]
            statement = []
        elif kind == "punct" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))


def bit_range(select):
    bounds = [int(value) for value in select.strip("[]").split(":")]
    if len(bounds) == 1:
        return [bounds[0]]
    first, last = bounds
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def expand(module, items):
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        position += 1
        if kind == "number":
            width, digits = value.split("'")
            width = int(width) if width else 32
            number = int(re.sub(r"[^0-9a-fA-F]", "", digits[1:]) or "0", {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()])
            bits += [f"const{(number >> index) & 1}" for index in reversed(range(width))]
        elif kind in ("name", "escaped"):
            if position < len(items) and items[position][0] == "select":
                bits += [f"{value}[{index}]" for index in bit_range(items[position][1])]
                position += 1
            elif value in module.ranges:
                bits += [f"{value}[{index}]" for index in module.ranges[value]]
            else:
                bits.append(value)
    return bits


def read_netlist(path, modules):
    module = None
    for statement in statements(Path(path).read_text()):
        head = statement[0][1] if statement else ""
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            module.ports = [value for kind, value in statement[2:] if kind in ("name", "escaped")]
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            select = None
            for kind, value in statement[1:]:
                if kind == "select":
                    select = bit_range(value)
                elif kind in ("name", "escaped"):
                    if select:
                        module.ranges[value] = select
                    if head != "wire":
                        module.direction[value] = head
        elif head == "assign":
            split = statement.index(("punct", "="))
            left = expand(module, statement[1:split])
            right = expand(module, statement[split + 1:])
            module.assigns += list(zip(left, right))
        else:
            read_instance(module, statement)


def read_instance(module, statement):
    master = statement[0][1]
    position = 1
    if statement[position] == ("punct", "#"):
        depth = 0
        while True:
            value = statement[position][1]
            depth += value == "("
            depth -= value == ")"
            position += 1
            if depth == 0 and value == ")":
                break
    name = statement[position][1]
    pins = {}
    items = statement[position + 2:-1]
    index = 0
    while index < len(items):
        if items[index] == ("punct", "."):
            pin = items[index + 1][1]
            depth = 0
            start = index + 2
            index = start
            while True:
                value = items[index][1]
                depth += value == "("
                depth -= value == ")"
                index += 1
                if depth == 0:
                    break
            inner = [item for item in items[start + 1:index - 1] if item[0] != "punct" or item[1] not in "{},"]
            pins[pin] = expand(module, inner)
        else:
            index += 1
    module.instances.append((master, name, pins))


def read_cell_ports(path):
    ports = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            name = match.group(1)
            ports[name] = {}
        match = re.match(r"\s*(input|output)\s+(?:\[[^]]*\]\s*)?([\w,\s]+);", line)
        if match and name:
            for port in match.group(2).split(","):
                ports[name][port.strip()] = match.group(1)
    return ports


# DESIGN GRAPH
class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.drivers = {}
        self.connections = {}
        self.conflicts = []
        for module in modules.values():
            self.index(module)

    def port_bits(self, module, port):
        if port in module.ranges:
            return [f"{port}[{index}]" for index in module.ranges[port]]
        return [port]

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin)
        return self.cells.get(master, {}).get(pin)

    def index(self, module):
        drivers = {}
        connections = {}

        def drive(net, driver):
            if net in drivers:
                self.conflicts.append(f"{net} in {module.name} has more than one driver")
            drivers[net] = driver

        for port, direction in module.direction.items():
            if direction == "input":
                for bit in self.port_bits(module, port):
                    drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                if master in self.modules:
                    child = self.modules[master]
                    pin_bits = self.port_bits(child, pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(nets)))]
                for pin_bit, net in zip(pin_bits, nets):
                    connections[(name, pin_bit)] = net
                    if self.pin_direction(master, pin) == "output":
                        drive(net, ("instance", name, master, pin_bit))
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections

    def instances(self, module_name, path=""):
        for master, name, pins in self.modules[module_name].instances:
            if master in self.modules:
                yield from self.instances(master, f"{path}{name}.")
            else:
                yield path + name, master

    # The walk goes backward from a net through assigns, module ports and the
    # cells that step lets through, and ends at an input of the top.
    def walk(self, context, net, step):
        seen = set()
        while True:
            module_name, path, stack = context
            if (path, net) in seen:
                raise ChainError(f"loop at {path}{net}")
            seen.add((path, net))
            driver = self.drivers[module_name].get(net)
            if driver is None:
                raise ChainError(f"{path}{net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
            elif driver[0] == "port" and not stack:
                return net
            elif driver[0] == "port":
                parent, parent_path, instance = stack[-1]
                context = (parent, parent_path, stack[:-1])
                net = self.connections[parent][(instance, net)]
            elif driver[2] in self.modules:
                _, name, master, pin = driver
                context = (master, f"{path}{name}.", stack + [(module_name, path, name)])
                net = pin
            else:
                _, name, master, pin = driver
                pin = step(path, name, master)
                net = self.connections[module_name].get((name, pin))
                if net is None:
                    raise ChainError(f"{path}{name} ({master}) has {pin} unconnected")
            if net.startswith("const"):
                raise ChainError(f"a net of {path or 'the top'} is tied to {net[5]}")


# CHAINS
def trace_chain(design, output_bit, flops):
    inversions = 0

    def step(path, name, master):
        nonlocal inversions
        if SCAN_FLOP.match(master):
            flops.append(path + name)
            inversions += 1
            return "SI"
        if BUFFER.match(master):
            return "A"
        if INVERTER.match(master):
            inversions += 1
            return "A"
        raise ChainError(f"the chain passes through {path}{name} ({master})")

    start = design.walk((design.top, "", []), output_bit, step)
    flops.reverse()
    return start, inversions % 2


# Traces a clock or scan enable pin back to a port of the top, through
# buffers and inverters, and for a clock through clock gates.
def trace_control(design, context, net, cache, gates):
    gated = False
    inversions = 0

    def step(path, name, master):
        nonlocal gated, inversions
        if BUFFER.match(master):
            return "A"
        if INVERTER.match(master):
            inversions += 1
            return "A"
        if gates and CLOCK_GATE.match(master):
            gated = True
            return "CLK"
        raise ChainError(f"it passes through {path}{name} ({master})")

    key = (context[1], net)
    if key not in cache:
        cache[key] = (design.walk(context, net, step), gated, inversions % 2)
    return cache[key]


def cell_contexts(design, pattern, module_name, path="", stack=()):
    for master, name, pins in design.modules[module_name].instances:
        if master in design.modules:
            yield from cell_contexts(design, pattern, master, f"{path}{name}.", stack + ((module_name, path, name),))
        elif pattern.match(master):
            yield (module_name, path, list(stack)), name


# TESTBENCH
# A walking one and a walking zero in bytes, then random bits of the chain's own seed.
def stream(length, seed):
    walking = []
    for position in range(8):
        walking += [int(index == position) for index in range(8)]
    for position in range(8):
        walking += [int(index != position) for index in range(8)]
    generator = random.Random(seed)
    return walking + [generator.getrandbits(1) for _ in range(length - len(walking))]


def write_testbench(path, design, chains, settings, clocks, cycles):
    top = design.modules[design.top]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in top.ports:
        direction = top.direction[port]
        width = len(top.ranges.get(port, [0]))
        declaration = f"[{width - 1}:0] " if port in top.ranges else ""
        if direction == "input":
            lines.append(f"  reg {declaration}{port} = {settings.get(port, 0)};")
        else:
            lines.append(f"  wire {declaration}{port};")
    lines.append(f"  {design.top} dut (" + ", ".join(f".{port}({port})" for port in top.ports) + ");")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines.append("")

    for number, chain in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(chain["stream"]))
        lines.append(f"  localparam bit [{cycles - 1}:0] STREAM_{number} = {cycles}'b{bits};")
        lines.append(f"  int wrong_{number} = 0;")
        lines.append(f"  int first_{number} = -1;")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    for number, chain in enumerate(chains):
        lines.append(f"      {chain['input']} = STREAM_{number}[t];")
    lines.append(f"      #{PERIOD_NS / 2 - 1};")
    for number, chain in enumerate(chains):
        length = len(chain["flops"])
        lines.append(f"      if (t >= {length} && {chain['output']} !== (STREAM_{number}[t - {length}] ^ 1'b{chain['parity']})) begin")
        lines.append(f"        wrong_{number}++;")
        lines.append(f"        if (first_{number} < 0) first_{number} = t;")
        lines.append("      end")
    lines.append(f"      #{PERIOD_NS / 2 + 1};")
    lines.append("    end")
    for number, chain in enumerate(chains):
        checked = cycles - len(chain["flops"])
        lines.append(f"    if (wrong_{number} == 0) $display(\"{chain['output']}: {checked} bits right\");")
        lines.append(f"    else $display(\"{chain['output']}: %0d of {checked} bits wrong, first at cycle %0d\", wrong_{number}, first_{number});")
    total = " + ".join(f"wrong_{number}" for number in range(len(chains)))
    lines.append(f"    if ({total} == 0) $display(\"SCAN PASS\");")
    lines.append("    else $display(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_models(path, modules, cells):
    used = {}
    for module in modules.values():
        for master, name, pins in module.instances:
            if master not in modules:
                used.setdefault(master, pins)
    lines = []
    for master, pins in sorted(used.items()):
        if master in cells:
            continue
        if CLOCK_GATE.match(master):
            # Liberty gives no function for an integrated clock gate.
            lines += [f"module {master} (GCLK, ENA, SE, CLK);",
                      "  output GCLK;",
                      "  input ENA, SE, CLK;",
                      "  reg open;",
                      "  always @(CLK or ENA or SE)",
                      "    if (!CLK)",
                      "      open = ENA | SE;",
                      "  assign GCLK = CLK & open;",
                      "endmodule"]
        elif PHYSICAL.match(master) and not any(pins.values()):
            lines += [f"module {master};", "endmodule"]
        elif KIT_CELL.search(master):
            raise ChainError(f"no model of kit cell {master}")
        else:
            ports = ", ".join(f"input [{max(len(nets), 1) - 1}:0] {pin}" for pin, nets in pins.items())
            lines += [f"module {master} ({ports});", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    modules = {}
    for netlist in arguments.netlists:
        read_netlist(netlist, modules)
    if arguments.top not in modules:
        sys.exit(f"SCAN FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
    cells = read_cell_ports(arguments.cells)
    models = work / "models.v"
    try:
        write_models(models, modules, cells)
    except ChainError as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1
    cells.update(read_cell_ports(models))
    design = Design(modules, cells, arguments.top)
    top = modules[arguments.top]

    settings = {}
    for setting in arguments.set:
        port, value = setting.split("=")
        if top.direction.get(port) != "input":
            sys.exit(f"SCAN FAIL: {arguments.top} has no input {port}")
        settings[port] = int(value)

    outputs = design.port_bits(top, "scan_out")
    chains = []
    problems = list(design.conflicts)
    on_chains = {}
    for output_bit in sorted(outputs, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        flops = []
        try:
            start, parity = trace_chain(design, output_bit, flops)
            expected = output_bit.replace("scan_out", "scan_in")
            if start != expected:
                problems.append(f"{output_bit} starts at {start}, not {expected}")
            chains.append({"output": output_bit, "input": start, "flops": flops, "parity": parity})
        except ChainError as error:
            problems.append(f"{output_bit}: {error}")
        for flop in flops:
            if flop in on_chains:
                problems.append(f"{flop} is on {on_chains[flop]} and {output_bit}")
            on_chains[flop] = output_bit

    # INVENTORY
    # Every scan flop and clock gate takes its test enable from scan_en. A
    # gate whose enable is tied or floating drops shift edges, which an
    # undriven net in Verilator can hide.
    clocks = {}
    clock_cache = {}
    enable_cache = {}
    scan_flops = 0
    for pattern, kind in ((SCAN_FLOP, "flop"), (CLOCK_GATE, "gate")):
        for context, name in cell_contexts(design, pattern, arguments.top):
            module_name, path, _ = context
            cell = path + name
            pins = design.connections[module_name]
            try:
                if (name, "SE") not in pins:
                    raise ChainError("SE is unconnected")
                port, _, inverted = trace_control(design, context, pins[(name, "SE")], enable_cache, False)
                if port != "scan_en" or inverted:
                    raise ChainError(f"SE comes from {'inverted ' if inverted else ''}{port}")
            except ChainError as error:
                problems.append(f"{cell} SE: {error}")
            if kind == "gate":
                continue
            scan_flops += 1
            if cell not in on_chains:
                problems.append(f"{cell} is on no chain")
                continue
            try:
                clocks[cell] = trace_control(design, context, pins[(name, "CLK")], clock_cache, True)[:2]
            except ChainError as error:
                problems.append(f"{cell} CLK: {error}")
    plain = {}
    for name, master in design.instances(arguments.top):
        if PLAIN_FLOP.match(master):
            plain[master] = plain.get(master, 0) + 1
    listed = ", ".join(f"{count} {master}" for master, count in sorted(plain.items()))
    print(f"{arguments.top}: {scan_flops} scan flops, {sum(plain.values())} flops and latches without scan"
          + (f" ({listed})" if listed else ""))
    used_clocks = set()
    for chain in chains:
        domains = sorted({clocks[flop][0] for flop in chain["flops"] if flop in clocks})
        gated = sum(1 for flop in chain["flops"] if clocks.get(flop, ("", False))[1])
        used_clocks.update(domains)
        polarity = "inverted" if chain["parity"] else "true"
        print(f"{chain['input']} to {chain['output']}: {len(chain['flops'])} flops, {gated} behind clock gates, "
              f"clock {' '.join(domains) or 'none'}, output {polarity}")
        if len(domains) != 1:
            problems.append(f"{chain['output']} is clocked by {len(domains)} clocks")
    for problem in problems[:20]:
        print(f"error: {problem}")
    if len(problems) > 20:
        print(f"error: {len(problems) - 20} more")
    if not chains:
        print("SCAN FAIL")
        return 1

    # SIMULATION
    # The chains that could be traced are shifted even after an error above.
    cycles = max(len(chain["flops"]) for chain in chains) + 256
    for number, chain in enumerate(chains):
        chain["stream"] = stream(cycles, number)
    for clock in used_clocks:
        settings.pop(clock, None)
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, design, chains, settings, sorted(used_clocks), cycles)

    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--quiet",
             "-j", str(arguments.threads), "--build-jobs", str(arguments.threads), "-CFLAGS", "-O1",
             "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"),
             str(testbench), *arguments.netlists, arguments.cells, str(models)]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"error: Verilator failed, see {work / 'build.log'}")
            print("SCAN FAIL")
            return 1
    # Flops start from random values, so nothing before a chain's length is judged.
    run = subprocess.run([str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(line for line in lines if not line.startswith("SCAN ")))
    if run.returncode != 0 or not lines or lines[-1] != "SCAN PASS" or problems:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
