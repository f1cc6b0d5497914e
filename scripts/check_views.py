#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checking

TOP = "fibrolite_xbar"
CORNERS = ("SS", "TT", "FF")
MODE = "func"
CLOCK = "clk"
# The model is written without drivers, and sign-off times with a x4 buffer
# on every input. The arcs and the sign-off slack then still differ by the
# two extractions and the input drivers, which this tolerance takes.
ARC_TOLERANCE_PS = 25.0
# The buffer on the clock port delays every register's clock at sign-off,
# and the reference register counts early on the capture side. Both bring
# sign-off's clock-to-output below the model's by about a tenth of the
# reference latency, so that much more is allowed below.
CLOCK_DRIVER_SHARE = 0.12
SHOWN_ARCS = 3


# LAYOUT

def read_setup_layers(check, setup):
    signal_layers, grid_layers = checking.setup_lists(check, setup, ["signal_layers", "grid_layers"])
    return signal_layers, grid_layers


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(check, path):
    checking.need_file(check, path, " (make final first)")
    units = die = None
    pins = {}
    blockages = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "PINS":
                read_def_pin(check, path, statement, pins)
            elif statement[1] == "LAYER":
                box = tuple(int(word) for word in statement if re.fullmatch(r"-?\d+", word))
                if len(box) != 4:
                    check.stop("def", f"{path}: cannot read the blockage {' '.join(statement)[:120]}")
                blockages.setdefault(statement[2], []).append(box)
            statement = []
    if units is None or die is None or not pins:
        check.stop("def", f"{path}: no units, die area or pins found")
    return units, die, pins, blockages


def read_def_pin(check, path, words, pins):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    try:
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                # ( x0 y0 ) ( x1 y1 ), with an optional MASK or SPACING before them.
                start = words.index("(", index)
                x0, y0 = int(words[start + 1]), int(words[start + 2])
                x1, y1 = int(words[start + 5]), int(words[start + 6])
                pending.append((words[index + 1], x0, y0, x1, y1))
                index = start + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, x0, y0, x1, y1 in pending:
                    ax, ay = orient(x0, y0, orientation)
                    bx, by = orient(x1, y1, orientation)
                    pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
                pending = []
            index += 1
    except (ValueError, IndexError, KeyError):
        check.stop("def", f"{path}: cannot read pin {name}")
    if pending or not pin["shapes"] or pin["direction"] is None:
        check.stop("def", f"{path}: pin {name} has no placed shape or no direction")
    pins[name] = pin


def read_lef(check, path, units):
    checking.need_file(check, path, " (make views first)")
    with open(path) as handle:
        words = re.sub(r"#[^\n]*", "", handle.read()).split()
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False

    def dbu(text):
        return int(round(float(text) * units))

    index = 0
    try:
        while index < len(words):
            word = words[index]
            if word == "MACRO" and words[index + 1] != TOP:
                check.stop("lef", f"{path}: macro {words[index + 1]}, not {TOP}")
            if word == "SIZE":
                size = (dbu(words[index + 1]), dbu(words[index + 3]))
                index += 4
            elif word == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[index + 1]] = pin
                index += 2
            elif word in ("DIRECTION", "USE") and pin is not None:
                pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "OBS":
                in_obstructions = True
                pin = None
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
            elif word == "RECT":
                box = tuple(dbu(text) for text in words[index + 1:index + 5])
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    check.stop("lef", f"{path}: a RECT outside any pin or obstruction")
                index += 5
            elif word == "END" and index + 1 < len(words) and words[index + 1] == TOP:
                break
            else:
                index += 1
    except (ValueError, IndexError):
        check.stop("lef", f"{path}: cannot read the shapes near word {index}")
    if size is None or not pins or not obstructions:
        check.stop("lef", f"{path}: no size, pins or obstructions of {TOP}")
    return size, pins, obstructions


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    return "inside"


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered_area(target, cover):
    """Area of the target box that no box of cover reaches."""
    xs = sorted({target[0], target[2]} | {x for box in cover for x in (box[0], box[2]) if target[0] < x < target[2]})
    ys = sorted({target[1], target[3]} | {y for box in cover for y in (box[1], box[3]) if target[1] < y < target[3]})
    left = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if not any(box[0] <= x0 and box[2] >= x1 and box[1] <= y0 and box[3] >= y1 for box in cover):
                left += (x1 - x0) * (y1 - y0)
    return left


