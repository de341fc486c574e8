# expect: s_axis_tvalid: LEF pin on the west edge in Metal2, the plan has the west edge in Metal3
# args: --only plan
# s_axis_tvalid on the layer of the north edge
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.lef")
text = open(path).read()
pin = re.search(r"PIN s_axis_tvalid\n.*?END s_axis_tvalid\n", text, re.S)
open(path + ".new", "w").write(text.replace(pin[0], pin[0].replace("LAYER Metal3 ;", "LAYER Metal2 ;")))
os.replace(path + ".new", path)
