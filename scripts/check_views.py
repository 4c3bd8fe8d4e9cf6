# Hand-off views against the L-shaped die and against each other
import argparse
import os
import re
import sys

# Die corners of the frozen outline, in um
DIE = [0, 0, 303.48, 0, 303.48, 102.60, 152.82, 102.60, 152.82, 203.04, 0, 203.04]
# Voltage and temperature of each corner's cell libraries
CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}
VIEWS = [".lef", ".v", ".pg.v", ".sdc", ".gds", "_ss.lib", "_ff.lib", "_ss.spef", "_ff.spef"]

parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the views")
parser.add_argument("--design", default="culcairn_scu")
parser.add_argument("--lef", help="abstract to check in place of the folder's")
parser.add_argument("--die", type=float, nargs="+", default=DIE, help="die corners in um, x y for each")
args = parser.parse_args()


def fail(reason):
    print(f"views: FAIL ({reason})", flush=True)
    sys.exit(1)


def nanometres(value):
    return round(float(value) * 1000)


# Files
paths = {suffix: os.path.join(args.views, args.design + suffix) for suffix in VIEWS}
if args.lef:
    paths[".lef"] = args.lef
for path in paths.values():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")

# Die as disjoint horizontal bands
corners = [(nanometres(args.die[i]), nanometres(args.die[i + 1])) for i in range(0, len(args.die) - 1, 2)]
if len(args.die) % 2 or len(corners) < 4:
    fail("the die needs four corners or more, each as x y")
verticals = [(a, b) for a, b in zip(corners, corners[1:] + corners[:1]) if a[0] == b[0]]
levels = sorted({y for _, y in corners})
bands = []
for low, high in zip(levels, levels[1:]):
    crossings = sorted(a[0] for a, b in verticals if min(a[1], b[1]) < (low + high) / 2 < max(a[1], b[1]))
    bands += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
die_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in bands)
width = max(x for x, _ in corners)
height = max(y for _, y in corners)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(rect):
    return sum(overlap(rect, band) for band in bands) == (rect[2] - rect[0]) * (rect[3] - rect[1])


def show(rect):
    return "(" + " ".join(f"{v / 1000:g}" for v in rect) + ")"


# Abstract: size, pins and obstructions by layer
macro = None
size = None
pins = {}
obstructions = {}
pin = None
section = None
layer = None
for statement in re.sub(r"#[^\n]*", "", open(paths[".lef"]).read()).split(";"):
    words = statement.split()
    while words:
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            words = words[2:]
        elif words[0] == "PIN" and macro == args.design and len(words) > 1:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            section = "pin"
            words = words[2:]
        elif words[0] == "OBS":
            section = "obs"
            words = words[1:]
        elif words[0] == "END" and len(words) > 1 and words[1] not in ("END", "PIN", "OBS", "MACRO", "LAYER", "PORT"):
            section = None if words[1] in (pin, macro) else section
            words = words[2:]
        elif words[0] in ("END", "PORT"):
            words = words[1:]
        else:
            break
    if not words or macro != args.design:
        continue
    if words[0] == "SIZE" and len(words) == 4:
        size = (nanometres(words[1]), nanometres(words[3]))
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and section == "obs":
        obstructions.setdefault(layer, []).append(tuple(nanometres(v) for v in words[-4:]))
    elif words[0] == "RECT" and section == "pin":
        pins[pin]["rects"].append(tuple(nanometres(v) for v in words[-4:]))
    elif words[0] in ("DIRECTION", "USE") and section == "pin":
        pins[pin][words[0].lower()] = words[1]
if macro is None or size is None:
    fail(f"{paths['.lef']} holds no macro {args.design} with a size")

# Size and outline
if size != (width, height):
    fail(f"the LEF's size is {size[0] / 1000:g} x {size[1] / 1000:g}, the die's bounding box {width / 1000:g} x {height / 1000:g}")
outline = obstructions.get("OVERLAP", [])
if not outline:
    fail("the LEF has no OVERLAP rectangles, so the notch is not free")
for rect in outline:
    if not inside(rect):
        fail(f"the OVERLAP rectangle {show(rect)} reaches outside the die")
for i, rect in enumerate(outline):
    for other in outline[i + 1:]:
        if overlap(rect, other):
            fail(f"the OVERLAP rectangles {show(rect)} and {show(other)} overlap")
covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in outline)
if covered != die_area:
    fail(f"the OVERLAP rectangles cover {covered / 1e6:g} um2 of the die's {die_area / 1e6:g} um2")
for name, rects in obstructions.items():
    for rect in rects:
        if not inside(rect):
            fail(f"the obstruction {show(rect)} on {name} reaches outside the die")
for name, entry in pins.items():
    for rect in entry["rects"]:
        if not inside(rect):
            fail(f"pin {name} at {show(rect)} lies outside the die")
uses = {entry["use"] for entry in pins.values()}
if not {"POWER", "GROUND"} <= uses:
    fail("the LEF has no power or no ground pin")

# Netlist ports against the LEF's signal pins
text = open(paths[".v"]).read()
module = re.search(rf"^module\s+{re.escape(args.design)}\b(.*?)^endmodule", text, re.M | re.S)
if not module:
    fail(f"{paths['.v']} holds no module {args.design}")
