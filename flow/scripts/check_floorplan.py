# Floorplan and scan check of a placed or routed database (openroad -python)
import argparse
import os
import re
import subprocess
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--utilization", type=float, default=53.0, help="planned utilization, percent")
parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the plan")
parser.add_argument("--growth", type=float, default=0.0, help="points the flow may add above it")
parser.add_argument("--halo", type=float, default=1.5, help="keep-out around each macro, um")
parser.add_argument("--channel", type=float, default=10.0, help="channel in front of macro pins, um")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--output-buffer", type=float, default=4.0, help="largest gap from an output's buffer to its pin, um")
parser.add_argument("--input-buffer", type=float, default=10.0, help="largest gap from an input's buffer to its pin, um")
parser.add_argument("--top-layer", default="M7", help="highest signal routing layer")
parser.add_argument("--config", required=True, help="design configuration that the flow reads")
args = parser.parse_args(sys.argv[1:])

failures = []


def fail(reason):
    failures.append(reason)


def finish():
    for reason in failures:
        print(f"FAIL {reason}")
    print("floorplan check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if not os.path.isfile(args.database):
    fail(f"no database {args.database}")
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"no block in {args.database}")
    finish()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


# outline: the L, a rectangle less its north-east quarter
def corners(polygon):
    points = [(p.getX(), p.getY()) for p in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    kept = []
    for i, (x, y) in enumerate(points):
        (xa, ya), (xb, yb) = points[i - 1], points[(i + 1) % len(points)]
        if (xa == x == xb) or (ya == y == yb):
            continue
        kept.append((x, y))
    return kept


def notch_corner(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    expected = {(xs[0], ys[0]), (xs[2], ys[0]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[2]), (xs[0], ys[2])}
    if set(points) != expected:
        return None
    return xs, ys


die = notch_corner(corners(block.getDieAreaPolygon()))
core = notch_corner(corners(block.getCoreAreaPolygon()))
if die is None or core is None:
    fail("die or core is not an L with its north-east quarter notched")
    finish()
(die_x, die_y), (core_x, core_y) = die, core
core_area = (core_x[2] - core_x[0]) * (core_y[1] - core_y[0]) + (core_x[1] - core_x[0]) * (core_y[2] - core_y[1])


def inside_core(box):
    if box.xMin() < core_x[0] or box.yMin() < core_y[0] or box.xMax() > core_x[2] or box.yMax() > core_y[2]:
        return False
    return box.xMax() <= core_x[1] or box.yMax() <= core_y[1]


# utilization: logic cells and macros over the L
physical = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in physical:
        cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / core_area
low = args.utilization - args.tolerance
high = args.utilization + args.tolerance + args.growth
print(f"utilization {utilization:.1f}% over the L core of {microns(microns(core_area)):.0f} um2 "
      f"(plan {args.utilization:g}%, accepted {low:g} to {high:g})")
if not low <= utilization <= high:
    fail(f"utilization {utilization:.1f}% outside {low:g} to {high:g}")


def box_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# macros: set A and eq in the north-west arm, set B in the south-east arm
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
if not macros:
    fail("no fakeram_256x128 macros found")
    finish()
arms = {"a": "north-west", "eq": "north-west", "b": "south-east"}
expected_sets = {"a": 4, "b": 4, "eq": 1}
by_arm = {"north-west": [], "south-east": []}
seen_sets = {"a": 0, "b": 0, "eq": 0}
halo = round(args.halo * dbu)
channel = round(args.channel * dbu)
blockages = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    site = row.getSite()
    rows.append((x, y, x + (row.getSiteCount() - 1) * row.getSpacing() + site.getWidth(), y + site.getHeight()))


def uncovered(low_x, high_x, covers):
    for start, end in sorted(covers):
        if start > low_x:
            return True
        low_x = max(low_x, end)
        if low_x >= high_x:
            return False
    return low_x < high_x


for inst in macros:
    name = inst.getName()
    found = re.search(r"u_bank_(a|b|eq)_?", name)
    if found is None:
        fail(f"macro {name} belongs to no bank set")
        continue
    bank_set = found.group(1)
    seen_sets[bank_set] += 1
    box = inst.getBBox()
    if not inst.isPlaced():
        fail(f"macro {name} is not placed")
        continue
    if not inside_core(box):
        fail(f"macro {name} is not inside the core")
    centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    arm = "north-west" if centre_y >= core_y[1] else "south-east" if centre_x >= core_x[1] else "south-west"
    if arm != arms[bank_set]:
        fail(f"macro {name} is in the {arm} part, planned in the {arms[bank_set]} arm")
    else:
        by_arm[arm].append(inst)
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"macro {name} has orientation {inst.getOrient()}, planned R0 or MY")

    # keep-out: no row within the halo unless a blockage or the macro halo covers it
    covers = [box_of(box)] + blockages
    if inst.getHalo() is not None:
        extra = inst.getHalo()
        covers.append((box.xMin() - extra.xMin(), box.yMin() - extra.yMin(),
                       box.xMax() + extra.xMax(), box.yMax() + extra.yMax()))
    for row_x0, row_y0, row_x1, row_y1 in rows:
        if row_y1 <= box.yMin() - halo or row_y0 >= box.yMax() + halo:
            continue
        low_x, high_x = max(row_x0, box.xMin() - halo), min(row_x1, box.xMax() + halo)
        if low_x >= high_x:
            continue
        spans = [(c[0], c[2]) for c in covers if c[1] <= row_y0 and c[3] >= row_y1]
        if uncovered(low_x, high_x, spans):
            fail(f"macro {name} has a row within {args.halo:g} um")
            break

for bank_set, count in expected_sets.items():
    if seen_sets[bank_set] != count:
        fail(f"{seen_sets[bank_set]} macros of bank set {bank_set}, planned {count}")


# pins face a channel, and channels are faced from both sides (MY beside R0)
def pin_side(inst):
    master = inst.getMaster()
    centres = [(box.xMin() + box.xMax()) / 2 for term in master.getMTerms() if term.getSigType() == "SIGNAL"
               for pin in term.getMPins() for box in pin.getGeometry()]
    east = sum(centres) / len(centres) > master.getWidth() / 2
    if inst.getOrient() in ("MY", "R180"):
        east = not east
    return "east" if east else "west"


for arm, members in by_arm.items():
    members.sort(key=lambda inst: inst.getBBox().xMin())
    pairs = 0
    for i, inst in enumerate(members):
        box = inst.getBBox()
        side = pin_side(inst)
        east_limit = core_x[1] if box.yMax() > core_y[1] else core_x[2]
        if side == "east":
            neighbour = members[i + 1] if i + 1 < len(members) else None
            gap = (neighbour.getBBox().xMin() if neighbour else east_limit) - box.xMax()
        else:
            neighbour = members[i - 1] if i > 0 else None
            gap = box.xMin() - (neighbour.getBBox().xMax() if neighbour else core_x[0])
        if gap < channel:
            fail(f"macro {inst.getName()} faces {microns(gap):.2f} um, not a channel of {args.channel:g} um")
        if side == "east" and neighbour is not None and pin_side(neighbour) == "west" and gap >= channel:
            pairs += 1
    if pairs < len(members) // 2:
        fail(f"{pairs} facing macro pairs in the {arm} arm, planned {len(members) // 2}")
print(f"macros: {len(macros)} checked")

# ports on their planned edges
edges = {
    "west": ("x", die_x[0], die_y[0], die_y[2]),
    "south": ("y", die_y[0], die_x[0], die_x[2]),
    "notch horizontal": ("y", die_y[1], die_x[1], die_x[2]),
    "notch vertical": ("x", die_x[1], die_y[1], die_y[2]),
}
sides = [
    (r"^(clk|pclk|rst_n|presetn|apb_.*|scan_.*)$", "west"),
    (r"^(s_axis_|m_axis_).*", "south"),
    (r"^tr_msg_.*", "notch horizontal"),
    (r"^tr_chal_.*", "notch vertical"),
]
stream_x = {"s_axis": [], "m_axis": []}
misplaced = {}
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    edge = next((side for pattern, side in sides if re.match(pattern, name)), None)
    if edge is None:
        fail(f"port {name} has no planned edge")
        continue
    if not term.getBPins():
        fail(f"port {name} has no pin")
        continue
    boxes = [box_of(box) for pin in term.getBPins() for box in pin.getBoxes()]
    x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
    x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
    axis, position, start, end = edges[edge]
    if axis == "x":
        on_edge = position in (x0, x1) and start <= y0 and y1 <= end
    else:
        on_edge = position in (y0, y1) and start <= x0 and x1 <= end
    if not on_edge:
        misplaced.setdefault(edge, []).append(name)
    if name[:6] in stream_x:
        stream_x[name[:6]].append((x0, x1))
for edge, names in misplaced.items():
    fail(f"{len(names)} ports not on the {edge} edge, first {sorted(names)[0]}")
if stream_x["s_axis"] and stream_x["m_axis"]:
    if max(x1 for _, x1 in stream_x["s_axis"]) >= min(x0 for x0, _ in stream_x["m_axis"]):
        fail("s_axis_* pins are not all west of m_axis_*")

# port buffers beside their pins
# Hold repair may put its delay cell (HB) between an input pin and its buffer, so HB counts as a buffer.
# An output buffer's wire to its pin slows it under the outside load, which the timing model leaves out:
# 4 um of signal wire (32 ohm/um) adds 3 ps at 23 fF. An input's wire only adds capacitance, which the model
# carries on the pin.
far = {"INPUT": [], "OUTPUT": []}
limits = {"INPUT": args.input_buffer, "OUTPUT": args.output_buffer}
farthest = {"INPUT": 0, "OUTPUT": 0}
buffers = 0
for term in block.getBTerms():
    net = term.getNet()
    if net is None or net.getSigType() != "SIGNAL" or not term.getBPins():
        continue
    iterms = list(net.getITerms())
    if len(iterms) != 1 or not iterms[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
        continue
    buffers += 1
    cell = box_of(iterms[0].getInst().getBBox())
    pin = box_of(term.getBBox())
    gap = max(cell[0] - pin[2], pin[0] - cell[2], 0) + max(cell[1] - pin[3], pin[1] - cell[3], 0)
    direction = term.getIoType()
    if direction not in far:
        fail(f"port {term.getName()} has a buffer but is {direction}")
    else:
        farthest[direction] = max(farthest[direction], gap)
        if gap > round(limits[direction] * dbu):
            far[direction].append((gap, term.getName()))
print(f"port buffers: {buffers}, farthest {microns(farthest['INPUT']):.1f} um from an input pin "
      f"and {microns(farthest['OUTPUT']):.1f} um from an output pin")
if not buffers:
    fail("no port buffer found")
for direction, gaps in far.items():
    if gaps:
        gap, name = max(gaps)
        fail(f"{len(gaps)} {direction.lower()} buffers more than {limits[direction]:g} um from their pins, "
             f"{name} at {microns(gap):.1f} um")


# scan chains, traced through buffers and inverters
def signal_pins(inst, direction):
    return [t for t in inst.getITerms() if (t.isInputSignal() if direction == "in" else t.isOutputSignal())]


def passes_through(inst):
    return re.match(r"^(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def scan_targets(net, inversions=0):
    targets = []
    for term in net.getBTerms():
        if term.getName().startswith("scan_out["):
            targets.append((term, inversions))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if term.getMTerm().getName() == "SI":
            targets.append((inst, inversions))
        elif passes_through(inst):
            inverts = inst.getMaster().getName().startswith(("INV", "CKINV"))
            for output in signal_pins(inst, "out"):
                if output.getNet() is not None:
                    targets += scan_targets(output.getNet(), inversions + inverts)
    return targets


clock_memo = {}


def clock_port(net):
    if net is None:
        return None
    if net.getId() not in clock_memo:
        clock_memo[net.getId()] = None
        port = next((t.getName() for t in net.getBTerms() if t.getIoType() == "INPUT"), None)
        if port is None:
            for term in net.getITerms():
                if term.isOutputSignal():
                    inputs = {t.getMTerm().getName(): t.getNet() for t in signal_pins(term.getInst(), "in")}
                    if "CLK" in inputs:
                        port = clock_port(inputs["CLK"])
                    elif len(inputs) == 1:
                        port = clock_port(next(iter(inputs.values())))
        clock_memo[net.getId()] = port
    return clock_memo[net.getId()]


first_stage = re.compile(r"(^|[./])u_[a-z0-9_]*sync[a-z0-9_]*[./]stage1(?![A-Za-z0-9_])")
flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flip-flops without scan, first {plain[0]}")
if not flops:
    fail("no scan flip-flops found")
if not any(first_stage.search(name) for name in flops):
    fail("no synchronizer first stage found by name")
on_chain = set()
for i in range(args.chains):
    scan_in = block.findBTerm(f"scan_in[{i}]")
    scan_out = block.findBTerm(f"scan_out[{i}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        fail(f"scan chain {i}: no scan_in[{i}] or scan_out[{i}] port, or nothing connected")
        continue
    net, chain, inversions, ending = scan_in.getNet(), [], 0, None
    while True:
        targets = scan_targets(net)
        if len(targets) != 1:
            ending = f"{len(targets)} scan loads after {chain[-1].getName() if chain else f'scan_in[{i}]'}"
            break
        target, inverted = targets[0]
        inversions += inverted
        if isinstance(target, odb.dbBTerm):
            if target.getName() != f"scan_out[{i}]":
                ending = f"ends on {target.getName()}"
            break
        if target.getName() in on_chain:
            ending = f"loops at {target.getName()}"
            break
        on_chain.add(target.getName())
        chain.append(target)
        inversions += 1
        net = target.findITerm("QN").getNet()
        if net is None:
            ending = f"{target.getName()} drives nothing"
            break
    if ending:
        fail(f"scan chain {i}: {ending}")
        continue
    if not chain:
        fail(f"scan chain {i} is empty")
        continue
    clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in chain}
    if len(clocks) != 1 or None in clocks:
        fail(f"scan chain {i} mixes clocks {sorted(str(c) for c in clocks)}")
    if first_stage.search(chain[-1].getName()):
        fail(f"scan chain {i} ends on synchronizer first stage {chain[-1].getName()}")
    print(f"scan chain {i}: {len(chain)} flops on {'/'.join(sorted(str(c) for c in clocks))}, {inversions} inversions")
missing = flops - on_chain
if missing:
    fail(f"{len(missing)} scan flip-flops on no chain, first {sorted(missing)[0]}")

# routing layers: the flow's settings, then any signal wire
# The settings are read by asking ORFS's make to print them, so that the platform's defaults, the environment
# and the design configuration resolve exactly as they do in the flow.
top = tech.findLayer(args.top_layer)
names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "FASTROUTE_TCL", "PLATFORM_DIR"]
settings = {}
flow_home = os.environ.get("FLOW_HOME", "")
flow_makefile = os.path.join(flow_home, "Makefile")
if not os.path.isfile(args.config):
    fail(f"no design configuration {args.config}")
elif not flow_home or not os.path.isfile(flow_makefile):
    fail(f"no ORFS Makefile under FLOW_HOME ({flow_home or 'not set'})")
else:
    command = ["make", "--no-print-directory", "-f", flow_makefile, f"DESIGN_CONFIG={os.path.abspath(args.config)}"]
    result = subprocess.run(command + [f"print-{name}" for name in names], capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[-1]
        fail(f"make could not print the flow's settings (exit {result.returncode}): {message}")
    for line in result.stdout.splitlines():
        found = re.match(r"^([A-Z_]+): ?(.*)$", line)
        if found and found.group(1) in names:
            settings[found.group(1)] = found.group(2).strip()

layers = {}
for name in names[:3]:
    value = settings.get(name, "")
    layer = tech.findLayer(value) if value else None
    if layer is None or layer.getRoutingLevel() == 0:
        fail(f"{name} not found or not a routing layer ({value!r})")
    elif layer.getRoutingLevel() > top.getRoutingLevel():
        fail(f"{name} = {value} is above {args.top_layer}")
    else:
        layers[name] = layer
for low_name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
    if low_name in layers and "MAX_ROUTING_LAYER" in layers:
        if layers[low_name].getRoutingLevel() > layers["MAX_ROUTING_LAYER"].getRoutingLevel():
            fail(f"{low_name} is above MAX_ROUTING_LAYER")

# The platform's global route script sets the layers from the three settings above. Another script could
# set any layers, which this check does not read.
fastroute = settings.get("FASTROUTE_TCL", "")
platform_fastroute = os.path.join(settings.get("PLATFORM_DIR", ""), "fastroute.tcl")
if fastroute and os.path.realpath(fastroute) != os.path.realpath(platform_fastroute):
    fail(f"FASTROUTE_TCL is {fastroute}, not the platform's {platform_fastroute}")

high_wires = set()
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
            high_wires.add(net.getName())
            break
# supply pins stand on M9 by design
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                high_wires.add(term.getName())
if high_wires:
    fail(f"{len(high_wires)} signal nets or pins above {args.top_layer}, first {sorted(high_wires)[0]}")
shown = {name: settings.get(name) or "?" for name in names}
print(f"routing: signals on {shown['MIN_ROUTING_LAYER']} to {shown['MAX_ROUTING_LAYER']}, "
      f"clocks on {shown['MIN_CLK_ROUTING_LAYER']} to {shown['MAX_ROUTING_LAYER']} "
      f"in the flow's settings of {args.config}, {routed} nets routed")

finish()
