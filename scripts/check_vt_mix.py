#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLVT_LIMIT = 35.0


def read_components(check, path):
    opener = gzip.open if path.endswith(".gz") else open
    declared = None
    statements = []
    pending = []
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        check.stop("components", f"line {number} of {path} cannot be read: {line.strip()}")
                    declared = int(words[1])
                continue
            if words == ["END", "COMPONENTS"]:
                break
            pending += words
            if pending and pending[-1] == ";":
                if pending[0] != "-" or len(pending) < 4:
                    check.stop("components", f"line {number} of {path} cannot be read: {line.strip()}")
                statements.append(pending[2])
                pending = []
        else:
            check.stop("components", f"{path} has no complete COMPONENTS section")
    if pending:
        check.stop("components", f"the COMPONENTS section of {path} ends inside a statement")
    if declared != len(statements):
        check.stop("components", f"{path} declares {declared} components but lists {len(statements)}")
    return statements


def body(check):
    parser = argparse.ArgumentParser(description="Counts cells by threshold voltage in a DEF and holds the SLVT share to its limit.")
    parser.add_argument("layout", nargs="?", help="DEF to count (default BUILD/pnr/2_place.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share in percent")
    options = parser.parse_args()

    layout = os.path.abspath(options.layout or os.path.join(checking.build_folder(), "pnr", "2_place.def"))
    checking.need_file(check, layout)
    masters = read_components(check, layout)

    counts = {name: 0 for name in FLAVOUR_NAMES}
    physical = 0
    others = {}
    for master in masters:
        flavour = FLAVOUR.search(master)
        if flavour and PHYSICAL.match(master):
            physical += 1
        elif flavour:
            counts[flavour.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1

    # Taps, fillers and decaps carry no logic, so they are counted apart.
    cells = sum(counts.values())
    if cells == 0:
        check.stop("cells", f"no standard cell with a threshold suffix in {layout}")
    print(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for flavour in ("R", "L", "SL"):
        print(f"{FLAVOUR_NAMES[flavour]:<6} {counts[flavour]:>8} {100.0 * counts[flavour] / cells:>7.1f}%")
    print(f"{'total':<6} {cells:>8}")
    print(f"left out: {physical} tap, filler and decap cells"
          + "".join(f", {count} {master}" for master, count in sorted(others.items())))

    share = 100.0 * counts["SL"] / cells
    check.report("slvt share", share <= options.limit,
                 f"{counts['SL']} of {cells} cells are SLVT, {share:.1f}% against at most {options.limit:g}%")
    return f"{share:.1f}", f"SLVT {share:.1f}% of {cells} cells in {os.path.basename(layout)}"


if __name__ == "__main__":
    checking.main(checking.Check("vt mix", "slvt_pct"), body)