def compare_pins(check, def_pins, die, lef_size, lef_pins, grid_layers, units):
    width, height = die[2] - die[0], die[3] - die[1]
    check.report("outline", lef_size == (width, height),
                 f"LEF {lef_size[0] / units:.3f} x {lef_size[1] / units:.3f} um, DEF {width / units:.3f} x {height / units:.3f} um")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check.report("pin names", not missing and not extra,
                 f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f", missing {', '.join(missing[:5])}" if missing else "")
                 + (f", extra {', '.join(extra[:5])}" if extra else ""))
    wrong = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, abstract = def_pins[name], lef_pins[name]
        if layout["direction"] != abstract["direction"] or layout["use"] != abstract["use"]:
            wrong.append(f"{name} is {abstract['direction']} {abstract['use']} in the LEF, "
                         f"{layout['direction']} {layout['use']} in the DEF")
            continue
        if layout["use"] in ("POWER", "GROUND"):
            lost = set(layout["shapes"]) - set(abstract["shapes"])
            layers = {layer for layer, _ in abstract["shapes"]}
            if lost:
                wrong.append(f"{name} lacks {len(lost)} of its DEF shapes")
            elif not set(grid_layers) <= layers:
                wrong.append(f"{name} has shapes on {' '.join(sorted(layers))}, not on every grid layer ({' '.join(grid_layers)})")
            continue
        layout_sides = sorted((layer, edge_of(box, width, height)) for layer, box in layout["shapes"])
        abstract_sides = sorted((layer, edge_of(box, width, height)) for layer, box in abstract["shapes"])
        if layout_sides != abstract_sides:
            wrong.append(f"{name} is on {abstract_sides} in the LEF, {layout_sides} in the DEF")
        elif sorted(layout["shapes"]) != sorted(abstract["shapes"]):
            wrong.append(f"{name} is at {sorted(abstract['shapes'])[0][1]} in the LEF, {sorted(layout['shapes'])[0][1]} in the DEF")
    for line in wrong[:5]:
        check.report("pin", False, line)
    check.report("pin shapes", not wrong,
                 f"{len(wrong)} of {len(set(def_pins) & set(lef_pins))} pins differ in direction, layer, edge or place")


def compare_obstructions(check, def_pins, die, blockages, lef_pins, obstructions, signal_layers, units):
    depth = 0
    width, height = die[2] - die[0], die[3] - die[1]
    for pin in def_pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            depth = max(depth, min(x1 - die[0], die[2] - x0, y1 - die[1], die[3] - y0))
    # Inside the pin depth every layer must be closed, the keep-out too, so
    # that the top level routes no signal below M6 over it.
    inner = (die[0] + depth, die[1] + depth, die[2] - depth, die[3] - depth)
    for layer in signal_layers:
        boxes = obstructions.get(layer, [])
        kept_clear = blockages.get(layer, [])
        left = uncovered_area(inner, boxes)
        clipped = [(max(box[0], inner[0]), max(box[1], inner[1]), min(box[2], inner[2]), min(box[3], inner[3]))
                   for box in kept_clear]
        open_keepout = [box for box in clipped if box[0] < box[2] and box[1] < box[3] and uncovered_area(box, boxes) > 0]
        covered_pins = [name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")
                        and any(shape_layer == layer and any(overlap(box, obstruction) for obstruction in boxes)
                                for shape_layer, box in pin["shapes"])]
        passed = bool(boxes) and left == 0 and not open_keepout and not covered_pins
        detail = (f"{len(boxes)} boxes, {left / units / units:.3f} um2 left open inside the pin depth, "
                  f"{'keep-out open' if open_keepout else 'keep-out closed' if kept_clear else 'no keep-out on this layer'}, "
                  f"{len(covered_pins)} pins under it")
        check.report(f"obstruction {layer}", passed, detail)


# NETLIST AND LIBERTY

