# expect: slow setup: the Liberty model has no arc (1 in all, e.g. cfg_rst_n (rise to cfg_clk rise))
# args: --only timing
# the recovery arc of cfg_rst_n left out of the slow model
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_slow.lib")
text = open(path).read()
pin = re.search(r'pin\("cfg_rst_n"\) \{.*?\n    \}\n', text, re.S)
arc = r"      timing\(\) \{\n[^}]*?timing_type : setup_rising;.*?\n      \}\n"
spoiled, count = re.subn(arc, "", pin[0], flags=re.S)
if count != 1:
    sys.exit("no setup arc for cfg_rst_n")
open(path + ".new", "w").write(text.replace(pin[0], spoiled))
os.replace(path + ".new", path)
