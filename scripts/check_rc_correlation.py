#!/usr/bin/env python3
import argparse
import os
import shutil
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking
import parasitics

LONG_NET_UM = 20.0
MEDIAN_LIMIT_PCT = 10.0
P90_LIMIT_PCT = 25.0
ESTIMATE_TIMEOUT = 1800


def setup_rc_file(check):
    setup = checking.environment("SETUP", os.path.join(checking.build_folder(), "setup", "technology.tcl"))
    checking.need_file(check, setup, " (make setup first)")
    try:
        result = subprocess.run(["tclsh"], input=f"source {{{setup}}}; puts $rc_file", capture_output=True,
                                text=True, timeout=30)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        check.stop("inputs", f"cannot read rc_file from {setup}: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        check.stop("inputs", f"{setup} sets no rc_file")
    return result.stdout.strip()


def read(check, item, reader, path):
    checking.need_file(check, path)
    try:
        return reader(path)
    except parasitics.ReadError as error:
        check.stop(item, str(error))


def body(check):
    build = checking.build_folder()
    parser = argparse.ArgumentParser(description="Compares the wire capacitance estimated on the global route with the sign-off extraction.")
    parser.add_argument("--layout", default=os.path.join(build, "pnr", "4_groute.odb"), help="global-route database")
    parser.add_argument("--routes", default=os.path.join(build, "pnr", "6_final.def"), help="routed DEF")
    parser.add_argument("--signoff", default=os.path.join(build, "signoff", "fibrolite_xbar"),
                        help="output folder of the sign-off command (default BUILD/signoff/fibrolite_xbar)")
    parser.add_argument("--corner", default="SS", help="sign-off corner whose extraction is the reference")
    parser.add_argument("--rc", help="RC table for the estimate (default the set-up's rc_file)")
    parser.add_argument("--work", default=os.path.join(build, "checks", "rc_correlation"))
    options = parser.parse_args()

    rc_file = os.path.abspath(options.rc or setup_rc_file(check))
    reference_file = os.path.join(options.signoff, "parasitics", f"{options.corner}.spef")
    for path in (options.layout, options.routes, rc_file, reference_file):
        checking.need_file(check, path)
    check.report("inputs", True, f"estimate with {rc_file}, extraction {reference_file}")

    # ESTIMATE
    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)
    command = checking.command(check, "PNR_RUN")
    log = os.path.join(options.work, "estimate.log")
    checking.run(check, "estimate", command + [os.path.join(checking.REPOSITORY, "scripts", "estimate_wire_rc.tcl")], log,
                 ESTIMATE_TIMEOUT, {"LAYOUT": os.path.abspath(options.layout), "RC_FILES": rc_file,
                                    "ESTIMATE": "global_routing", "ESTIMATE_FOLDER": options.work})
    estimated = read(check, "estimate", parasitics.read_spef,
                     os.path.join(options.work, os.path.splitext(os.path.basename(rc_file))[0] + ".spef"))
    extracted = read(check, "extraction", parasitics.read_spef, reference_file)
    routes = read(check, "routes", parasitics.read_def_routes, options.routes)

    # NETS OVER 20 UM
    long_nets = sorted(name for name, route in routes.items() if route.length > LONG_NET_UM)
    if not long_nets:
        check.stop("nets", f"no net of {options.routes} is routed over {LONG_NET_UM:g} um")
    for source, values in (("extraction", extracted), ("estimate", estimated)):
        missing = [name for name in long_nets if name not in values]
        if missing:
            check.stop("nets", f"{len(missing)} nets over {LONG_NET_UM:g} um have no {source}, first {missing[0]}")
    empty = [name for name in long_nets if extracted[name][0] <= 0]
    if empty:
        check.stop("nets", f"{len(empty)} nets over {LONG_NET_UM:g} um have no extracted capacitance, first {empty[0]}")

    errors = {name: 100.0 * (estimated[name][0] - extracted[name][0]) / extracted[name][0] for name in long_nets}
    median = statistics.median(errors.values())
    p90 = parasitics.percentile([abs(value) for value in errors.values()], 0.9)
    clocks = [errors[name] for name in long_nets if routes[name].use == "CLOCK"]
    print(f"{len(long_nets)} nets over {LONG_NET_UM:g} um, {len(clocks)} of them clock nets")
    if clocks:
        print(f"clock nets alone: median {statistics.median(clocks):+.1f}%, "
              f"90th percentile of |error| {parasitics.percentile([abs(value) for value in clocks], 0.9):.1f}%")
    print(f"{'net':<60} {'um':>8} {'estimate fF':>12} {'extracted fF':>13} {'error':>8}")
    for name in sorted(long_nets, key=lambda name: -abs(errors[name]))[:5]:
        print(f"{name[-60:]:<60} {routes[name].length:>8.1f} {estimated[name][0]:>12.2f} {extracted[name][0]:>13.2f} {errors[name]:>+7.1f}%")

    check.report("median error", abs(median) <= MEDIAN_LIMIT_PCT,
                 f"{median:+.1f}% of the extracted wire capacitance, against at most {MEDIAN_LIMIT_PCT:g}% either way")
    check.report("90th percentile", p90 <= P90_LIMIT_PCT,
                 f"nine nets in ten within {p90:.1f}%, against at most {P90_LIMIT_PCT:g}%")
    print(f"rc_nets = {len(long_nets)}")
    print(f"rc_median_error_pct = {median:.1f}")
    return f"{p90:.1f}", f"median {median:+.1f}%, 90th percentile {p90:.1f}% on {len(long_nets)} nets"


if __name__ == "__main__":
    checking.main(checking.Check("rc correlation", "rc_p90_error_pct"), body)
