# expect: fast clock latency differs by over 5 ps on 1 of 8 arcs, the worst is pix_clk max (rise) with .* difference 50.0 ps
# args: --only timing
# the fast late latency of pix_clk raised by 50 ps
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_fast.lib")
text = open(path).read()
pin = re.search(r'pin\("pix_clk"\) \{.*?\n    \}\n', text, re.S)
spoiled, count = re.subn(r'(max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)',
                         lambda match: f"{match[1]}{float(match[2]) + 0.05:.5f}", pin[0])
if count != 1:
    sys.exit("no late latency for pix_clk")
open(path + ".new", "w").write(text.replace(pin[0], spoiled))
os.replace(path + ".new", path)
