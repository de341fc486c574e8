# expect: s_axis_tvalid: ANTENNAGATEAREA 0 um2, and the database has [0-9]* gate pins on its net
# args: --only gds
# the gate area of s_axis_tvalid dropped from the abstract
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.lef")
text = open(path).read()
pin = re.search(r"PIN s_axis_tvalid\n.*?END s_axis_tvalid\n", text, re.S)
open(path + ".new", "w").write(text.replace(pin[0], re.sub(r" *ANTENNAGATEAREA .*\n", "", pin[0])))
os.replace(path + ".new", path)
