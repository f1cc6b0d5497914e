#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_chain_cut.py GOOD.v CUT.v")
with open(sys.argv[1]) as handle:
    text = handle.read()

instances = list(re.finditer(r"^\s*SDF[HL]x\S+\s+(\S+)\s*\(", text, re.MULTILINE))
if not instances:
    sys.exit("scan_chain_cut: no scan flip-flop in " + sys.argv[1])
middle = instances[len(instances) // 2]
end = text.index(";", middle.end())
statement = text[middle.start():end]
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", statement, count=1)
if cut == statement:
    sys.exit("scan_chain_cut: " + middle.group(1) + " has no scan input")
with open(sys.argv[2], "w") as handle:
    handle.write(text[:middle.start()] + cut + text[end:])
print("scan_chain_cut: scan input of " + middle.group(1) + " tied low")
