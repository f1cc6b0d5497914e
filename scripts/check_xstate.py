#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking

CONTROLS = 82


def simulate(check, name, simulate_command, sources, work):
    stem = name.replace(" ", "_")
    files = os.path.join(work, f"{stem}.f")
    bench = os.path.join(checking.REPOSITORY, "tests", "xcheck_tb.sv")
    with open(files, "w") as handle:
        handle.write(f"+incdir+{os.path.dirname(bench)}\n{bench}\n")
        handle.write("".join(f"{source}\n" for source in sources))
    log = os.path.join(work, f"{stem}.log")
    checking.run(check, name, simulate_command + [files, "xcheck_tb"], log, 150)

    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"^xcheck: (\d+) of (\d+) control outputs unknown after reset, (\d+) samples$",
                        text, re.MULTILINE)
    if not summary or int(summary.group(2)) != CONTROLS or int(summary.group(3)) == 0:
        check.stop(name, f"no summary line in {log}")
    unknown = int(summary.group(1))
    named = re.findall(r"^xcheck unknown: (\S+) in (\d+) of (\d+) samples, first at (\S+) ns$", text, re.MULTILINE)
    if len(named) != unknown:
        check.stop(name, f"{unknown} unknown outputs counted but {len(named)} named in {log}")
    if unknown:
        shown = ", ".join(f"{output} (first at {first} ns)" for output, _, _, first in named[:4])
        check.report(name, False, f"{unknown} of {CONTROLS} control outputs unknown after reset: {shown}"
                     + (" and more" if unknown > 4 else ""))
    else:
        check.report(name, True, f"all {CONTROLS} control outputs 0 or 1 in {summary.group(3)} samples after reset")
    data = re.search(r"^xcheck data: (.*)$", text, re.MULTILINE)
    if data:
        print(f"      {name}: {data.group(1)} (not judged)")
    return {output for output, _, _, _ in named}


def body(check):
    parser = argparse.ArgumentParser(description="Checks that no control output is X or Z after reset, in the RTL and the synthesized netlist.")
    parser.add_argument("--rtl-patch", help="a patch applied to a copy of rtl/ before the RTL run")
    parser.add_argument("--rtl-only", action="store_true", help="leave out the synthesized netlist")
    parser.add_argument("--work", help="folder for the run (default BUILD/checks/xstate)")
    options = parser.parse_args()

    build = checking.build_folder()
    work = os.path.abspath(options.work or os.path.join(build, "checks", "xstate"))
    os.makedirs(work, exist_ok=True)
    simulate_command = checking.command(check, "SIM_CHECK", "tools/simulate.sh")
    gate_models = os.path.join(checking.REPOSITORY, "tests", "models", "clock_gate_cells.v")
    sram_model = os.path.join(checking.REPOSITORY, "rtl", "models", "fakeregfile_128x64.v")
    for path in (gate_models, sram_model, os.path.join(checking.REPOSITORY, "tests", "xcheck_tb.sv")):
        checking.need_file(check, path)

    # RTL
    rtl_folder = os.path.join(checking.REPOSITORY, "rtl")
    if options.rtl_patch:
        copy = os.path.join(work, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl_folder, os.path.join(copy, "rtl"))
        patch = os.path.abspath(options.rtl_patch)
        checking.need_file(check, patch)
        result = subprocess.run(["patch", "-p1", "--batch", "--silent", "-d", copy, "-i", patch],
                                capture_output=True, text=True)
        if result.returncode != 0:
            check.stop("rtl patch", f"{patch} does not apply: {(result.stdout + result.stderr).strip()[:160]}")
        check.report("rtl patch", True, f"{os.path.basename(patch)} applied to a copy in {copy}")
        rtl_folder = os.path.join(copy, "rtl")
    sources = sorted(glob.glob(os.path.join(rtl_folder, "*.v")))
    if not sources:
        check.stop("inputs", f"no RTL in {rtl_folder}")
    unknown = simulate(check, "rtl", simulate_command, sources + [sram_model, gate_models], work)

    # SYNTHESIZED NETLIST
    if not options.rtl_only:
        netlist = os.path.abspath(checking.environment("NETLIST", os.path.join(build, "synth", "fibrolite_xbar.v")))
        checking.need_file(check, netlist, " (make synth first)")
        setup = os.path.abspath(checking.environment("SETUP", os.path.join(build, "setup", "technology.tcl")))
        cells = os.path.join(work, "cells.v")
        models = checking.command(check, "CELL_MODELS", "tools/cell_models.sh")
        checking.run(check, "cell models", models + [cells] + checking.liberty_files(check, setup),
                     os.path.join(work, "cell_models.log"), 60)
        checking.need_file(check, cells)
        unknown |= simulate(check, "synthesized netlist", simulate_command,
                            [cells, gate_models, sram_model, netlist], work)

    runs = "RTL" if options.rtl_only else "RTL and synthesized netlist"
    return len(unknown), f"{len(unknown)} of {CONTROLS} control outputs unknown after reset ({runs})"


if __name__ == "__main__":
    checking.main(checking.Check("unknown state", "unknown_control_outputs"), body)
