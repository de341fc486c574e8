# expect: slow setup differs by over 5 ps on 1 of [0-9]* arcs, the worst is s_axis_tdata\[3\] (rise to pix_clk rise) with .* difference 50.0 ps
# args: --only timing
# the slow setup of s_axis_tdata[3] for a rising input raised by 50 ps
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_slow.lib")
text = open(path).read()
pin = re.search(r'pin\("s_axis_tdata\[3\]"\) \{.*?\n    \}\n', text, re.S)
spoiled, count = re.subn(r'(setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)',
                         lambda match: f"{match[1]}{float(match[2]) + 0.05:.5f}", pin[0])
if count != 1:
    sys.exit("no rising setup for s_axis_tdata[3]")
open(path + ".new", "w").write(text.replace(pin[0], spoiled))
os.replace(path + ".new", path)
