#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

REACH_UM = 30.0
PAIR_GAP_UM = 5.0
FLOPS_PER_GROUP = 2
GATE_TYPES = ("nand2", "nor2", "inv", "buf", "and2", "or2", "xor2", "aoi", "oai", "tiehi", "tielo")
TYPE_PATTERNS = (
    ("flop", r"^(DFF|SDF)"),
    ("nand2", r"^NAND2x"),
    ("nor2", r"^NOR2x"),
    ("inv", r"^INVx"),
    ("buf", r"^BUFx"),
    ("and2", r"^AND2x"),
    ("or2", r"^OR2x"),
    ("xor2", r"^XOR2x"),
    ("aoi", r"^AOI\d"),
    ("oai", r"^OAI\d"),
    ("tiehi", r"^TIEHI"),
    ("tielo", r"^TIELO"),
)
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
SPARE_NAME = re.compile(r"^spare_(\d+)_\w+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


class CheckError(Exception):
    pass


def cell_type(master):
    for name, pattern in TYPE_PATTERNS:
        if re.match(pattern, master):
            return name
    return "other"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"size": None, "class": ""}
                elif macro and words[0] == "CLASS" and not sizes[macro]["class"]:
                    sizes[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(path):
    units = None
    components = []
    statement = ""
    in_components = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                break
            if not in_components:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"line {number}: cannot read component '{statement.strip()}'")
            placement = PLACEMENT.search(statement)
            name = words[1].replace("\\", "")
            if placement is None:
                components.append((name, words[2], None))
            else:
                status, x, y, orient = placement.groups()
                components.append((name, words[2], (int(x), int(y), orient)))
            statement = ""
    if units is None:
        raise CheckError("no UNITS DISTANCE MICRONS line")
    if in_components or not components:
        raise CheckError("no complete COMPONENTS section")
    return units, components


def read_tie_loads(path, ties):
    """Pins besides its own on the net of each tie output; None without a NETS section."""
    loads = {}
    connections = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                connections = []
            if connections is None:
                continue
            head = text.split("+")[0].split(";")[0]
            connections += [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
            if "+" in text or ";" in text:
                for inst, pin in connections:
                    if inst in ties:
                        loads[inst] = len(connections) - 1
                connections = None
        else:
            return None
    return loads


def centre(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def check(def_path, lef_paths):
    lefs = read_lef_sizes(lef_paths)
    units, components = read_components(def_path)
    faults = []

    groups = collections.defaultdict(list)
    function = []
    ties = collections.defaultdict(dict)
    for name, master, place in components:
        lef = lefs.get(master)
        if lef is None or lef["size"] is None:
            raise CheckError(f"master {master} of {name} is in no LEF given")
        kind = lef["class"].split()
        if kind and kind[0] == "BLOCK":
            continue
        if PHYSICAL_MASTER.match(master) or set(kind) & PHYSICAL_CLASSES:
            continue
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        point = centre(place, lef["size"], units)
        spare = SPARE_NAME.match(name)
        if spare:
            groups[int(spare.group(1))].append((name, cell_type(master.split("_ASAP7")[0]), point))
            continue
        function.append((name, point))
        tie = re.match(r"^(.*u_revision_bit.*)u_tie_(high|low)$", name)
        if tie:
            ties[tie.group(1)][tie.group(2)] = point

    print(f"spare_cells: reading {def_path}: {len(groups)} groups, {len(function)} function cells")
    if not groups:
        raise CheckError("no spare_* groups")
    if not function:
        raise CheckError("no function cells")

    totals = collections.Counter()
    centres = []
    for index in sorted(groups):
        members = groups[index]
        counts = collections.Counter(kind for _, kind, _ in members)
        totals.update(counts)
        missing = []
        if counts["flop"] < FLOPS_PER_GROUP:
            missing.append(f"{FLOPS_PER_GROUP - counts['flop']} flop")
        missing += [kind for kind in GATE_TYPES if counts[kind] == 0]
        if missing:
            faults.append(f"group spare_{index} lacks {', '.join(missing)}")
        centres.append((f"spare_{index}",
                        sum(point[0] for _, _, point in members) / len(members),
                        sum(point[1] for _, _, point in members) / len(members)))
    print("spare_cells: cells by type " + ", ".join(f"{kind} {totals[kind]}" for kind in ("flop",) + GATE_TYPES + ("other",)))

    farthest = (0.0, "", "")
    for name, (x, y) in function:
        distance, group = min((math.hypot(x - cx, y - cy), group) for group, cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, name, group)
    if farthest[0] > REACH_UM:
        faults.append(f"{farthest[1]} is {farthest[0]:.1f} um from the nearest group {farthest[2]}, over {REACH_UM:.0f} um")

    # Exactly one tie of a pair drives the read logic. A bit with none has been folded into the logic,
    # so a metal change of its ties would change nothing.
    tie_names = {prefix + "u_tie_" + level for prefix, pair in ties.items() for level in pair}
    loads = read_tie_loads(def_path, tie_names) if tie_names else {}
    if loads is None:
        faults.append("no NETS section to trace the revision ties")
        loads = {}
    for prefix, pair in sorted(ties.items()):
        driving = [level for level in pair if loads.get(prefix + "u_tie_" + level, 0) > 0]
        if len(driving) != 1:
            faults.append(f"{prefix.rstrip('.')}: {len(driving)} of its ties drive a load, 1 must")

    widest = 0.0
    for prefix, pair in sorted(ties.items()):
        if len(pair) != 2:
            faults.append(f"{prefix}u_tie_{next(iter(pair))} has no twin")
            continue
        gap = math.hypot(pair["high"][0] - pair["low"][0], pair["high"][1] - pair["low"][1])
        widest = max(widest, gap)
        if gap > PAIR_GAP_UM:
            faults.append(f"{prefix}u_tie_high and u_tie_low are {gap:.1f} um apart, over {PAIR_GAP_UM:.0f} um")

    spares = sum(len(members) for members in groups.values())
    placed = spares + len(function)
    share = 100.0 * spares / placed
    print(f"FIGURE spare_share_pct {share:.2f}")
    print(f"FIGURE spare_farthest_um {farthest[0]:.1f}")
    summary = (f"{len(groups)} groups, {spares} spare cells, {share:.2f}% of {placed} placed cells, "
               f"farthest cell {farthest[0]:.1f} um ({farthest[1]}), {len(ties)} revision tie pairs, widest {widest:.1f} um")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"spare_cells: FAIL {len(faults)} faults; {summary}")
        return 1
    print(f"spare_cells: PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="spare cell groups and their reach in a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="LEF files of every master in the DEF")
    arguments = parser.parse_args()
    try:
        return check(arguments.def_file, arguments.lef_files)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"spare_cells: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
