#!/usr/bin/env python3
# usage: eco_netlist.py NEW_SYNTH.v LAYOUT.v EDITS.tcl REPORT.txt LEF... LIBERTY...

import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy

sys.setrecursionlimit(100000)

# NETLIST READING


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:]")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def bits_of_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}                 # bit name -> input or output
        self.instances = {}             # name -> (cell, {pin: net})
        self.buses = {}                 # port or wire name -> bit names, most significant first
        self.read(path, directions)
        self.index()

    def expand(self, item):
        if item in self.buses:
            return self.buses[item]
        return [item]

    def read(self, path, directions):
        stream = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        while position < len(stream):
            token = take()
            if token in ("input", "output", "wire", "inout"):
                width = None
                if stream[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    width = (msb, lsb)
                while True:
                    name = take()
                    bits = bits_of_range(name, *width) if width else [name]
                    if width:
                        self.buses[name] = bits
                    if token in ("input", "output"):
                        for bit in bits:
                            self.ports[bit] = token
                    separator = take()
                    if separator == ";":
                        break
            elif token == "module":
                while take() != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token == "assign":
                raise SystemExit(f"eco_netlist: {path}: assign statements are not expected")
            else:
                cell = token
                name = take()
                if take() != "(":
                    raise SystemExit(f"eco_netlist: {path}: cannot read instance {name}")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise SystemExit(f"eco_netlist: {path}: unexpected {token} in {name}")
                    pin = take()
                    take()
                    items = []
                    token = take()
                    if token == "{":
                        while True:
                            token = take()
                            if token == "}":
                                break
                            if token != ",":
                                items.append(token)
                        take()
                    elif token == ")":
                        items = []
                    else:
                        items = [token]
                        take()
                    nets = []
                    for item in items:
                        nets.extend(self.expand(item))
                    if not nets:
                        continue
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        width = len(nets)
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{width - 1 - offset}]"] = net
                take()
                if cell not in directions:
                    raise SystemExit(f"eco_netlist: {path}: no LEF for cell {cell}")
                self.instances[name] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_constant(net):
                    continue
                if DIRECTIONS[cell].get(pin) == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append(("inst", name, pin))


def is_constant(net):
    return re.fullmatch(r"\d+'b[01]", net) is not None


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# CELL KINDS
def function_of(cell):
    match = re.match(r"^(.*?)(?:x\d+(?:p\d+)?|xp\d+)?_ASAP7_75t_(?:R|L|SL)$", cell)
    return match.group(1) if match else cell


def is_boundary(cell):
    return function_of(cell).startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or not cell.endswith(("_R", "_L", "_SL"))


def is_buffer(cell):
    return function_of(cell).startswith(("BUF", "HB"))


