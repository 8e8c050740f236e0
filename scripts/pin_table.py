#!/usr/bin/env python3
import csv
import re
import subprocess
import sys
from pathlib import Path

USAGE = "usage: pin_table.py write DEF COMMIT TABLE | pin_table.py check TABLE LEF DEF"

SRAM_MASTER = re.compile(r"fakeram")
SUPPLY_USES = ("POWER", "GROUND")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Shape corner about its pin's placement point, by DEF orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    raise SystemExit(f"pin_table: FAIL {message}")


# DEF
# Reads the header and the named sections, and stops once all of them are read.
def read_def(path, sections):
    design = units = die = None
    statements = {name: [] for name in sections}
    done = set()
    current = None
    pending = ""
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
                    if not match:
                        fail(f"unread UNITS line in {path}: {line.strip()}")
                    units = int(match.group(1))
                elif words[0] == "DIEAREA":
                    points = POINT.findall(line)
                    if len(points) != 2:
                        fail(f"the die area of {path} is not one rectangle")
                    die = tuple(int(value) for point in points for value in point)
                elif words[0] in statements:
                    current = words[0]
                continue
            if words[:2] == ["END", current]:
                if pending:
                    fail(f"unterminated statement in {current} of {path}: {pending[:80]}")
                done.add(current)
                current = None
                if done == set(statements):
                    break
                continue
            pending = f"{pending} {line.strip()}".strip()
            if pending.endswith(";"):
                statements[current].append(pending)
                pending = ""
    for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
        if value is None:
            fail(f"{path} has no {name}")
    missing = set(statements) - done
    if missing:
        fail(f"{path} has no complete {' or '.join(sorted(missing))} section")
    return design, units, die, statements


def def_pins(statements, path):
    pins = []
    for statement in statements:
        parts = [part.strip() for part in statement.rstrip(";").split("+")]
        head = parts[0].split()
        if len(head) != 2 or head[0] != "-":
            fail(f"unread pin in {path}: {statement[:80]}")
        name = head[1]
        direction = None
        use = "SIGNAL"
        shapes = []
        waiting = []
        for part in parts[1:]:
            words = part.split()
            key = words[0] if words else ""
            if key in ("NET", "SPECIAL"):
                continue
            if key == "DIRECTION":
                direction = " ".join(words[1:])
            elif key == "USE":
                use = words[1]
            elif key == "PORT":
                if waiting:
                    fail(f"pin {name} in {path} has a port without a placement")
            elif key == "LAYER":
                corners = POINT.findall(part)
                if len(corners) != 2:
                    fail(f"unread shape of pin {name} in {path}: {part}")
                waiting.append((words[1], [int(value) for point in corners for value in point]))
            elif key in ("PLACED", "FIXED", "COVER"):
                match = re.match(r"\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)$", part)
                if not match or match.group(3) not in ORIENTATIONS:
                    fail(f"unread placement of pin {name} in {path}: {part}")
                origin_x, origin_y = int(match.group(1)), int(match.group(2))
                turn = ORIENTATIONS[match.group(3)]
                for layer, (x0, y0, x1, y1) in waiting:
                    ax, ay = turn(x0, y0)
                    bx, by = turn(x1, y1)
                    shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                           origin_x + max(ax, bx), origin_y + max(ay, by))))
                waiting = []
            else:
                fail(f"unread field of pin {name} in {path}: {part}")
        if waiting or not shapes:
            fail(f"pin {name} in {path} is not placed")
        if direction is None:
            fail(f"pin {name} in {path} has no direction")
        pins.append((name, direction, use, shapes))
    return pins