ports = {}
for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[1], re.M):
    for name in (n.strip() for n in names.split(",")):
        bits = range(min(int(low), int(high)), max(int(low), int(high)) + 1) if high else [None]
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
if not ports:
    fail(f"the netlist's module {args.design} has no ports")
signals = {name: entry for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
missing = sorted(set(ports) - set(signals))
if missing:
    fail(f"{len(missing)} netlist ports are no LEF pins, {missing[0]} first")
extra = sorted(set(signals) - set(ports))
if extra:
    fail(f"{len(extra)} LEF pins are no netlist ports, {extra[0]} first")
for name, direction in ports.items():
    if (signals[name]["direction"] or "").lower() != direction:
        fail(f"pin {name} is {signals[name]['direction']} in the LEF and {direction} in the netlist")
    if not signals[name]["rects"]:
        fail(f"pin {name} has no shape in the LEF")

# Liberty
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, groups); fails on anything that is not well formed."""
    tokens = [t for t in TOKEN.findall(open(path).read()) if not t.startswith("/*") and t != "\\\n"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected and tokens[position] != expected):
            found = tokens[position] if position < len(tokens) else "the end"
            fail(f"{path} does not parse: {expected or 'a token'} expected, {found} found at token {position}")
        position += 1
        return tokens[position - 1]

    def group_body():
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(take())
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                attributes[name] = " ".join(value).strip('"')
            else:
                take("(")
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    groups.append((name, arguments) + group_body())
                    take("}")
                elif position < len(tokens) and tokens[position] == ";":
                    take(";")
                    attributes[name] = arguments
        return attributes, groups

    take("library")
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = ("library", [name]) + group_body()
    take("}")
    if position != len(tokens):
        fail(f"{path} does not parse: text after the library group")
    return library


def children(group, kind):
    return [g for g in group[3] if g[0] == kind]


def clock_to_output(pin_group):
    """Largest clock-to-output delay over the pin's edge arcs, or None."""
    worst = None
    for timing in children(pin_group, "timing"):
        if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
            values = [float(v) for row in table[2].get("values", []) for v in row.split(",")]
            if values:
                worst = max(values) if worst is None else max(worst, *values)
    return worst


models = {}
for corner, (voltage, temperature) in CORNERS.items():
    path = paths[f"_{corner}.lib"]
    library = parse_liberty(path)
    attributes = library[2]
    cells = [g for g in children(library, "cell") if g[1] == [args.design]]
    if len(cells) != 1:
        fail(f"{path} has no cell {args.design}")
    conditions = {g[1][0]: g[2] for g in children(library, "operating_conditions")}
    default = attributes.get("default_operating_conditions")
    if default not in conditions:
        fail(f"{path} names no operating conditions of its own as default")
    found = (float(conditions[default].get("voltage", "nan")), float(conditions[default].get("temperature", "nan")))
    nominal = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
    if found != (voltage, temperature) or nominal != (voltage, temperature):
        fail(f"{path} is at {found[0]:g} V, {found[1]:g} C (nominal {nominal[0]:g} V, {nominal[1]:g} C), "
             f"its corner at {voltage:g} V, {temperature:g} C")
    pin_groups = children(cells[0], "pin") + [p for bus in children(cells[0], "bus") for p in children(bus, "pin")]
    model = {}
    for group in pin_groups:
        model[group[1][0]] = group
    if set(model) != set(ports):
        difference = sorted(set(model) ^ set(ports))
        fail(f"{path} and the netlist differ in {len(difference)} pins, {difference[0]} first")
    supplies = sorted(g[1][0] for g in children(cells[0], "pg_pin"))
    if supplies != sorted(n for n, e in pins.items() if e["use"] in ("POWER", "GROUND")):
        fail(f"{path} has the supply pins {supplies}, unlike the LEF")
    checks = sum(1 for g in model.values() for t in children(g, "timing")
                 if t[2].get("timing_type", "").startswith(("setup", "hold")))
    if not checks:
        fail(f"{path} has no setup or hold arc")
    models[corner] = {name: clock_to_output(group) for name, group in model.items()}
    clocked = [name for name, delay in models[corner].items() if delay is not None]
    if not clocked:
        fail(f"{path} has no clock-to-output arc")
    print(f"{os.path.basename(path)}: {len(model)} pins, {checks} setup and hold arcs, {len(clocked)} clocked outputs, "
          f"{default}, clock-to-output up to {max(models[corner][n] for n in clocked):.1f}")

# The fast model must not carry the slow clock-to-output delays
# At FF every output of this layout takes 46 to 68% of its SS delay. A fast model written with both corners
# loaded gave a median of 82%.
for name, slow in models["ss"].items():
    fast = models["ff"][name]
    if (slow is None) != (fast is None):
        fail(f"{name} has a clock-to-output arc in one model only")
    if slow is not None and fast > 0.8 * slow:
        fail(f"{name} has a clock-to-output delay of {fast:.1f} at FF, above 80% of the {slow:.1f} at SS")

print(f"views: PASS ({len(ports)} ports, die {die_area / 1e6:g} um2 in {len(outline)} OVERLAP rectangles)")
