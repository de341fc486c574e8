# expect: unparsed line: PROPERTY shp_revision 7 ;
# args: --only gds
# a statement that the reader does not know stops the check instead of being skipped
import os
import sys

path = os.path.join(sys.argv[1], "hoverla_shp.lef")
text = open(path).read()
open(path + ".new", "w").write(text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY shp_revision 7 ;\n", 1))
os.replace(path + ".new", path)
