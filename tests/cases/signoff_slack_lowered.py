#!/usr/bin/env python3
import os
import sys

# Lowers every setup slack of a sign-off session by the same amount, as a
# slower extraction would, so that endpoints which met their stage margin fail.
if len(sys.argv) != 4:
    sys.exit("usage: signoff_slack_lowered.py SIGNOFF_FOLDER LOWERED_FOLDER PS")
shift_ns = float(sys.argv[3]) / 1000.0
session = os.path.join("timing", "func", "SS", "sta.tsv")
rows = []
lowered = 0
with open(os.path.join(sys.argv[1], session)) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[:2] == ["slack", "max"] and len(fields) >= 5:
            fields[4] = f"{float(fields[4]) - shift_ns:.6f}"
            lowered += 1
        elif fields[:2] == ["worst", "max"] and len(fields) >= 3:
            fields[2] = f"{float(fields[2]) - shift_ns:.6f}"
        rows.append("\t".join(fields))
if lowered == 0:
    sys.exit("signoff_slack_lowered: no setup slack in " + os.path.join(sys.argv[1], session))
os.makedirs(os.path.dirname(os.path.join(sys.argv[2], session)), exist_ok=True)
with open(os.path.join(sys.argv[2], session), "w") as handle:
    handle.write("\n".join(rows) + "\n")
print(f"signoff_slack_lowered: {lowered} setup slacks lowered by {sys.argv[3]} ps")
