#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking
import netlist as netlist_reader

CHAINS = 16
MANAGEMENT_CHAIN = 15
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
STEP_LIMIT = 100000


# Follows a chain from scan_out back to scan_in, and returns its flip-flops
# (last first), the inversions on the way and the fault that stopped it.
def backward(design, chain):
    flops = []
    inversions = 0
    net = design.net(f"scan_out[{chain}]")
    for _ in range(STEP_LIMIT):
        instance, pin = design.drivers.get(net, (None, None))
        if instance is None:
            if pin == f"scan_in[{chain}]":
                return flops, inversions, None
            source = f"port {pin}" if pin else "nothing"
            return flops, inversions, f"net {net} is driven by {source}"
        master = design.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = design.pin_net(instance, "SI")
            if net is None:
                return flops, inversions, f"the scan input of {instance} is open or tied"
        elif BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = design.pin_net(instance, "A")
        else:
            return flops, inversions, f"net {net} is driven by {instance} ({master})"
    return flops, inversions, "the chain loops"


# Follows a chain from scan_in for as long as each stage feeds exactly one scan input.
def forward(design, chain):
    flops = []
    inversions = 0
    frontier = [(design.net(f"scan_in[{chain}]"), 0)]
    for _ in range(STEP_LIMIT):
        found = []
        while frontier:
            net, parity = frontier.pop()
            for instance, pin in design.loads.get(net, []):
                if instance is None:
                    continue
                master = design.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    frontier.append((design.pin_net(instance, "Y"), parity ^ bool(INVERTER.match(master))))
        if len(found) != 1:
            return flops, inversions
        instance, parity = found[0]
        flops.append(instance)
        inversions += parity + 1
        frontier = [(design.pin_net(instance, "QN"), 0)]
    return flops, inversions


