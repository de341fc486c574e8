# expect: 1 input pins reach a gate with an ANTENNADIFFAREA below one sg13g2_antennanp
# args: --only gds
# the diode of s_axis_tvalid dropped from the abstract
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.lef")
text = open(path).read()
pin = re.search(r"PIN s_axis_tvalid\n.*?END s_axis_tvalid\n", text, re.S)
open(path + ".new", "w").write(text.replace(pin[0], re.sub(r" *ANTENNADIFFAREA .*\n", "", pin[0])))
os.replace(path + ".new", path)