def def_components(statements, path):
    components = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            fail(f"unread component in {path}: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[match.group(1)] = (match.group(2), location)
    return components


# WRITE
def decimals_of(units):
    digits = 0
    while 10**digits % units:
        digits += 1
    return digits


def built_commit(def_path, commit):
    folder = Path(def_path).resolve().parent

    def git(*arguments):
        result = subprocess.run(["git", "-C", str(folder), *arguments], capture_output=True, text=True)
        return result.stdout.strip() if result.returncode == 0 else None

    head = git("rev-parse", "HEAD")
    wanted = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
    if head is None:
        fail(f"{def_path} is not inside a clone of the repository")
    if wanted != head:
        fail(f"the clone of {def_path} is at {head[:7]}, not {commit}")
    if git("status", "--porcelain", "--untracked-files=no"):
        fail(f"the clone of {def_path} has changed files")


def write_table(def_path, commit, table_path):
    built_commit(def_path, commit)
    design, units, die, statements = read_def(def_path, ("COMPONENTS", "PINS"))
    pins = def_pins(statements["PINS"], def_path)
    components = def_components(statements["COMPONENTS"], def_path)
    srams = [(name, master, location) for name, (master, location) in components.items() if SRAM_MASTER.match(master)]
    if not srams:
        fail(f"{def_path} has no SRAM")
    if any(location is None for _, _, location in srams):
        fail(f"an SRAM of {def_path} is not placed")

    digits = decimals_of(units)

    def um(value):
        return f"{value / units:.{digits}f}"

    with open(table_path, "w", newline="") as target:
        target.write("# Generated by make pin-table (scripts/pin_table.py write) "
                     f"from the floorplan DEF of commit {commit}. Do not edit.\n")
        table = csv.writer(target, lineterminator="\n")
        table.writerow(["units", units])
        table.writerow(["die", design, *map(um, die)])
        for name, direction, use, shapes in pins:
            for layer, rect in shapes:
                table.writerow(["pin", name, direction, use, layer, *map(um, rect)])
        for name, master, (x, y, orientation) in srams:
            table.writerow(["sram", name, master, um(x), um(y), orientation])
    shape_count = sum(len(shapes) for *_, shapes in pins)
    print(f"pin_table: wrote {len(pins)} pins ({shape_count} shapes), {len(srams)} SRAMs and the die area of "
          f"{def_path} to {table_path}")


# TABLE
def read_table(path):
    units = die = None
    pins = {}
    srams = {}
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for row in csv.reader(lines):
        try:
            if row[0] == "units" and len(row) == 2:
                units = int(row[1])
            elif row[0] == "die" and len(row) == 6:
                die = (row[1], tuple(float(value) for value in row[2:]))
            elif row[0] == "pin" and len(row) == 9:
                pin = pins.setdefault(row[1], {"direction": row[2], "use": row[3], "shapes": []})
                if (pin["direction"], pin["use"]) != (row[2], row[3]):
                    fail(f"pin {row[1]} has two directions or uses in {path}")
                pin["shapes"].append((row[4], tuple(float(value) for value in row[5:])))
            elif row[0] == "sram" and len(row) == 6:
                srams[row[1]] = (row[2], float(row[3]), float(row[4]), row[5])
            else:
                fail(f"unread row in {path}: {','.join(row)}")
        except (IndexError, ValueError):
            fail(f"unread row in {path}: {','.join(row)}")
    if units is None or die is None or not pins or not srams:
        fail(f"{path} lacks its units, die area, pins or SRAMs")
    return units, die, pins, srams


# LEF
def read_lef(path):
    macro = size = None
    closed = False
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    in_port = in_obs = in_units = False
    layer = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if in_obs:
                    in_obs = words != ["END"]
                elif in_units:
                    in_units = words[:2] != ["END", "UNITS"]
                elif macro is None or closed:
                    if words[0] == "MACRO" and len(words) == 2 and not closed:
                        macro = words[1]
                    elif words[0] == "UNITS" and len(words) == 1:
                        in_units = True
                    elif words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words != ["END", "LIBRARY"]:
                        raise ValueError
                elif pin is None:
                    if words[0] == "PIN" and len(words) == 2:
                        if words[1] in pins:
                            fail(f"pin {words[1]} appears twice in {path}")
                        pin = words[1]
                        pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                    elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                        size = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN" and len(words) == 4:
                        origin = (float(words[1]), float(words[2]))
                    elif words == ["OBS"]:
                        in_obs = True
                    elif words == ["END", macro]:
                        closed = True
                    elif words[0] not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                        raise ValueError
                elif in_port:
                    if words[0] == "LAYER" and len(words) == 3:
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                        pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                    elif words == ["END"]:
                        in_port = False
                    else:
                        raise ValueError
                elif words[0] in ("DIRECTION", "USE") and len(words) > 2 and words[-1] == ";":
                    pins[pin][words[0].lower()] = " ".join(words[1:-1])
                elif words == ["PORT"]:
                    in_port = True
                    layer = None
                elif words == ["END", pin]:
                    pin = None
                elif words[0] != "SHAPE" and not words[0].startswith("ANTENNA"):
                    raise ValueError
            except ValueError:
                fail(f"unread line {number} of {path}: {line.strip()}")
    if not closed or size is None:
        fail(f"{path} holds no complete macro with a size")
    return macro, size, origin, pins


# CHECK
def check(table_path, lef_path, def_path):
    units, (design, die), table_pins, table_srams = read_table(table_path)
    tolerance = 1.0 / units + 1e-9
    faults = []

    def same(first, second):
        return all(abs(a - b) <= tolerance for a, b in zip(first, second))

    def show(values):
        return " ".join(f"{value:.3f}" for value in values)

    def_design, def_units, def_die, statements = read_def(def_path, ("COMPONENTS",))
    def_die = tuple(value / def_units for value in def_die)
    macro, size, origin, lef_pins = read_lef(lef_path)

    # OUTLINE
    if macro != design or def_design != design:
        faults.append(f"design {design} in the table, macro {macro} in the LEF, {def_design} in the DEF")
    if not same(def_die, die):
        faults.append(f"die area {show(die)} in the table, {show(def_die)} in {def_path}")
    if not same(size, (die[2] - die[0], die[3] - die[1])):
        faults.append(f"size {show((die[2] - die[0], die[3] - die[1]))} in the table, {show(size)} in the LEF")

    # PIN SET AND ORDER
    # The LEF writer puts the supply pins after the signal pins, and otherwise keeps the DEF's order.
    for name in table_pins:
        if name not in lef_pins:
            faults.append(f"pin {name} is missing from the LEF")
    for name in lef_pins:
        if name not in table_pins:
            faults.append(f"pin {name} of the LEF is not in the table")
    signal = [name for name, pin in table_pins.items() if pin["use"] not in SUPPLY_USES]
    supply = [name for name, pin in table_pins.items() if pin["use"] in SUPPLY_USES]
    expected = [name for name in signal + supply if name in lef_pins]
    found = [name for name in lef_pins if name in table_pins]
    moved = [index for index, (want, have) in enumerate(zip(expected, found)) if want != have]
    if moved:
        first = moved[0]
        faults.append(f"pin order: place {first + 1} of the LEF holds {found[first]}, the table has {expected[first]} "
                      f"there ({len(moved)} pins out of place)")

    # PIN SHAPES
    # LEF rectangles are relative to the macro origin, which sits on the die's lower-left corner.
    shift_x = origin[0] + def_die[0]
    shift_y = origin[1] + def_die[1]
    for name, pin in table_pins.items():
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            continue
        if (lef_pin["direction"], lef_pin["use"]) != (pin["direction"], pin["use"]):
            faults.append(f"pin {name} is {pin['direction']} {pin['use']} in the table, "
                          f"{lef_pin['direction']} {lef_pin['use']} in the LEF")
        remaining = [(layer, (x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y))
                     for layer, (x0, y0, x1, y1) in lef_pin["shapes"]]
        unmatched = []
        for layer, rect in pin["shapes"]:
            match = next((shape for shape in remaining if shape[0] == layer and same(shape[1], rect)), None)
            if match:
                remaining.remove(match)
            else:
                unmatched.append((layer, rect))
        for (layer, rect), (lef_layer, lef_rect) in zip(unmatched, remaining):
            faults.append(f"pin {name} {layer} {show(rect)} in the table, {lef_layer} {show(lef_rect)} in the LEF")
        for layer, rect in unmatched[len(remaining):]:
            faults.append(f"pin {name} {layer} {show(rect)} in the table is missing from the LEF")
        for layer, rect in remaining[len(unmatched):]:
            faults.append(f"pin {name} {layer} {show(rect)} of the LEF is not in the table")

    # SRAM PLACES
    components = def_components(statements["COMPONENTS"], def_path)
    masters = {master for master, *_ in table_srams.values()}
    for name, (master, x, y, orientation) in table_srams.items():
        if name not in components:
            faults.append(f"SRAM {name} is missing from {def_path}")
            continue
        def_master, location = components[name]
        if def_master != master:
            faults.append(f"SRAM {name} is {master} in the table, {def_master} in {def_path}")
        if location is None:
            faults.append(f"SRAM {name} is not placed in {def_path}")
            continue
        def_x, def_y, def_orientation = location[0] / def_units, location[1] / def_units, location[2]
        if not same((def_x, def_y), (x, y)) or def_orientation != orientation:
            faults.append(f"SRAM {name} at {show((x, y))} {orientation} in the table, "
                          f"{show((def_x, def_y))} {def_orientation} in {def_path}")
    for name, (master, _) in components.items():
        if master in masters and name not in table_srams:
            faults.append(f"SRAM {name} ({master}) of {def_path} is not in the table")

    for fault in faults:
        print(f"pin_table: FAIL {fault}")
    if faults:
        plural = "s" if len(faults) > 1 else ""
        print(f"pin_table: FAIL {len(faults)} difference{plural} between {lef_path} and {def_path} and {table_path}")
        return 1
    shape_count = sum(len(pin["shapes"]) for pin in table_pins.values())
    print(f"pin_table: PASS {len(table_pins)} pins ({shape_count} shapes) in order, the outline and {len(table_srams)} "
          f"SRAMs of {lef_path} and {def_path} equal {table_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "write":
        write_table(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    else:
        raise SystemExit(USAGE)
