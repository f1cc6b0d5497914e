#!/usr/bin/env python3
import argparse
import json
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def into_copy(paths, copy):
    moved = []
    for path in paths:
        target = os.path.join(copy, path)
        if not os.path.exists(os.path.join(REPOSITORY, target)):
            sys.exit(f"eco design: {target} is not in the copy")
        moved.append(target)
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the block")
    parser.add_argument("copy", help="folder of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PS",
                        help="a clock of the copy with another period, in ps")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = os.path.relpath(os.path.abspath(args.copy), REPOSITORY)

    # RTL, BENCH AND MODEL
    design["files"] = into_copy(design["files"], copy)
    design["inc"] = into_copy(design["inc"], copy)
    for key in ("files", "inc", "data"):
        design["bench"][key] = into_copy(design["bench"][key], copy)
    [design["model"]] = into_copy([design["model"]], copy)

    # CLOCKS
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period.isdigit():
            sys.exit(f"eco design: no clock {port} to set to {period} ps")
        clocks[0]["period_ns"] = int(period) / 1000.0
        clocks[0]["target_ns"] = int(period) / 1000.0

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
