# expect: slow SPEF: total capacitance differs by over 0.1% on 1 of [0-9]* nets
# args: --only parasitics
# the total capacitance of the first net in the slow file raised by 1%
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_slow.spef")
text = open(path).read()
text = re.sub(r"^\*D_NET (\S+) (\S+)$", lambda match: f"*D_NET {match[1]} {float(match[2]) * 1.01:.6g}", text,
              count=1, flags=re.M)
open(path + ".new", "w").write(text)
os.replace(path + ".new", path)
