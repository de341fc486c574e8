# expect: GDS label scan_enable on Metal2.text 10/25 names no LEF pin
# args: --only gds
# the scan_en label renamed in the layout only
import os
import sys

import klayout.db

folder = sys.argv[1]
layout = klayout.db.Layout()
layout.read(os.path.join(folder, "hoverla_shp.gds"))
top = layout.top_cell()
for shape in top.shapes(layout.find_layer(10, 25)).each():
    if shape.text_string == "scan_en":
        shape.text_string = "scan_enable"
layout.write(os.path.join(folder, "spoiled.gds"))
os.replace(os.path.join(folder, "spoiled.gds"), os.path.join(folder, "hoverla_shp.gds"))
