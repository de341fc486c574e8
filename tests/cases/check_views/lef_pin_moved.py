# expect: s_axis_tdata\[3\]: LEF rectangle .* on Metal3 has no pin shape in the GDS
# args: --only gds
# s_axis_tdata[3] moved up by one Metal3 track (0.42 um) in the abstract only
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.lef")
text = open(path).read()
pin = re.search(r"PIN s_axis_tdata\[3\]\n.*?END s_axis_tdata\[3\]\n", text, re.S)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: f"RECT  {match[1]} {float(match[2]) + 0.42:g} {match[3]} {float(match[4]) + 0.42:g} ;",
               pin[0])
open(path + ".new", "w").write(text.replace(pin[0], moved))
os.replace(path + ".new", path)
