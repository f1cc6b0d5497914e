#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: layer_rc_scaled.py TABLE.tcl SCALED.tcl FACTOR")
factor = float(sys.argv[3])
with open(sys.argv[1]) as handle:
    text = handle.read()
scaled, count = re.subn(r"(-capacitance\s+)(\S+)", lambda match: f"{match[1]}{float(match[2]) * factor:.5E}", text)
if count == 0:
    sys.exit("layer_rc_scaled: no capacitance in " + sys.argv[1])
with open(sys.argv[2], "w") as handle:
    handle.write(scaled)
print(f"layer_rc_scaled: {count} capacitances of {sys.argv[1]} times {factor:g}")
