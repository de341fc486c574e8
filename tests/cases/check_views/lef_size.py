# expect: GDS outline (0 0 1850 1410) on prBoundary.boundary 189/4, LEF SIZE 1850 BY 1411.26
# args: --only gds
# the abstract one row (1.26 um) taller than the layout
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.lef")
text, count = re.subn(r"SIZE (\S+) BY (\S+) ;", lambda match: f"SIZE {match[1]} BY {float(match[2]) + 1.26:g} ;",
                      open(path).read())
if count != 1:
    sys.exit("no SIZE in the LEF")
open(path + ".new", "w").write(text)
os.replace(path + ".new", path)
