#!/usr/bin/env python3
import re
import sys

# Mirrors one pin of the abstract to the opposite side of the block, as a
# floorplan change that the views missed would leave it.
if len(sys.argv) != 4:
    sys.exit("usage: lef_pin_moved.py ABSTRACT.lef MOVED.lef PIN")
pin = sys.argv[3]
with open(sys.argv[1]) as handle:
    lines = handle.read().split("\n")
size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
if size is None:
    sys.exit("lef_pin_moved: no SIZE in " + sys.argv[1])
width = float(size[1])
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif words[:2] == ["END", pin]:
        inside = False
    elif inside and words and words[0] == "RECT":
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        lines[number] = line[:line.index("RECT")] + f"RECT {width - x1:.3f} {y0:.3f} {width - x0:.3f} {y1:.3f} ;"
        moved += 1
if moved == 0:
    sys.exit(f"lef_pin_moved: no shape of pin {pin} in {sys.argv[1]}")
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines))
print(f"lef_pin_moved: {moved} shapes of {pin} mirrored across the {width:g} um width")
