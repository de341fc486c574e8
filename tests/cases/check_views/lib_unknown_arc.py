# expect: pix_rst_n has a timing group of type nochange_high_high, which this check does not know
# args: --only timing
# an arc type that the comparison has no rule for
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_slow.lib")
text = open(path).read()
pin = re.search(r'pin\("pix_rst_n"\) \{.*?\n    \}\n', text, re.S)
spoiled = pin[0].replace("timing_type : setup_rising;", "timing_type : nochange_high_high;")
open(path + ".new", "w").write(text.replace(pin[0], spoiled))
os.replace(path + ".new", path)
