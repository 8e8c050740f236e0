#!/usr/bin/env python3
import re
import sys

USAGE = "usage: lef_keepout.py open LEF DEF OUT | lef_keepout.py check LEF DEF"

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")


# ROUTING BLOCKAGES OF THE DEF
# {layer: [box in um]}: the keep-out below M5 and the sensor's window and corridor above it.
def routing_blockages(def_path):
    units = None
    found = {}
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
            if match:
                box = tuple(int(value) / units for value in match.groups()[1:])
                found.setdefault(match.group(1), []).append(box)
    if units is None:
        raise SystemExit(f"lef_keepout: FAIL no units in {def_path}")
    keepout = {box for layer in KEEPOUT_LAYERS for box in found.get(layer, [])}
    if any(layer not in found for layer in KEEPOUT_LAYERS) or len(keepout) != 1:
        raise SystemExit(f"lef_keepout: FAIL the keep-out is not one box on each of {' '.join(KEEPOUT_LAYERS)} in {def_path}")
    return found


# OBSTRUCTIONS OF THE LEF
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


def obstructions(lines, start, end):
    layer = None
    for line in lines[start + 1 : end]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            yield layer, None, line
            continue
        rect = rect_of(line)
        if rect is None:
            raise SystemExit(f"lef_keepout: FAIL unread line in OBS: {line.strip()}")
        yield layer, rect, line


def open_keepout(lef_path, def_path, out_path):
    blockages = routing_blockages(def_path)
    lines = open(lef_path).read().split("\n")
    start, end = obstruction_lines(lines)
    opened = 0
    result = lines[: start + 1]
    for layer, rect, line in obstructions(lines, start, end):
        if rect is None:
            result.append(line)
            continue
        pieces = [rect]
        for box in blockages.get(layer, []):
            cut = []
            for piece in pieces:
                if overlaps(piece, box):
                    opened += 1
                    cut += split_around(piece, box)
                else:
                    cut.append(piece)
            pieces = cut
        if pieces == [rect]:
            result.append(line)
        else:
            result += ["     RECT  " + " ".join(f"{value:g}" for value in piece) + " ;" for piece in pieces]
    result += lines[end:]
    with open(out_path, "w") as target:
        target.write("\n".join(result))
    print(f"lef_keepout: cut {opened} obstructions at the routing blockages of {' '.join(sorted(blockages))}")


def check_keepout(lef_path, def_path):
    blockages = routing_blockages(def_path)
    lines = open(lef_path).read().split("\n")
    start, end = obstruction_lines(lines)
    faults = []
    for layer, rect, _ in obstructions(lines, start, end):
        if rect is None:
            continue
        for box in blockages.get(layer, []):
            if overlaps(rect, box):
                faults.append(f"{layer} {rect} over {box}")
    openings = sum(len(boxes) for boxes in blockages.values())
    if faults:
        print(f"lef_keepout: FAIL {len(faults)} obstructions over the keep-out or the sensor access: " + "; ".join(faults[:5]))
        return 1
    print(f"lef_keepout: PASS no obstruction over the {openings} routing blockages on {' '.join(sorted(blockages))}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "open":
        open_keepout(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check_keepout(*sys.argv[2:]))
    else:
        raise SystemExit(USAGE)
