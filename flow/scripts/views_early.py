# Early library of one corner: the late model with each clock-to-output table replaced by the earliest arrivals
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("late", help="model from write_timing_model")
parser.add_argument("arrivals", help="earliest arrivals: port, clock, rise or fall, load, ps on each line")
parser.add_argument("early", help="library to write")
args = parser.parse_args()


def fail(reason):
    sys.exit(f"views_early: {reason}")


earliest = {}
for number, line in enumerate(open(args.arrivals), 1):
    fields = line.split()
    if len(fields) != 5 or fields[2] not in ("rise", "fall"):
        fail(f"{args.arrivals} line {number} does not parse: {line.strip()}")
    port, clock, edge, load, value = fields
    earliest[(port, clock, edge, round(float(load), 3))] = float(value)

text = open(args.late).read()
name = re.search(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text)
if not name:
    fail(f"{args.late} has no library name")
text = text[:name.start(1)] + name[1] + "_early" + text[name.end(1):]

# Each output pin's clocked arcs, found by their pin and related clock
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
TABLE = re.compile(r'(cell_(rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\);)', re.S)


def group_end(start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"{args.late} has an unclosed group at character {start}")


def early_table(port, clock, capacitance, found):
    loads = [float(v) for v in found[3].split(",")]
    values = []
    for load in loads:
        key = (port, clock, found[2], round(load, 3))
        if key not in earliest:
            fail(f"no earliest arrival for {port} {found[2]} from {clock} at {load:g} fF")
        values.append(earliest[key])
    # A load below the pin's own capacitance has no outside part to measure, so it continues the line of the
    # first two loads above it. A timer never reads the table below that capacitance.
    above = [i for i, load in enumerate(loads) if load >= capacitance]
    if len(above) < 2:
        fail(f"{port} has a pin capacitance of {capacitance:g} fF, above all but one load of its table")
    first, second = above[:2]
    slope = (values[second] - values[first]) / (loads[second] - loads[first])
    for i in range(first):
        values[i] = values[first] + slope * (loads[i] - loads[first])
    return found[1] + ",".join(f"{v:.5f}" for v in values) + found[5]


pieces = []
position = 0
replaced = 0
for pin in PIN.finditer(text):
    end = group_end(pin.start())
    if pin.start() < position or "direction : output" not in text[pin.start():end]:
        continue
    capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.]+)\s*;", text[pin.start():end], re.M)
    if not capacitance:
        fail(f"{pin[1]} has no capacitance")
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():end]):
        start = pin.start() + timing.start()
        stop = group_end(start)
        body = text[start:stop]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        if not kind or kind[1] not in ("rising_edge", "falling_edge") or not clock:
            continue
        tables = TABLE.findall(body)
        if len(tables) != 2:
            fail(f"{pin[1]} has {len(tables)} clock-to-output tables from {clock[1]}, not a rise and a fall")
        pieces.append(text[position:start])
        pieces.append(TABLE.sub(lambda found: early_table(pin[1], clock[1], float(capacitance[1]), found), body))
        position = stop
        replaced += 2
pieces.append(text[position:])
if not replaced:
    fail(f"{args.late} has no clock-to-output table")
open(args.early, "w").write("".join(pieces))
print(f"views_early: {replaced} clock-to-output tables in {args.early}")
