import pya

# Writes a small layout with one M2 shape in the keep-out and one M7 shape in the sensor corridor of
# lef_keepout_bad.def, to which layout_openings.py must object. KLayout sets output from -rd.
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("lef_keepout_bad")
cell.shapes(layout.layer(20, 0)).insert(pya.Box(12000, 12000, 13000, 13000))
cell.shapes(layout.layer(70, 0)).insert(pya.Box(14500, 20000, 15500, 25000))
cell.shapes(layout.layer(70, 0)).insert(pya.Box(0, 0, 5000, 5000))
layout.write(output)
