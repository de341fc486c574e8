# expect: slow pin capacitance differs by over 0.1 fF on 1 of [0-9]* pins, the worst is m_axis_tlast
# args: --only timing
# the output pin of m_axis_tlast stated 10 fF heavier than the block's share of its net
import os
import re
import sys

path = os.path.join(sys.argv[1], "hoverla_shp_slow.lib")
text = open(path).read()
pin = re.search(r'pin\("m_axis_tlast"\) \{.*?\n    \}\n', text, re.S)
spoiled = re.sub(r"capacitance : ([0-9.]+);", lambda match: f"capacitance : {float(match[1]) + 0.01:.4f};", pin[0], 1)
open(path + ".new", "w").write(text.replace(pin[0], spoiled))
os.replace(path + ".new", path)