def is_inverter(cell):
    return function_of(cell).startswith("INV")


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# FUNCTION
# Every net gets its value over the same set of input patterns, with the registers, SRAM outputs and
# ports as inputs. Some patterns lean to ones or zeros, so that wide AND and OR terms switch too.
PATTERN_GROUPS = ((2048, 0.5), (1024, 0.9), (1024, 0.1), (1024, 0.98), (1024, 0.02))
WIDTH = sum(size for size, _ in PATTERN_GROUPS)
MASK = (1 << WIDTH) - 1
FIRST_GROUP = (1 << PATTERN_GROUPS[0][0]) - 1


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    bits = numpy.concatenate([generator.random(size) < share for size, share in PATTERN_GROUPS])
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = re.sub(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", r"(MASK ^ pins['\1'])", text)
    expression = re.sub(r"(?<![\[\'A-Za-z0-9_])([A-Za-z_][A-Za-z0-9_]*)(?![\]\'A-Za-z0-9_])",
                        lambda m: m.group(1) if m.group(1) in ("MASK", "pins") else f"pins['{m.group(1)}']", expression)
    if "!" in expression or "^" in text:
        raise SystemExit(f"eco_netlist: cannot read the function {text}")
    expression = expression.replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval("lambda pins: " + expression, {"MASK": MASK})


def values(netlist):
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        if is_constant(net):
            result = MASK if net.endswith("1") else 0
        elif net not in netlist.driver:
            result = leaf_value(("undriven", net))
        else:
            source = netlist.driver[net]
            if source[0] == "port":
                result = leaf_value(("port", source[1]))
            else:
                _, name, pin = source
                cell, pins = netlist.instances[name]
                if is_boundary(cell):
                    result = leaf_value(("q", base_name(name), pin))
                else:
                    function = FUNCTIONS.get(cell, {}).get(pin)
                    if function is None:
                        raise SystemExit(f"eco_netlist: no function for {cell}/{pin}")
                    inputs = {p: value(n) for p, n in pins.items() if DIRECTIONS[cell].get(p) != "OUTPUT"}
                    result = function(inputs)
        memo[net] = result
        return result

    return value


def supports(netlist):
    """The registers, SRAM outputs and ports that a net's cone reads."""
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        result = frozenset()
        source = netlist.driver.get(net)
        if is_constant(net) or source is None:
            pass
        elif source[0] == "port":
            result = frozenset([("port", source[1])])
        else:
            _, name, pin = source
            cell, pins = netlist.instances[name]
            if is_boundary(cell):
                result = frozenset([("q", base_name(name), pin)])
            else:
                parts = [support(n) for p, n in pins.items() if DIRECTIONS[cell].get(p) != "OUTPUT"]
                result = frozenset().union(*parts)
        memo[net] = result
        return result

    return support


def rare(value):
    ones = bin(value & FIRST_GROUP).count("1")
    return ones < PATTERN_GROUPS[0][0] // 100 or ones > PATTERN_GROUPS[0][0] * 99 // 100


# Clock pins are left out: the patch changes no clock, and the layout's clock tree is kept. Scan pins
# and the scan outputs are the layout's own.
CLOCK_PINS = ("CLK", "clk")
SCAN_PINS = ("SE", "SI")
SCAN_PORTS = re.compile(r"scan_out\[\d+\]$")


def sinks(netlist):
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if not is_boundary(cell):
            continue
        for pin, net in pins.items():
            if DIRECTIONS[cell].get(pin) != "OUTPUT" and pin not in CLOCK_PINS and pin not in SCAN_PINS:
                result[("inst", base_name(name), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not SCAN_PORTS.match(port):
            result[("port", port)] = port
    return result


# MAIN
def main():
    new_path, layout_path, edits_path, report_path = sys.argv[1:5]
    global DIRECTIONS, FUNCTIONS
    DIRECTIONS = read_lef_directions([path for path in sys.argv[5:] if path.endswith(".lef")])
    FUNCTIONS = read_liberty_functions([path for path in sys.argv[5:] if ".lib" in path])
    new = Netlist(new_path, DIRECTIONS)
    layout = Netlist(layout_path, DIRECTIONS)

    new_signature = values(new)
    layout_signature = values(layout)

    layout_sinks = sinks(layout)
    new_sinks = sinks(new)
    # A sink has changed where its value differs over the patterns, or where its cone reads a
    # register that only the patched netlist has: a difference that needs a rare pattern, such as a
    # carry from a new condition into a counter's upper bits, then still counts.
    layout_bases = {base_name(name) for name, (cell, pins) in layout.instances.items() if is_boundary(cell)}
    new_registers = {("q", base_name(name), pin) for name, (cell, pins) in new.instances.items()
                     if is_boundary(cell) and base_name(name) not in layout_bases
                     for pin in pins if DIRECTIONS[cell].get(pin) == "OUTPUT"}
    new_support = supports(new)

    def reads_new_register(net):
        return not new_registers.isdisjoint(new_support(net))

    changed = sorted(key for key, net in new_sinks.items()
                     if key not in layout_sinks or layout_signature(layout_sinks[key]) != new_signature(net)
                     or reads_new_register(net))
    removed_sinks = sorted(key for key in layout_sinks if key not in new_sinks and key[-1] not in SCAN_PINS)

    # Layout nets by function, preferring a net driven by a logic cell over a buffer's. Nets whose
    # value is nearly constant over the patterns are never taken, since a rare difference may hide.
    layout_by_signature = {}
    for net, source in layout.driver.items():
        if source[0] != "inst":
            continue
        cell = layout.instances[source[1]][0]
        if is_boundary(cell):
            continue
        key = layout_signature(net)
        if rare(key):
            continue
        if key not in layout_by_signature or is_buffer(layout.instances[layout.driver[layout_by_signature[key]][1]][0]):
            layout_by_signature[key] = net

    layout_by_base = {}
    for name, (cell, pins) in layout.instances.items():
        if is_boundary(cell):
            layout_by_base[base_name(name)] = name
    new_by_base = {base_name(name): name for name, (cell, pins) in new.instances.items() if is_boundary(cell)}

    # Input ports as the layout buffers them.
    def layout_input_net(port):
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] == "inst":
            cell, pins = layout.instances[loads[0][1]]
            if is_buffer(cell):
                (output,) = [n for p, n in pins.items() if DIRECTIONS[cell].get(p) == "OUTPUT"]
                return output
        return port

    new_cells = {}                       # name -> (cell, {pin: net})
    new_nets = []
    mapped = {}
    ties = {}

    def new_net(name):
        net = f"eco_{name}"
        new_nets.append(net)
        return net

    def safe(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name)

    def clock_net_for(new_register, clock_pin):
        """The leaf clock net of the nearest-named register on the same clock in the new netlist."""
        clock = new.instances[new_register][1][clock_pin]
        best = None
        best_score = -1
        for load in new.loads[clock]:
            if load[0] != "inst" or load[1] == new_register:
                continue
            base = base_name(load[1])
            if base not in layout_by_base:
                continue
            score = len(_common_prefix(base, base_name(new_register)))
            if score > best_score:
                best = layout_by_base[base]
                best_score = score
        if best is None:
            raise SystemExit(f"eco_netlist: no clocked neighbour for {new_register}")
        pins = layout.instances[best][1]
        return pins[clock_pin], best

    anchors = {}

    def map_net(net):
        """The layout net that carries the new netlist's net."""
        if net in mapped:
            return mapped[net]
        if is_constant(net):
            value = net[-1]
            if value not in ties:
                name = f"eco_tie_{'high' if value == '1' else 'low'}"
                output = new_net(name)
                new_cells[name] = ("TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R",
                                   {"H" if value == "1" else "L": output})
                ties[value] = output
            mapped[net] = ties[value]
            return mapped[net]
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_netlist: {net} has no driver in the new netlist")
        if source[0] == "port":
            result = layout_input_net(source[1])
        else:
            _, name, pin = source
            cell, pins = new.instances[name]
            if is_boundary(cell):
                base = base_name(name)
                if base in layout_by_base:
                    layout_name = layout_by_base[base]
                    result = layout.instances[layout_name][1].get(pin)
                    if result is None:
                        raise SystemExit(f"eco_netlist: {layout_name}/{pin} is unconnected in the layout")
                else:
                    result = add_register(name)[pin]
            else:
                key = new_signature(net)
                if key in layout_by_signature and not reads_new_register(net):
                    result = layout_by_signature[key]
                else:
                    cell_name = f"eco_{safe(name)}"
                    output = new_net(cell_name + "_" + pin)
                    mapped[net] = output
                    connections = {pin: output}
                    new_cells[cell_name] = (cell, connections)
                    for input_pin, input_net in pins.items():
                        if DIRECTIONS[cell].get(input_pin) != "OUTPUT":
                            connections[input_pin] = map_net(input_net)
                    result = output
        mapped[net] = result
        return result

    added_registers = {}

    # The database escapes the brackets of a register's name, as it does for every register that
    # it read from Verilog.
    def add_register(name):
        if name in added_registers:
            return added_registers[name]
        cell, pins = new.instances[name]
        outputs = {}
        connections = {}
        added_registers[name] = outputs
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        new_cells[escaped] = (cell, connections)
        for pin, net in pins.items():
            if DIRECTIONS[cell].get(pin) == "OUTPUT":
                outputs[pin] = new_net(safe(name) + "_" + pin)
                connections[pin] = outputs[pin]
        for pin, net in pins.items():
            if DIRECTIONS[cell].get(pin) == "OUTPUT":
                continue
            if pin == "CLK":
                connections[pin], anchors[escaped] = clock_net_for(name, pin)
            else:
                connections[pin] = map_net(net)
        return outputs

    # SINKS
    reconnections = []
    for key in changed:
        if key[0] == "port":
            port = key[1]
            driver = layout.driver.get(port)
            if driver is None or driver[0] != "inst" or not is_buffer(layout.instances[driver[1]][0]):
                raise SystemExit(f"eco_netlist: output port {port} has no buffer in the layout")
            buffer_cell, buffer_pins = layout.instances[driver[1]]
            (input_pin,) = [p for p in buffer_pins if DIRECTIONS[buffer_cell].get(p) != "OUTPUT"]
            reconnections.append((driver[1], input_pin, map_net(new_sinks[key])))
            continue
        _, base, pin = key
        if base not in layout_by_base:
            add_register(new_by_base[base])
            continue
        reconnections.append((layout_by_base[base], pin, map_net(new_sinks[key])))
    reconnections = [(name, pin, net) for name, pin, net in reconnections if layout.instances[name][1].get(pin) != net]

    # DEAD CELLS
    loads = {net: set((load[1], load[2]) if load[0] == "inst" else ("port", load[1]) for load in items)
             for net, items in layout.loads.items()}
    for name, pin, net in reconnections:
        old_net = layout.instances[name][1].get(pin)
        if old_net is not None:
            loads[old_net].discard((name, pin))
    for name, (cell, pins) in new_cells.items():
        for pin, net in pins.items():
            if DIRECTIONS[cell].get(pin) != "OUTPUT":
                loads.setdefault(net, set()).add((name, pin))
    removed = []
    candidates = [layout.instances[name][1].get(pin) for name, pin, net in reconnections]
    while candidates:
        net = candidates.pop()
        if net is None or loads.get(net) or net in layout.ports:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] != "inst" or source[1] in removed:
            continue
        cell, pins = layout.instances[source[1]]
        if is_boundary(cell):
            continue
        outputs = [n for p, n in pins.items() if DIRECTIONS[cell].get(p) == "OUTPUT"]
        if any(loads.get(n) or n in layout.ports for n in outputs):
            continue
        removed.append(source[1])
        for pin, input_net in pins.items():
            if DIRECTIONS[cell].get(pin) != "OUTPUT" and not is_constant(input_net):
                loads[input_net].discard((source[1], pin))
                candidates.append(input_net)

    # EDITS
    def quote(text):
        return "{" + text + "}"

    with open(edits_path, "w") as edits:
        edits.write("# Generated by scripts/eco_netlist.py from the synthesized netlists before and after the patch.\n")
        edits.write(f"set eco_new_cells {{}}\nset eco_removed {{}}\nset eco_anchors {{}}\n")
        for net in new_nets:
            edits.write(f"odb::dbNet_create $block {quote(net)}\n")
        for name, (cell, connections) in sorted(new_cells.items()):
            edits.write(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {quote(name)}]\n")
            edits.write(f"lappend eco_new_cells $inst\n")
            for pin, net in sorted(connections.items()):
                edits.write(f"eco_connect $inst {quote(pin)} {quote(net)}\n")
        for name, anchor in sorted(anchors.items()):
            edits.write(f"lappend eco_anchors {quote(name)} {quote(anchor)}\n")
        for name, pin, net in reconnections:
            edits.write(f"eco_connect [$block findInst {quote(name)}] {quote(pin)} {quote(net)}\n")
        for name in removed:
            edits.write(f"lappend eco_removed {quote(name)}\n")
            edits.write(f"odb::dbInst_destroy [$block findInst {quote(name)}]\n")

    with open(report_path, "w") as report:
        report.write(f"changed sinks: {len(changed)}\n")
        for key in changed:
            report.write(f"  changed {' '.join(key[1:])}\n")
        report.write(f"sinks only in the layout: {len(removed_sinks)}\n")
        for key in removed_sinks:
            report.write(f"  removed sink {' '.join(key[1:])}\n")
        report.write(f"registers added: {len(added_registers)}\n")
        for name in sorted(added_registers):
            report.write(f"  added register {name}\n")
        report.write(f"cells added: {len(new_cells)}\n")
        for name, (cell, connections) in sorted(new_cells.items()):
            report.write(f"  added cell {name} {cell}\n")
        report.write(f"pins reconnected: {len(reconnections)}\n")
        for name, pin, net in reconnections:
            report.write(f"  reconnected {name}/{pin} {net}\n")
        report.write(f"cells removed: {len(removed)}\n")
        for name in sorted(removed):
            report.write(f"  removed cell {name} {layout.instances[name][0]}\n")
    print(f"eco_netlist: {len(changed)} changed sinks, {len(added_registers)} registers and {len(new_cells)} cells added, "
          f"{len(reconnections)} pins reconnected, {len(removed)} cells removed")


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
