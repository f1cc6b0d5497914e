#!/usr/bin/env python3
import argparse
import os
import shlex
import shutil
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking
import parasitics

LAYERS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 9)]
LONG_NET_UM = 20.0
# A layer whose wires carry less than this share of the estimated length
# cannot be fitted, and keeps the platform's value.
LEAST_SHARE = 0.002
ESTIMATE_TIMEOUT = 3600


class FitError(Exception):
    pass


def read_table(path):
    """Layer, via and wire values of a set_layer_rc / set_wire_rc file."""
    table = {"layer": {}, "via": {}, "wire": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            options = dict(zip(words[1::2], words[2::2])) if len(words) % 2 else {}
            try:
                if words[0] == "set_layer_rc" and "-layer" in options:
                    table["layer"][options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                elif words[0] == "set_layer_rc" and "-via" in options:
                    table["via"][options["-via"]] = float(options["-resistance"])
                elif words[0] == "set_wire_rc" and words[1:2] in (["-signal"], ["-clock"]):
                    options = dict(zip(words[2::2], words[3::2]))
                    table["wire"][words[1][1:]] = (float(options["-resistance"]), float(options["-capacitance"]))
                else:
                    raise KeyError(words[0])
            except (KeyError, ValueError):
                raise FitError(f"{path}: cannot read {line.strip()}") from None
    missing = [name for name in LAYERS if name not in table["layer"]] + \
              [name for name in CUTS if name not in table["via"]] + \
              [name for name in ("signal", "clock") if name not in table["wire"]]
    if missing:
        raise FitError(f"{path} sets no value for {', '.join(missing)}")
    return table


def write_probe(path, layers=(), signal=0.0, clock=0.0):
    with open(path, "w") as handle:
        for layer in LAYERS:
            value = 1.0 if layer in layers else 0.0
            handle.write(f"set_layer_rc -layer {layer} -resistance {value} -capacitance {value}\n")
        for cut in CUTS:
            handle.write(f"set_layer_rc -via {cut} -resistance 0.0\n")
        handle.write(f"set_wire_rc -signal -resistance {signal} -capacitance {signal}\n")
        handle.write(f"set_wire_rc -clock -resistance {clock} -capacitance {clock}\n")


def estimate(command, layout, estimate_kind, probes, folder, log):
    variables = dict(os.environ, LAYOUT=layout, ESTIMATE=estimate_kind, ESTIMATE_FOLDER=folder,
                     RC_FILES=" ".join(probes))
    script = os.path.join(checking.REPOSITORY, "scripts", "estimate_wire_rc.tcl")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command + [script], stdout=handle, stderr=subprocess.STDOUT, env=variables,
                                    cwd=checking.REPOSITORY, timeout=ESTIMATE_TIMEOUT).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise FitError(f"the estimate did not run: {error}, see {log}")
    if status != 0:
        raise FitError(f"the estimate ended with exit {status}, see {log}: {checking.read_tail(log)}")
    return {os.path.splitext(os.path.basename(probe))[0]:
            parasitics.read_spef(os.path.join(folder, os.path.splitext(os.path.basename(probe))[0] + ".spef"))
            for probe in probes}


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise FitError("the fit is singular: a layer has no length on the nets fitted")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [value - factor * pivot_value for value, pivot_value in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def relative_fit(samples, names, fixed):
    """Values per name that minimize the squared relative error over samples of (lengths by name, target).

    Names in fixed keep their value. A value that comes out negative stops the fit.
    """
    free = [name for name in names if name not in fixed]
    matrix = [[0.0] * len(free) for _ in free]
    vector = [0.0] * len(free)
    for lengths, target in samples:
        rest = 1.0 - sum(lengths.get(name, 0.0) * value for name, value in fixed.items()) / target
        row = [lengths.get(name, 0.0) / target for name in free]
        for index, value in enumerate(row):
            vector[index] += value * rest
            for other, other_value in enumerate(row):
                matrix[index][other] += value * other_value
    values = dict(zip(free, solve(matrix, vector)))
    negative = [name for name, value in values.items() if value <= 0]
    if negative:
        raise FitError(f"the fit gives {', '.join(negative)} no positive value")
    return values


def errors(samples, values):
    return [sum(lengths.get(name, 0.0) * value for name, value in values.items()) / target - 1.0
            for lengths, target in samples]


def summary(values):
    return (f"median {100 * statistics.median(values):+.1f}%, "
            f"90th percentile of |error| {100 * parasitics.percentile([abs(value) for value in values], 0.9):.1f}%")


def main():
    build = checking.build_folder()
    parser = argparse.ArgumentParser(description="Fits the layer and wire RC used before routing to the sign-off extraction of a routed run.")
    parser.add_argument("--reference", default=os.path.join(build, "signoff", "fibrolite_xbar", "parasitics", "SS.spef"),
                        help="extracted SPEF (default the sign-off command's slow corner)")
    parser.add_argument("--routes", default=os.path.join(build, "pnr", "6_final.def"), help="routed DEF")
    parser.add_argument("--layout", default=os.path.join(build, "pnr", "4_groute.odb"), help="global-route database")
    parser.add_argument("--platform-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "setRC.tcl"),
                        help="the platform's RC table, for the values that are not fitted (default from FLOW_HOME)")
    parser.add_argument("--work", default=os.path.join(build, "checks", "layer_rc_fit"))
    parser.add_argument("--output", default=os.path.join(checking.REPOSITORY, "flow", "layer_rc.tcl"))
    options = parser.parse_args()

    for path in (options.reference, options.routes, options.layout, options.platform_rc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise FitError(f"missing or empty {path}")
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        raise FitError("PNR_RUN must hold the router command (see tools/tools.mk)")
    platform = read_table(options.platform_rc)

    # PROBES
    # Estimates are linear in the values per um, so one estimate with a unit
    # value on a single layer gives each net's estimated length on it.
    shutil.rmtree(options.work, ignore_errors=True)
    probe_folder = os.path.join(options.work, "probes")
    os.makedirs(probe_folder)
    routed_probes = []
    for layer in LAYERS:
        routed_probes.append(os.path.join(probe_folder, f"layer_{layer}.tcl"))
        write_probe(routed_probes[-1], layers=[layer])
    # The placement estimate does nothing while the signal wire has no
    # capacitance, so signal and clock nets share one probe.
    placed_probes = [os.path.join(probe_folder, "wire.tcl")]
    write_probe(placed_probes[0], signal=1.0, clock=1.0)
    print(f"fit: estimates of {options.layout}", flush=True)
    routed = estimate(command, options.layout, "global_routing", routed_probes, os.path.join(options.work, "global_routing"),
                      os.path.join(options.work, "global_routing.log"))
    placed = estimate(command, options.layout, "placement", placed_probes, os.path.join(options.work, "placement"),
                      os.path.join(options.work, "placement.log"))

    # NETS
    reference = parasitics.read_spef(options.reference)
    routes = parasitics.read_def_routes(options.routes)
    nets = sorted(name for name, route in routes.items() if route.length > LONG_NET_UM and name in reference
                  and reference[name][0] > 0 and all(name in spef for spef in routed.values()))
    lost = sum(1 for route in routes.values() if route.length > LONG_NET_UM) - len(nets)
    if not nets:
        raise FitError("no routed net over 20 um is both extracted and estimated")
    clocks = {name for name in nets if routes[name].use == "CLOCK"}
    print(f"fit: {len(nets)} nets over {LONG_NET_UM:g} um ({len(clocks)} clock), {lost} left out")

    # LAYER CAPACITANCE
    estimated_length = {layer: sum(routed[f"layer_{layer}"][name][0] for name in nets) for layer in LAYERS}
    total = sum(estimated_length.values())
    fixed = {layer: platform["layer"][layer][1] for layer in LAYERS if estimated_length[layer] < LEAST_SHARE * total}
    kept = set(fixed)
    samples = [({layer: routed[f"layer_{layer}"][name][0] for layer in LAYERS}, reference[name][0]) for name in nets]
    capacitance = relative_fit(samples, LAYERS, fixed)
    # The squared relative error puts the median a little low, so the fitted
    # layers are scaled together to centre it.
    centre = 1.0 + statistics.median(errors(samples, dict(capacitance, **fixed)))
    capacitance = {layer: value / centre for layer, value in capacitance.items()}
    capacitance.update(fixed)
    stock = {layer: platform["layer"][layer][1] for layer in LAYERS}
    print(f"fit: capacitance estimate against extraction, platform table {summary(errors(samples, stock))}")
    print(f"fit: capacitance estimate against extraction, fitted table {summary(errors(samples, capacitance))}")

    # LAYER RESISTANCE
    # Resistance is fitted on the drawn wires, less the vias at the
    # platform's values, which equal those of the extraction rules.
    samples = []
    for name in nets:
        route = routes[name]
        vias = sum(count * platform["via"][cut] * 1000.0 for cut, count in route.cuts.items() if cut in platform["via"])
        if reference[name][1] > vias and route.layers:
            samples.append((route.layers, (reference[name][1] - vias) / 1000.0))
    drawn = {layer: sum(lengths.get(layer, 0.0) for lengths, _ in samples) for layer in LAYERS}
    fixed = {layer: platform["layer"][layer][0] for layer in LAYERS if drawn[layer] < LEAST_SHARE * sum(drawn.values())}
    kept |= set(fixed)
    resistance = relative_fit(samples, LAYERS, fixed)
    resistance.update(fixed)
    print(f"fit: wire resistance on drawn lengths, fitted table {summary(errors(samples, resistance))}")

    # WIRE RC
    # The placement estimate prices each net by its Steiner length.
    wire = {}
    for kind, members in (("signal", [name for name in nets if name not in clocks]), ("clock", sorted(clocks))):
        probe = placed["wire"]
        members = [name for name in members if name in probe and probe[name][0] > 0]
        if len(members) < 10:
            wire[kind] = platform["wire"][kind]
            print(f"fit: {kind} wire RC kept from the platform, {len(members)} nets to fit")
            continue
        capacitance_samples = [({"wire": probe[name][0]}, reference[name][0]) for name in members]
        resistance_samples = [({"wire": probe[name][1] / 1000.0}, reference[name][1] / 1000.0) for name in members]
        wire[kind] = (relative_fit(resistance_samples, ["wire"], {})["wire"], relative_fit(capacitance_samples, ["wire"], {})["wire"])
        centre = 1.0 + statistics.median(errors(capacitance_samples, {"wire": wire[kind][1]}))
        wire[kind] = (wire[kind][0], wire[kind][1] / centre)
        print(f"fit: {kind} wire capacitance on {len(members)} nets, {summary(errors(capacitance_samples, {'wire': wire[kind][1]}))}")

    # TABLE
    reference_name = os.path.join(*os.path.abspath(options.reference).split(os.sep)[-2:])
    lines = [
        "# Generated by scripts/fit_layer_rc.py, do not edit: run make layer-rc after a routed run and its sign-off.",
        f"# Fitted on {len(nets)} nets over {LONG_NET_UM:g} um to the extraction {reference_name}. Units are kOhm and fF per um.",
        "# Capacitance is fitted to the global-route estimate, resistance to the drawn wires.",
    ]
    if kept:
        carry, keep = ("carries", "keeps") if len(kept) == 1 else ("carry", "keep")
        lines.append(f"# {', '.join(sorted(kept))} {carry} too little wire to be fitted, and {keep} the platform's values.")
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5E} -capacitance {capacitance[layer]:.5E}")
    lines.append(f"set_wire_rc -signal -resistance {wire['signal'][0]:.5E} -capacitance {wire['signal'][1]:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {wire['clock'][0]:.5E} -capacitance {wire['clock'][1]:.5E}")
    lines.append("")
    lines.append("# Vias keep the platform's values, which the extraction uses too.")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {platform['via'][cut]:.2E}")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'layer':<8} {'R platform':>11} {'R fitted':>11} {'C platform':>11} {'C fitted':>11}")
    for layer in LAYERS:
        print(f"{layer:<8} {platform['layer'][layer][0]:>11.4E} {resistance[layer]:>11.4E} "
              f"{platform['layer'][layer][1]:>11.4E} {capacitance[layer]:>11.4E}")
    for kind in ("signal", "clock"):
        print(f"{kind:<8} {platform['wire'][kind][0]:>11.4E} {wire[kind][0]:>11.4E} "
              f"{platform['wire'][kind][1]:>11.4E} {wire[kind][1]:>11.4E}")
    for folder in ("global_routing", "placement"):
        shutil.rmtree(os.path.join(options.work, folder), ignore_errors=True)
    print(f"fit: wrote {options.output}")


if __name__ == "__main__":
    try:
        main()
    except (FitError, parasitics.ReadError) as error:
        sys.exit(f"fit: {error}")
