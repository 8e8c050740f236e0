#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|DLH)")
ASYNC_FIRST_STAGE = re.compile(r"u_select_sync\.meta")
MAX_CELLS = 400


def fail(message):
    print(f"occ_extract: FAIL {message}")
    sys.exit(1)


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def read_cell_pins(model_dir):
    """Pin directions of the kit cells, from their simulation models."""
    pins = {}
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*.v")):
        module = None
        for line in path.read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = base_cell(match.group(1))
                pins[module] = {}
                continue
            match = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+)?(.*?);", line)
            if match and module:
                for pin in match.group(2).split(","):
                    pins[module][pin.strip()] = match.group(1)
            if re.match(r"\s*endmodule", line):
                module = None
    return pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)     # compiler directives
    for match in TOKEN.finditer(text):
        yield match.group(0)


CONSTANT = re.compile(r"^\d+'[bB][01]$")


def read_netlist(path):
    """Returns top name, ports {name: direction}, cells {instance: (cell, {pin: net})}."""
    stream = list(tokens(pathlib.Path(path).read_text()))
    position = 0
    top = None
    ports = {}
    cells = {}

    def statement():
        nonlocal position
        start = position
        while stream[position] != ";":
            position += 1
        position += 1
        return stream[start:position - 1]

    while position < len(stream):
        word = stream[position]
        if word == "module":
            parts = statement()
            if top is not None:
                fail(f"{path} holds more than one module; the netlist must be flat")
            top = parts[1]
        elif word in ("input", "output", "inout"):
            parts = statement()
            direction = parts[0]
            width = None
            rest = parts[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[5:]
            for name in [p for p in rest if p != ","]:
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
        elif word in ("wire", "supply0", "supply1"):
            statement()
        elif word == "assign":
            fail(f"{path} has assign statements, which this script does not follow")
        elif word == "endmodule":
            position += 1
        else:
            parts = statement()
            cell, instance = parts[0], parts[1]
            connections = {}
            index = 2
            if parts[index] != "(":
                fail(f"cannot read instance {instance}")
            index += 1
            while index < len(parts) - 1:
                if parts[index] == ",":
                    index += 1
                    continue
                if parts[index] != ".":
                    fail(f"instance {instance} connects by order; only named pins are read")
                pin = parts[index + 1]
                depth = 0
                index += 2
                net = []
                while True:
                    token = parts[index]
                    if token == "(":
                        depth += 1
                        if depth > 1:
                            net.append(token)
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                        net.append(token)
                    else:
                        net.append(token)
                    index += 1
                # An identifier, an escaped identifier, a bit of a bus or a constant.
                connections[pin] = "".join(net) if net else None
            cells[instance] = (cell, connections)
    if top is None:
        fail(f"no module in {path}")
    return top, ports, cells


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def extract(netlist, model_dir, occs):
    pins = read_cell_pins(model_dir)
    top, ports, cells = read_netlist(netlist)

    def direction(cell, pin):
        known = pins.get(base_cell(cell))
        if known is None:
            fail(f"no model for cell {cell}")
        if pin not in known:
            fail(f"cell {cell} has no pin {pin}")
        return known[pin]

    drivers = {}
    loads = {}
    opaque = {}                                 # nets on cells without a kit model (the SRAMs)
    for instance, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if net is None:
                continue
            if base_cell(cell) not in pins:
                opaque.setdefault(net, instance)
                loads.setdefault(net, []).append((instance, pin))
                continue
            if direction(cell, pin) == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    # CONES
    # Each OCC's cells and everything that drives them, back to the ports.
    taken = {}                                  # instance: labels of the OCCs whose cone holds it
    inputs = set()
    for label, prefix in occs:
        seeds = [i for i in cells if unescape(i).startswith(prefix + ".")]
        if not seeds:
            fail(f"no cells of the {label} OCC (instances named {prefix}.*)")
        cone = set(seeds)
        queue = list(seeds)
        while queue:
            instance = queue.pop()
            cell, connections = cells[instance]
            if base_cell(cell) not in pins:
                fail(f"no model for cell {cell} of {unescape(instance)}")
            for pin, known in pins[base_cell(cell)].items():
                if known != "input":
                    continue
                net = connections.get(pin)
                if net is None:
                    fail(f"dangling input {unescape(instance)}/{pin}: not connected")
                if CONSTANT.match(net):
                    continue
                if net in ports:
                    if "[" in net:
                        fail(f"{unescape(instance)}/{pin} reads the bus port bit {net}, which the small netlist cannot take")
                    if ports[net] != "input":
                        fail(f"{unescape(instance)}/{pin} reads the output port {net}")
                    inputs.add(net)
                    continue
                if net not in drivers and net in opaque:
                    fail(f"{unescape(instance)}/{pin} is driven by {unescape(opaque[net])} "
                         f"({cells[opaque[net]][0]}), a cell outside the OCCs")
                if net not in drivers:
                    fail(f"dangling input {unescape(instance)}/{pin}: net {unescape(net)} has no driver")
                source, _ = drivers[net]
                if source in cone:
                    continue
                source_cell = cells[source][0]
                if SEQUENTIAL.match(source_cell) and not unescape(source).startswith(tuple(p + "." for _, p in occs)):
                    fail(f"{unescape(instance)}/{pin} is driven by {unescape(source)} ({source_cell}), "
                         "a flop or latch outside the OCCs")
                cone.add(source)
                queue.append(source)
            if len(cone) > MAX_CELLS:
                fail(f"more than {MAX_CELLS} cells in the {label} OCC's cone; the walk has left the OCC")
        for instance in cone:
            taken.setdefault(instance, []).append(label)

    # OUTPUTS
    # The net that an OCC's own cells drive to cells outside the taken set.
    outputs = []
    for label, prefix in occs:
        leaving = []
        for instance in taken:
            if not unescape(instance).startswith(prefix + "."):
                continue
            cell, connections = cells[instance]
            for pin, net in connections.items():
                if net is None or direction(cell, pin) != "output":
                    continue
                if net in ports or any(load not in taken for load, _ in loads.get(net, [])):
                    leaving.append(net)
        if len(leaving) != 1:
            fail(f"the {label} OCC drives {len(leaving)} nets out of its cells "
                 f"({', '.join(unescape(n) for n in leaving) or 'none'}); expected its clock output")
        outputs.append((f"{label}_clk_out", leaving[0]))

    return top, ports, cells, taken, sorted(inputs, key=list(ports).index), outputs


def write_netlist(path, module, cells, taken, inputs, outputs, source):
    def ref(net):
        return net + " " if net.startswith("\\") else net

    nets = set()
    for instance in taken:
        nets.update(n for n in cells[instance][1].values() if n is not None)
    lines = [f"// OCC cells cut from {source} by scripts/occ_extract.py",
             "`timescale 1ns/1ps",
             f"module {module} ({', '.join(inputs + [name for name, _ in outputs])});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name, _ in outputs]
    lines += [f"  wire {ref(net)};" for net in sorted(nets) if net not in inputs and not CONSTANT.match(net)]
    for instance in sorted(taken, key=unescape):
        cell, connections = cells[instance]
        pins = ", ".join(f".{pin}({ref(net) if net else ''})" for pin, net in connections.items())
        lines.append(f"  {cell} {ref(instance)} ({pins});")
    lines += [f"  assign {name} = {ref(net)};" for name, net in outputs]
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# SDF
# OpenSTA writes one (CELL ...) block a cell, opened and closed on lines of their own at one space
# of indent, and one INTERCONNECT a line.
def sdf_blocks(path, header):
    """Yields the (CELL ...) blocks of an SDF, each a list of lines; the lines before the first go
    to header."""
    block = None
    count = 0
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if block is None:
                if line == " (CELL":
                    block = [line]
                elif not count:
                    header.append(line)
                elif line.strip() != ")":
                    fail(f"cannot read the SDF line '{line}'")
            else:
                block.append(line)
                if line == " )":
                    count += 1
                    yield block
                    block = None
    if not count or block is not None:
        fail(f"cannot read the CELL blocks of {path}")


def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_split_pin(path):
    """Instance and pin of an SDF pin path with '.' as divider; a port has no instance."""
    parts = re.split(r"(?<!\\)\.", path)
    if len(parts) == 1:
        return None, path
    return sdf_unescape(".".join(parts[:-1])), parts[-1]


def cut_sdf(sdf_in, sdf_out, module, taken, inputs):
    header = []
    keep = {unescape(i) for i in taken}
    kept_cells = set()
    out = []
    wires = 0
    for block in sdf_blocks(sdf_in, header):
        text = "\n".join(block)
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
        if not match:
            fail("an SDF CELL block has no INSTANCE")
        instance = match.group(1).strip()
        if not instance:
            lines = []
            for line in block:
                match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)", line)
                if match:
                    source, _ = sdf_split_pin(match.group(1))
                    sink, _ = sdf_split_pin(match.group(2))
                    source_ok = (source in keep) if source else (match.group(1) in inputs)
                    if not (source_ok and sink in keep):
                        continue
                    wires += 1
                lines.append(re.sub(r'\(CELLTYPE\s+"[^"]*"\)', f'(CELLTYPE "{module}")', line))
            out += lines
            continue
        name = sdf_unescape(instance)
        if name not in keep:
            continue
        kept_cells.add(name)
        if ASYNC_FIRST_STAGE.search(name):
            if "  (TIMINGCHECK" not in block:
                fail(f"no timing checks to drop at {name}")
            first = block.index("  (TIMINGCHECK")
            last = block.index("  )", first)
            block = block[:first] + block[last + 1:]
        out += block
    missing = keep - kept_cells
    if missing:
        fail(f"the SDF has no delays for {len(missing)} cells, {sorted(missing)[0]} among them")
    header = [re.sub(r'\(DESIGN\s+"[^"]*"\)', f'(DESIGN "{module}")', line) for line in header]
    pathlib.Path(sdf_out).write_text("\n".join(header + out) + "\n)\n")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("cell_models", help="folder of the kit's cell models (RVT; LVT and SLVT share their pins)")
    parser.add_argument("out")
    parser.add_argument("--occ", action="append", metavar="LABEL=PREFIX",
                        help="OCC label and instance prefix (default core=u_core_occ, sample=u_sample_occ)")
    parser.add_argument("--module", default="occ_pair")
    parser.add_argument("--sdf-in")
    parser.add_argument("--sdf-out")
    args = parser.parse_args()
    if bool(args.sdf_in) != bool(args.sdf_out):
        parser.error("--sdf-in and --sdf-out go together")
    occs = [tuple(o.split("=", 1)) for o in (args.occ or ["core=u_core_occ", "sample=u_sample_occ"])]

    top, ports, cells, taken, inputs, outputs = extract(args.netlist, args.cell_models, occs)
    write_netlist(args.out, args.module, cells, taken, inputs, outputs, args.netlist)
    for label, prefix in occs:
        own = [unescape(i) for i, labels in taken.items() if label in labels]
        named = sum(1 for i in own if i.startswith(prefix + "."))
        shared = sum(1 for i, labels in taken.items() if label in labels and len(labels) > 1)
        print(f"occ_extract: {label} OCC, {named} cells named {prefix}.* and {len(own) - named} "
              f"between them and the ports ({shared} of its cone shared with another OCC)")
    print(f"occ_extract: inputs {' '.join(inputs)}; outputs "
          + ", ".join(f"{name} = {unescape(net)}" for name, net in outputs))
    if args.sdf_in:
        wires = cut_sdf(args.sdf_in, args.sdf_out, args.module, taken, inputs)
        print(f"occ_extract: SDF cut to {len(taken)} cells and {wires} wires in {args.sdf_out}")
    print(f"occ_extract: wrote {len(taken)} cells of {top} to {args.out}")


if __name__ == "__main__":
    main()
