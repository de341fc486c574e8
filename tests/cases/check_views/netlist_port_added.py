# expect: netlist port debug_probe has 0 LEF pins
# args: --only plan
# a port in the netlist that the abstract does not have
import os
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.v")
text = open(path).read()
text = text.replace("module hoverla_shp (", "module hoverla_shp (debug_probe,\n    ", 1)
text = text.replace(" input cfg_clk;\n", " input cfg_clk;\n input debug_probe;\n", 1)
open(path + ".new", "w").write(text)
os.replace(path + ".new", path)