def clock_root(design, instance):
    net = design.pin_net(instance, "CLK")
    for _ in range(64):
        if net is None:
            return "none"
        driver, pin = design.drivers.get(net, (None, None))
        if driver is None:
            return pin or "none"
        master = design.instances[driver][0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = design.pin_net(driver, "A")
        elif CLOCK_GATE.match(master):
            net = design.pin_net(driver, "CLK")
        else:
            return f"{driver} ({master})"
    return "a loop"


def trace(check, design, table_path):
    scan_flops = {name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        check.stop("trace", "the netlist holds no scan flip-flop")
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in design.ports:
                check.stop("trace", f"the netlist has no port {port}")

    seen = {}
    rows = []
    traced = set()
    for chain in range(CHAINS):
        flops, inversions, fault = backward(design, chain)
        if fault:
            # The rest of a cut chain is counted from scan_in, so that the
            # simulation still compares against the chain as it was meant.
            head, head_inversions = forward(design, chain)
            check.report(f"chain {chain} trace", False,
                         f"cut: {fault}; {len(head)} flip-flops reach it from scan_in and {len(flops)} from scan_out")
            length = len(head) + len(flops)
            inversions += head_inversions
            flops = head + flops
        else:
            length = len(flops)
            traced.add(chain)
        for flop in flops:
            seen.setdefault(flop, []).append(chain)
        if length == 0:
            check.report(f"chain {chain} trace", False, "no flip-flop found")
            length = 1

        wanted = "mgmt_clk" if chain == MANAGEMENT_CHAIN else "clk"
        roots = {}
        for flop in flops:
            roots.setdefault(clock_root(design, flop), []).append(flop)
        strangers = {root: members for root, members in roots.items() if root != wanted}
        if strangers:
            traced.discard(chain)
            root, members = next(iter(strangers.items()))
            check.report(f"chain {chain} clock", False,
                         f"{sum(map(len, strangers.values()))} flip-flops not on {wanted}, such as {members[0]} on {root}")
        if not fault:
            check.report(f"chain {chain} trace", True,
                         f"{length} flip-flops, {inversions} inversions, all on {wanted}" if not strangers
                         else f"{length} flip-flops, {inversions} inversions")
        rows.append((chain, length, inversions % 2))

    shared = [flop for flop, chains in seen.items() if len(chains) > 1]
    missing = scan_flops - set(seen)
    check.report("chain membership", not shared and not missing,
                 f"{len(seen)} of {len(scan_flops)} scan flip-flops on chains"
                 + (f", {len(missing)} on none (such as {sorted(missing)[0]})" if missing else "")
                 + (f", {len(shared)} on two (such as {shared[0]})" if shared else ""))

    with open(table_path, "w") as handle:
        for row in rows:
            handle.write("%d %d %d\n" % row)
    return traced


def body(check):
    parser = argparse.ArgumentParser(description="Traces the 16 scan chains of the placed netlist and shifts a pattern through them.")
    parser.add_argument("--netlist", help="a netlist to check instead of the placed database")
    parser.add_argument("--work", help="folder for the run (default BUILD/checks/scan_shift)")
    options = parser.parse_args()

    build = checking.build_folder()
    work = os.path.abspath(options.work or os.path.join(build, "checks", "scan_shift"))
    os.makedirs(work, exist_ok=True)
    setup = os.path.abspath(checking.environment("SETUP", os.path.join(build, "setup", "technology.tcl")))
    simulate = checking.command(check, "SIM_CHECK", "tools/simulate.sh")
    models = checking.command(check, "CELL_MODELS", "tools/cell_models.sh")
    sram_model = os.path.join(checking.REPOSITORY, "rtl", "models", "fakeregfile_128x64.v")
    gate_models = os.path.join(checking.REPOSITORY, "tests", "models", "clock_gate_cells.v")
    bench = os.path.join(checking.REPOSITORY, "tests", "scan_shift_tb.sv")
    for path in (sram_model, gate_models, bench):
        checking.need_file(check, path)

    # NETLIST
    if options.netlist:
        netlist = os.path.abspath(options.netlist)
        checking.need_file(check, netlist)
    else:
        router = checking.command(check, "PNR_RUN")
        layout = os.path.join(build, "pnr", "2_place.odb")
        checking.need_file(check, layout, " (make place first)")
        netlist = os.path.join(work, "placed.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        checking.run(check, "netlist", router + [os.path.join(checking.REPOSITORY, "scripts", "write_netlist.tcl")],
                     os.path.join(work, "write_netlist.log"), 120,
                     {"LAYOUT": layout, "NETLIST_OUT": netlist})
        checking.need_file(check, netlist)

    # CELL MODELS
    cells = os.path.join(work, "cells.v")
    checking.run(check, "cell models", models + [cells] + checking.liberty_files(check, setup),
                 os.path.join(work, "cell_models.log"), 60)
    checking.need_file(check, cells)

    # TRACE
    try:
        design = netlist_reader.read(netlist)
    except (netlist_reader.NetlistError, OSError) as error:
        check.stop("netlist", f"cannot read {netlist}: {error}")
    check.report("netlist", True, f"{netlist}, {len(design.instances)} instances")
    table = os.path.join(work, "chains.txt")
    traced = trace(check, design, table)

    # SHIFT
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write(f"+incdir+{os.path.dirname(bench)}\n{bench}\n{cells}\n{gate_models}\n{sram_model}\n{netlist}\n")
    log = os.path.join(work, "simulation.log")
    checking.run(check, "simulation", simulate + [files, "scan_shift_tb", f"+chains={table}"], log, 150)
    shifted = set()
    with open(log) as handle:
        text = handle.read()
    for match in re.finditer(r"^scan chain (\d+): (PASS|FAIL), (.*)$", text, re.MULTILINE):
        chain, verdict, detail = int(match.group(1)), match.group(2), match.group(3)
        check.report(f"chain {chain} shift", verdict == "PASS", detail)
        if verdict == "PASS":
            shifted.add(chain)
    summary = re.search(r"^scan shift: (\d+) of (\d+) chains passing$", text, re.MULTILINE)
    if not summary or int(summary.group(2)) != CHAINS:
        check.stop("simulation", f"no summary line in {log}")

    passing = len(traced & shifted)
    check.report("chains", passing == CHAINS, f"{passing} of {CHAINS} traced whole and shifted intact")
    return passing, f"{passing} of {CHAINS} chains traced whole and shifted intact"


if __name__ == "__main__":
    checking.main(checking.Check("scan shift", "scan_chains_passing"), body)
