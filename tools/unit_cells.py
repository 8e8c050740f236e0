import re
import sys
from collections import Counter

UNITS = [
    ("allocator and reference signals", ["axis_skid", "descriptor_demux", "allocator"]),
    ("grid", ["grid"]),
    ("precoder", ["precoder"]),
    ("IFFT engine, butterfly and twiddles", ["ifft_engine"]),
    ("sample buffers", ["sample_buffers"]),
    ("CP insertion and FIFO", ["cp_inserter", "async_fifo", "sample_output"]),
    ("ring and configuration", ["ring_node", "config_regs", "config_core", "config_sample"]),
    ("test structures", ["occ", "clock_mux", "reset_sync", "dunstable_ofdm"]),
]
MACRO = "fakeram7_256x256"
TOP = "dunstable_ofdm"


def fail(message):
    sys.exit(f"unit_cells: {message}")


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", module)


# CELL USAGE BY MODULE
def read_usage(path):
    modules = {}
    total = None
    section = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip()
            header = re.fullmatch(r"=== (.+) ===", text)
            if header:
                section = header.group(1)
                if section != "design hierarchy":
                    modules[section] = {"cells": None, "own": Counter(), "children": Counter()}
                continue
            if not text.strip() or text.strip().startswith(("Chip area", "of which")):
                continue
            if section is None:
                fail(f"{path}:{number}: line before the first module")
            fields = text.split()
            if section == "design hierarchy":
                if len(fields) == 3 and fields[2] == "cells":
                    total = int(fields[0])
                elif len(fields) == 3 and re.fullmatch(r"[\d.]+", fields[1]):
                    pass
                else:
                    fail(f"{path}:{number}: not understood: {text.strip()}")
                continue
            module = modules[section]
            if len(fields) == 3 and fields[2] == "cells":
                module["cells"] = int(fields[0])
            elif len(fields) == 3 and fields[1] == "-" and fields[2] in ("ports", "submodules"):
                pass
            elif len(fields) == 4 and fields[1:3] == ["-", "port"]:
                pass
            elif len(fields) == 3 and fields[1] == "-":
                module["children"][fields[2]] += int(fields[0])
            elif len(fields) == 3 and re.fullmatch(r"[\d.]+", fields[1]):
                module["own"][fields[2]] += int(fields[0])
            else:
                fail(f"{path}:{number}: not understood: {text.strip()}")
    if total is None:
        fail(f"{path}: no design hierarchy total")
    if TOP not in modules:
        fail(f"{path}: no section for {TOP}")
    for name, module in modules.items():
        if module["cells"] != sum(module["own"].values()):
            fail(f"{path}: {name} lists {sum(module['own'].values())} cells against its total {module['cells']}")
    return modules, total


# INSTANCES OF EACH MODULE
def instance_counts(modules):
    counts = Counter()

    def visit(name, times):
        if name not in modules:
            fail(f"submodule {name} has no section")
        counts[name] += times
        for child, number in modules[name]["children"].items():
            visit(child, times * number)

    visit(TOP, 1)
    return counts


# INSTANCES BELOW THE TOP
def top_instances(path):
    instances = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{TOP}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(\S+)\s+\\?(u_\w+)\s*\(", line)
                if match and "_ASAP7_" not in match.group(1):
                    instances[match.group(2)] = base_name(match.group(1).lstrip("\\"))
    if not instances:
        fail(f"{path}: no unit instances in {TOP}")
    return instances


# FLAT NETLIST CELLS WITH A UNIT PREFIX
def flat_prefixes(path):
    prefixed = Counter()
    cells = 0
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(", line)
            if not match:
                continue
            cells += 1
            prefix = re.match(r"(u_\w+?)[./]", match.group(2))
            if prefix:
                prefixed[prefix.group(1)] += 1
    if not cells:
        fail(f"{path}: no standard cells")
    return prefixed, cells


# TABLE
def main(usage_path, hierarchy_path, flat_path, output_path):
    modules, total = read_usage(usage_path)
    counts = instance_counts(modules)
    unit_of = {module: unit for unit, names in UNITS for module in names}

    cells = Counter()
    macros = Counter()
    registers = Counter()
    for name, times in counts.items():
        unit = unit_of.get(base_name(name))
        if unit is None:
            fail(f"module {name} belongs to no unit")
        own = modules[name]["own"]
        cells[unit] += times * (sum(own.values()) - own[MACRO])
        macros[unit] += times * own[MACRO]
        registers[unit] += times * sum(n for cell, n in own.items() if cell.startswith("DFF"))
    unused = sorted(set(modules) - set(counts))
    if unused:
        fail(f"modules outside the hierarchy: {', '.join(unused)}")
    if sum(cells.values()) + sum(macros.values()) != total:
        fail(f"units add up to {sum(cells.values()) + sum(macros.values())}, the report to {total}")

    instances = top_instances(hierarchy_path)
    prefixed, flat_cells = flat_prefixes(flat_path)
    flat = Counter()
    for prefix, number in prefixed.items():
        if prefix not in instances or instances[prefix] not in unit_of:
            fail(f"flat prefix {prefix} belongs to no unit")
        flat[unit_of[instances[prefix]]] += number

    rows = [("unit", "cells", "flip-flops", "SRAMs", "flat netlist cells with the unit's prefix")]
    for unit, _ in UNITS:
        rows.append((unit, f"{cells[unit]:,}", f"{registers[unit]:,}", str(macros[unit]), f"{flat[unit]:,}"))
    rows.append(("total", f"{sum(cells.values()):,}", f"{sum(registers.values()):,}", str(sum(macros.values())),
                 f"{sum(flat.values()):,} of {flat_cells:,}"))

    lines = [".. Written by make synth-units (tools/synth_units.tcl, tools/unit_cells.py). Do not edit.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        fail("usage: unit_cells.py USAGE HIERARCHICAL_NETLIST FLAT_NETLIST OUTPUT")
    main(*sys.argv[1:])
