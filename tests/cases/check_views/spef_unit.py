# expect: fast SPEF C_UNIT: hand-off 1 PF, sign-off 0.88 PF
# args: --only parasitics
# the fast file left at the extracted scale
import os
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_fast.spef")
text = open(path).read()
open(path + ".new", "w").write(text.replace("\n*C_UNIT 0.88 PF\n", "\n*C_UNIT 1 PF\n", 1))
os.replace(path + ".new", path)
