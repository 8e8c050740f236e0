#!/usr/bin/env python3
import re
import sys

USAGE = "usage: lef_keepout.py open LEF DEF OUT | lef_keepout.py check LEF DEF"

UPPER_LAYERS = {"M5", "M6", "M7", "M8", "M9", "Pad"}


# KEEP-OUT FROM THE DEF
def keepout_box(def_path):
    units = None
    boxes = []
    in_blockages = False
    with open(def_path) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                in_blockages = True
                continue
            if line.startswith("END BLOCKAGES"):
                break
            if not in_blockages:
                continue
            match = re.match(r"\s*- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) not in UPPER_LAYERS:
                boxes.append(tuple(int(value) for value in match.groups()[1:]))
    if units is None or not boxes:
        raise SystemExit(f"lef_keepout: FAIL no units or no routing blockage below M5 in {def_path}")
    if len(set(boxes)) != 1:
        raise SystemExit(f"lef_keepout: FAIL the routing blockages below M5 differ: {sorted(set(boxes))}")
    return tuple(value / units for value in boxes[0])


# OBSTRUCTIONS OF THE LEF
def is_lower(layer):
    return layer not in UPPER_LAYERS


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def split_around(rect, box):
    x0, y0, x1, y1 = rect
    hole = (max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3]))
    pieces = [
        (x0, y0, x1, hole[1]),
        (x0, hole[3], x1, y1),
        (x0, hole[1], hole[0], hole[3]),
        (hole[2], hole[1], x1, hole[3]),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def obstruction_lines(lines):
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise SystemExit("lef_keepout: FAIL the LEF has no OBS section")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    return start, end


def rect_of(line):
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not match:
        return None
    return tuple(float(value) for value in match.groups())


def open_keepout(lef_path, def_path, out_path):
    box = keepout_box(def_path)
    lines = open(lef_path).read().split("\n")
    start, end = obstruction_lines(lines)
    layer = None
    opened = 0
    result = lines[: start + 1]
    for line in lines[start + 1 : end]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            result.append(line)
            continue
        rect = rect_of(line)
        if rect is None:
            raise SystemExit(f"lef_keepout: FAIL unread line in OBS: {line.strip()}")
        if layer is not None and is_lower(layer) and overlaps(rect, box):
            opened += 1
            for piece in split_around(rect, box):
                result.append("     RECT  " + " ".join(f"{value:g}" for value in piece) + " ;")
        else:
            result.append(line)
    result += lines[end:]
    with open(out_path, "w") as target:
        target.write("\n".join(result))
    print(f"lef_keepout: opened {opened} obstructions over the keep-out {box}")


def check_keepout(lef_path, def_path):
    box = keepout_box(def_path)
    lines = open(lef_path).read().split("\n")
    start, end = obstruction_lines(lines)
    layer = None
    faults = []
    for line in lines[start + 1 : end]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        rect = rect_of(line)
        if rect is None:
            raise SystemExit(f"lef_keepout: FAIL unread line in OBS: {line.strip()}")
        if is_lower(layer) and overlaps(rect, box):
            faults.append(f"{layer} {rect}")
    if faults:
        print(f"lef_keepout: FAIL {len(faults)} obstructions below M5 over the keep-out {box}: " + "; ".join(faults[:5]))
        return 1
    print(f"lef_keepout: PASS no obstruction below M5 over the keep-out {box}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "open":
        open_keepout(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check_keepout(*sys.argv[2:]))
    else:
        raise SystemExit(USAGE)
