import os
import sys

import pya

# KLayout sets these from -rd: gds, def_file, top.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_keepout import routing_blockages

METAL_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LABEL_DATATYPE = 2

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"layout_openings: FAIL no cell {top} in {gds}")
    sys.exit(1)
dbu = layout.dbu

# DRAWN SHAPES IN EACH BLOCKAGE
# Every datatype of the metal counts but its labels.
faults = []
checked = 0
for layer, boxes in sorted(routing_blockages(def_file).items()):
    if layer not in METAL_NUMBERS:
        print(f"layout_openings: FAIL no GDS layer known for {layer}")
        sys.exit(1)
    drawn = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == METAL_NUMBERS[layer] and info.datatype != LABEL_DATATYPE:
            drawn += pya.Region(cell.begin_shapes_rec(index))
    for box in boxes:
        checked += 1
        hole = pya.Region(pya.Box(*[round(value / dbu) for value in box]))
        inside = drawn & hole
        if inside.area() > 0:
            faults.append(f"{layer} {inside.count()} shapes in {box}")

if faults:
    print(f"layout_openings: FAIL {len(faults)} blockages hold drawn shapes: " + "; ".join(faults))
    sys.exit(1)
print(f"layout_openings: PASS nothing drawn in the {checked} routing blockages of {def_file}")
