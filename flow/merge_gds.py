import re
import sys

import pya

# KLayout sets these from -rd: def_file, lef_files, gds_files, technology,
# top, output, allow_empty, pin_datatypes ("FROM:TO").
lef_list = lef_files.split()
gds_list = gds_files.split()

# READ THE LAYOUT
# LEF paths are given in full: the technology's own paths count from the
# DEF's folder, and a GDS streamed from elsewhere would lose its vias.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELLS FROM GDS
# The cells that the DEF reader drew from LEF are emptied and filled again
# from the kit's GDS. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_list:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# CHECKS
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"merge_gds: {cell.name} stays empty (no GDS in the kit)")
        else:
            print(f"merge_gds: {cell.name} has no GDS")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: {cell.name} is placed nowhere")
        errors += 1

# PIN SHAPES
# Sign-off's DRC deck reads pins on another datatype than the DEF reader
# writes them on, so the top's pin shapes are copied across.
source_datatype, target_datatype = (int(value) for value in pin_datatypes.split(":"))
copied = 0
for info in list(merged.layer_infos()):
    if info.datatype != source_datatype:
        continue
    source_layer = merged.layer(info)
    target_layer = merged.layer(pya.LayerInfo(info.layer, target_datatype))
    for shape in merged_top.shapes(source_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(target_layer).insert(shape)
            copied += 1
print(f"merge_gds: {copied} pin shapes copied from datatype {source_datatype} to {target_datatype}")

merged.write(output)
print(f"merge_gds: wrote {output}")
sys.exit(1 if errors else 0)
