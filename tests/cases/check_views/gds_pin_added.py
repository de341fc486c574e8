# expect: GDS pin shape (0 1100.1 0.8 1100.4) on Metal3.pin 30/2 is not in the LEF
# args: --only gds
# a pin shape on the west edge that the abstract does not have
import os
import sys

import klayout.db

folder = sys.argv[1]
layout = klayout.db.Layout()
layout.read(os.path.join(folder, "hoverla_shp.gds"))
top = layout.top_cell()
box = klayout.db.Box(0, 1100100, 800, 1100400)
top.shapes(layout.find_layer(30, 0)).insert(box)
top.shapes(layout.find_layer(30, 2)).insert(box)
top.shapes(layout.find_layer(30, 25)).insert(klayout.db.Text("test_probe", 400, 1100250))
layout.write(os.path.join(folder, "spoiled.gds"))
os.replace(os.path.join(folder, "spoiled.gds"), os.path.join(folder, "hoverla_shp.gds"))