def read_ports(check, path):
    checking.need_file(check, path, " (make views first)")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (part.strip() for part in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        check.stop("netlist", f"{path}: no port declarations")
    return ports


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(check, path):
    checking.need_file(check, path, " (make views first)")
    with open(path) as handle:
        text = handle.read()
    words = [word for word in LIBERTY_TOKEN.findall(text)
             if not word.isspace() and not word.startswith("/*") and word != "\\\n"]
    position = 0

    def plain(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        nonlocal position
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                values = []
                while words[position] != ";":
                    values.append(plain(words[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(values)
            elif words[position] == "(":
                position += 1
                arguments = []
                while words[position] != ")":
                    if words[position] != ",":
                        arguments.append(plain(words[position]))
                    position += 1
                position += 1
                if words[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if words[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected {words[position]}")

    try:
        if words[0] != "library" or words[1] != "(":
            raise ValueError("no library group")
        position = words.index("{") + 1
        library = Group("library", [plain(words[2])])
        body(library)
    except (ValueError, IndexError) as error:
        check.stop("liberty", f"{path}: cannot read it near word {position}: {error}")
    cells = [cell for cell in library.find("cell") if cell.arguments == [TOP]]
    if len(cells) != 1:
        check.stop("liberty", f"{path}: no cell {TOP}")
    return library, cells[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.arguments[0]] = pin
    return pins


def table_value(check, library, table, point, path):
    """Bilinear lookup of a table at point, a dict from variable name to value."""
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    template = templates.get(table.arguments[0])
    if template is None:
        check.stop("liberty", f"{path}: no template {table.arguments[0]}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if variable not in point or not index:
            check.stop("liberty", f"{path}: no value for {variable} in template {table.arguments[0]}")
        axes.append(([float(value) for value in index[0].split(",")], point[variable]))
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        axes = [([0.0], 0.0)] + axes

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        at = 0
        while at < len(index) - 2 and value > index[at + 1]:
            at += 1
        return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

    (index_1, value_1), (index_2, value_2) = axes
    low_1, high_1, share_1 = bracket(index_1, value_1)
    low_2, high_2, share_2 = bracket(index_2, value_2)
    low = rows[low_1][low_2] + share_2 * (rows[low_1][high_2] - rows[low_1][low_2])
    high = rows[high_1][low_2] + share_2 * (rows[high_1][high_2] - rows[high_1][low_2])
    return low + share_1 * (high - low)


def arc_value(check, library, pin, timing_type, point, path):
    """Worst of the rise and fall tables of the late arcs of a type to the clock."""
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != CLOCK or timing.attributes.get("timing_type") != timing_type:
            continue
        # The early arcs of an output stand in the groups with an sdf_cond.
        if timing_type == "rising_edge" and "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                values.append(table_value(check, library, table, point, path))
    return max(values) if values else None


# SIGN-OFF

def read_signoff(check, path):
    checking.need_file(check, path, " (the sign-off slack group writes it)")
    period = uncertainty = reference = None
    input_delays, output_delays, loads, excepted = {}, {}, {}, set()
    input_slack, output_slack = {}, {}

    def ports_of(field):
        return [word[len("ports:"):] for word in field.split() if word.startswith("ports:")]

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and fields[1] == CLOCK:
                    period = float(fields[2]) * 1000.0
                elif fields[0] == "reference" and fields[1] == CLOCK:
                    reference = float(fields[3]) * 1000.0
                elif fields[0] == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup" \
                        and fields[4] == CLOCK:
                    uncertainty = float(fields[3]) * 1000.0
                elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") \
                        and "-max" in fields and f"clocks:{CLOCK}" in fields:
                    target = input_delays if fields[1] == "set_input_delay" else output_delays
                    for port in ports_of(fields[-1]):
                        target[port] = float(fields[2]) * 1000.0
                elif fields[0] == "sdc" and fields[1] == "set_load":
                    for port in ports_of(fields[-1]):
                        loads[port] = float(fields[3])
                elif fields[0] == "sdc" and fields[1] in ("set_max_delay", "set_min_delay", "set_false_path",
                                                          "set_multicycle_path"):
                    for field in fields[2:]:
                        excepted.update(ports_of(field))
                elif fields[:3] == ["slack", "max", "setup"]:
                    slack, start = float(fields[4]) * 1000.0, fields[6]
                    input_slack[start] = min(slack, input_slack.get(start, slack))
                elif fields[:3] == ["slack", "max", "output setup"]:
                    slack, port = float(fields[4]) * 1000.0, fields[5]
                    output_slack[port] = min(slack, output_slack.get(port, slack))
            except (IndexError, ValueError):
                check.stop("sign-off", f"{path} line {number} cannot be read: {line.strip()[:120]}")
    if None in (period, uncertainty, reference) or not input_slack or not output_slack:
        check.stop("sign-off", f"{path}: no period, setup uncertainty, reference latency or port slack of {CLOCK}")
    return {"period": period, "uncertainty": uncertainty, "reference": reference,
            "input_delays": input_delays, "output_delays": output_delays, "loads": loads, "excepted": excepted,
            "input_slack": input_slack, "output_slack": output_slack}


def compare_arcs(check, corner, library, pins, signoff, path):
    """Port budgets count from the reference register's clock, so the sign-off
    slack gives the arc that the model must hold:
      setup = period - uncertainty - reference latency - input delay - slack
      clock to output = period + reference latency - uncertainty - output delay - slack
    Sign-off names each endpoint's worst start only, so a setup arc may lie
    above the figure of an input that is not its port's worst path, never
    below it. An output's figure is that of its worst path."""
    period, uncertainty, reference = signoff["period"], signoff["uncertainty"], signoff["reference"]
    rows = []
    setup_gaps = []
    for port, slack in sorted(signoff["input_slack"].items()):
        if port not in signoff["input_delays"] or port in signoff["excepted"] or port not in pins:
            continue
        model = arc_value(check, library, pins[port], "setup_rising",
                          {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}, path)
        if model is None:
            check.report(f"{corner} {port}", False, "has sign-off slack but no setup arc in the model")
            continue
        expected = period - uncertainty - reference - signoff["input_delays"][port] - slack
        setup_gaps.append(model - expected)
        rows.append((model - expected + ARC_TOLERANCE_PS, port, "setup", model, expected))
    low = -(ARC_TOLERANCE_PS + CLOCK_DRIVER_SHARE * reference)
    for port, slack in sorted(signoff["output_slack"].items()):
        if port not in signoff["output_delays"] or port in signoff["excepted"] or port not in pins:
            continue
        if port not in signoff["loads"]:
            check.report(f"{corner} {port}", False, "has no load in the sign-off constraints")
            continue
        model = arc_value(check, library, pins[port], "rising_edge",
                          {"input_net_transition": 0.0, "total_output_net_capacitance": signoff["loads"][port]}, path)
        if model is None:
            check.report(f"{corner} {port}", False, "has sign-off slack but no clock-to-output arc in the model")
            continue
        expected = period + reference - uncertainty - signoff["output_delays"][port] - slack
        gap = model - expected
        rows.append((min(gap - low, ARC_TOLERANCE_PS - gap), port, "clock to output", model, expected))
    if not setup_gaps or len(rows) == len(setup_gaps):
        check.stop(f"{corner} arcs", f"no input and output of {CLOCK} with both a sign-off slack and an arc in {path}")
    rows.sort()
    for margin, port, kind, model, expected in rows[:SHOWN_ARCS]:
        check.report(f"{corner} {port}", margin >= 0,
                     f"{kind} {model:.1f} ps in the model, {expected:.1f} ps from sign-off")
    failing = [row for row in rows if row[0] < 0]
    check.report(f"{corner} arcs", not failing,
                 f"{len(failing)} of {len(rows)} port arcs outside {low:.1f} to +{ARC_TOLERANCE_PS:.0f} ps of sign-off"
                 f" (setup arcs only below)")
    setup_gaps.sort()
    median = setup_gaps[len(setup_gaps) // 2]
    check.report(f"{corner} setup median", abs(median) <= ARC_TOLERANCE_PS,
                 f"setup arcs lie {median:+.1f} ps from sign-off at the median of {len(setup_gaps)} inputs")
    return min(row[0] for row in rows)


def body(check):
    parser = argparse.ArgumentParser()
    build = checking.build_folder()
    parser.add_argument("--views", default=os.path.join(build, "views"))
    parser.add_argument("--def", dest="layout", default=os.path.join(build, "pnr", "6_final.def"))
    parser.add_argument("--setup", default=os.path.join(build, "setup", "technology.tcl"))
    parser.add_argument("--signoff", default=os.path.join(build, "signoff", TOP))
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    arguments = parser.parse_args()
    lef_path = arguments.lef or os.path.join(arguments.views, f"{TOP}.lef")
    netlist_path = arguments.netlist or os.path.join(arguments.views, f"{TOP}.v")

    signal_layers, grid_layers = read_setup_layers(check, arguments.setup)
    units, die, def_pins, blockages = read_def(check, arguments.layout)
    lef_size, lef_pins, obstructions = read_lef(check, lef_path, units)
    compare_pins(check, def_pins, die, lef_size, lef_pins, grid_layers, units)
    compare_obstructions(check, def_pins, die, blockages, lef_pins, obstructions, signal_layers, units)

    ports = read_ports(check, netlist_path)
    margins = []
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"{TOP}_{corner}.lib")
        library, cell = read_liberty(check, path)
        pins = liberty_pins(cell)
        directions = {name: pin.attributes.get("direction") for name, pin in pins.items()}
        differing = sorted(name for name in set(ports) | set(directions) if ports.get(name) != directions.get(name))
        check.report(f"{corner} pins", not differing,
                     f"{len(directions)} Liberty pins, {len(ports)} netlist ports"
                     + (f", differing {', '.join(differing[:5])}" if differing else ""))
        signoff = read_signoff(check, os.path.join(arguments.signoff, "timing", MODE, corner, "sta.tsv"))
        margins.append(compare_arcs(check, corner, library, pins, signoff, path))

    return check.failures, f"{check.failures} faults, least arc margin {min(margins):.1f} ps"


if __name__ == "__main__":
    checking.main(checking.Check("views", "views_faults"), body)
