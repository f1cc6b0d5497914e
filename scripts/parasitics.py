import re

SUPPLY_USES = {"POWER", "GROUND"}
CUT_OF_VIA = re.compile(r"^(?:VIA(\d)(\d)|via(\d)_(\d)_\S*)$")
UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class ReadError(Exception):
    pass


def plain(name):
    """Escapes differ between DEF, SPEF and the timer, so names are compared without them."""
    return name.replace("\\", "")


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        raise ValueError("no values")
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# SPEF
def read_spef(path):
    """{net: (wire capacitance in fF, sum of its resistors in ohm)}.

    The D_NET total holds ground and coupling capacitance, and pin
    capacitance never appears in a SPEF, so it is the wire's alone.
    """
    names = {}
    nets = {}
    header = True
    section = None
    net = None
    capacitance_scale = resistance_scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if header:
                if key == "*C_UNIT":
                    capacitance_scale = unit(path, number, words) / 1e-15
                elif key == "*R_UNIT":
                    resistance_scale = unit(path, number, words)
                elif key == "*NAME_MAP":
                    section = "names"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "other"
                elif key == "*D_NET":
                    header = False
                elif section == "names":
                    if len(words) != 2 or not key.startswith("*"):
                        raise ReadError(f"{path} line {number}: cannot read the name map entry {line.strip()}")
                    names[key] = plain(words[1])
                    continue
                elif key.startswith("*") or section == "other":
                    continue
                else:
                    raise ReadError(f"{path} line {number}: cannot read {line.strip()}")
                if header:
                    continue
            if key == "*D_NET":
                if net is not None or len(words) != 3:
                    raise ReadError(f"{path} line {number}: unexpected {line.strip()}")
                if capacitance_scale is None or resistance_scale is None:
                    raise ReadError(f"{path}: no *C_UNIT or *R_UNIT ahead of the first net")
                name = names.get(words[1], plain(words[1]))
                net = [name, number_of(path, number, words[2]) * capacitance_scale, 0.0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise ReadError(f"{path} line {number}: {key} outside a net")
                section = key
            elif key == "*END":
                if net is None:
                    raise ReadError(f"{path} line {number}: *END outside a net")
                nets[net[0]] = (net[1], net[2])
                net = None
            elif net is None:
                raise ReadError(f"{path} line {number}: cannot read {line.strip()}")
            elif section == "*CONN" and key in ("*I", "*P", "*N", "*C", "*L", "*S", "*D"):
                continue
            elif section == "*CAP" and len(words) in (3, 4):
                number_of(path, number, words[-1])
            elif section == "*RES" and len(words) == 4:
                net[2] += number_of(path, number, words[3]) * resistance_scale
            elif section == "*INDUC" and len(words) == 4:
                continue
            else:
                raise ReadError(f"{path} line {number}: cannot read {line.strip()}")
    if net is not None:
        raise ReadError(f"{path} ends inside the net {net[0]}")
    if not nets:
        raise ReadError(f"{path} holds no net")
    return nets


def unit(path, number, words):
    if len(words) != 3 or words[2].upper() not in UNIT_SCALE:
        raise ReadError(f"{path} line {number}: cannot read the unit {' '.join(words)}")
    return number_of(path, number, words[1]) * UNIT_SCALE[words[2].upper()]


def number_of(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path} line {number}: {text} is no number") from None


# DEF ROUTES
class Route:
    def __init__(self, use):
        self.use = use
        self.layers = {}         # layer -> um of wire
        self.cuts = {}           # cut layer -> vias

    @property
    def length(self):
        return sum(self.layers.values())


def read_def_routes(path):
    """{net: Route} for every net of the NETS section, supply nets left out.

    Patches (RECT) and virtual joins add no length. A point may carry an
    extension, which is ignored as the router draws it inside the segment.
    """
    units = None
    routes = {}
    declared = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["NETS"]:
                    if len(words) != 3 or not words[1].isdigit() or units is None:
                        raise ReadError(f"{path} line {number}: cannot read {line.strip()}")
                    declared = int(words[1])
                continue
            if words == ["END", "NETS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                name, route = read_net(path, number, statement, units)
                routes[name] = route
                statement = []
        else:
            raise ReadError(f"{path} has no complete NETS section")
    if statement:
        raise ReadError(f"the NETS section of {path} ends inside a statement")
    if declared != len(routes):
        raise ReadError(f"{path} declares {declared} nets but holds {len(routes)}")
    return {name: route for name, route in routes.items() if route.use not in SUPPLY_USES}


def read_net(path, number, words, units):
    if words[0] != "-" or len(words) < 3:
        raise ReadError(f"{path} line {number}: cannot read the net {' '.join(words[:4])}")
    name = plain(words[1])
    use = "SIGNAL"
    if "USE" in words:
        use = words[words.index("USE") + 1]
    route = Route(use)
    at = 2
    wiring = False
    layer = None
    last = None
    while at < len(words):
        word = words[at]
        if word == "+":
            keyword = words[at + 1]
            wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            at += 2
            if wiring:
                layer, last, at = words[at], None, at + 1
            continue
        if not wiring:
            at += 1
            continue
        if word == "NEW":
            layer, last, at = words[at + 1], None, at + 2
        elif word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            if len(values) not in (2, 3):
                raise ReadError(f"{path} line {number}: cannot read the point {' '.join(words[at:close + 1])} of {name}")
            point = [last[index] if value == "*" else float(value) / units for index, value in enumerate(values[:2])]
            if last is not None:
                route.layers[layer] = route.layers.get(layer, 0.0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            at = close + 1
        elif word == "RECT":
            at = words.index(")", at) + 1
        elif word == "VIRTUAL":
            close = words.index(")", at)
            last = [float(value) / units for value in words[at + 2:close][:2]]
            at = close + 1
        elif word in ("MASK", "TAPERRULE", "STYLE"):
            at += 2
        elif word in ("TAPER", ";"):
            at += 1
        else:
            via = CUT_OF_VIA.match(word)
            if not via:
                raise ReadError(f"{path} line {number}: cannot read {word} in the route of {name}")
            lower = int(via.group(1) or via.group(3))
            cut = f"V{lower}"
            route.cuts[cut] = route.cuts.get(cut, 0) + 1
            at += 1
    return name, route
