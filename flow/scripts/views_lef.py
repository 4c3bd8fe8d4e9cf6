# Abstract of the L-shaped die: obstructions clipped to the die, and the die on the OVERLAP layer
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="LEF from write_abstract_lef")
parser.add_argument("output", help="LEF to write")
parser.add_argument("die", type=float, nargs="+", help="die corners in um, x y for each")
args = parser.parse_args()


def fail(reason):
    sys.exit(f"views_lef: {reason}")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rectangles(corners):
    """Cut a rectilinear polygon into horizontal bands and merge bands of equal extent."""
    edges = [(a, b) for a, b in zip(corners, corners[1:] + corners[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in corners})
    found = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            below = next((r for r in found if r[0] == left and r[2] == right and r[3] == low), None)
            if below:
                found[found.index(below)] = (left, below[1], right, high)
            else:
                found.append((left, low, right, high))
    return found


def clip(rect, outline):
    for x0, y0, x1, y1 in outline:
        box = (max(rect[0], x0), max(rect[1], y0), min(rect[2], x1), min(rect[3], y1))
        if box[0] < box[2] and box[1] < box[3]:
            yield box


# Die outline
if len(args.die) % 2 or len(args.die) < 8:
    fail("the die needs four corners or more, each as x y")
corners = [(args.die[i], args.die[i + 1]) for i in range(0, len(args.die), 2)]
if corners[0] == corners[-1]:
    corners.pop()
if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(corners, corners[1:] + corners[:1])):
    fail("the die is not rectilinear")
outline = rectangles(corners)
width = max(x for x, _ in corners)
height = max(y for _, y in corners)

# Size and origin
text = open(args.abstract).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size or (float(size[1]), float(size[2])) != (width, height) or min(min(c) for c in corners) != 0:
    fail(f"the abstract's size does not match the die's bounding box {number(width)} x {number(height)} at the origin")

# Obstructions clipped to the die, and the die on the OVERLAP layer
obstructions = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.M | re.S)
if not obstructions:
    fail("the abstract has no obstructions")
indent = obstructions[1]
lines = [f"{indent}OBS"]
for layer, body in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", obstructions[2], re.S):
    if re.sub(r"RECT[^;]*;", "", body).strip():
        fail(f"the obstruction on {layer} holds more than rectangles")
    clipped = []
    for values in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body):
        clipped += clip(tuple(float(v) for v in values), outline)
    if clipped:
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}    RECT  {' '.join(number(v) for v in rect)} ;" for rect in clipped]
# The kit's technology LEF leaves the OVERLAP layer out, and OpenROAD then drops every obstruction read after
# it, so it comes last
lines.append(f"{indent}  LAYER OVERLAP ;")
lines += [f"{indent}    RECT  {' '.join(number(v) for v in rect)} ;" for rect in outline]
lines.append(f"{indent}END\n")
text = text[:obstructions.start()] + "\n".join(lines) + text[obstructions.end():]

# Allowed orientations: R0 and its mirror about the y axis, which keep the stream ports on the south edge
text = re.sub(r"^\s*SYMMETRY[^;]*;\n", "", text, flags=re.M)
text = re.sub(r"^(\s*)(SIZE[^;]*;\n)", r"\1\2\1SYMMETRY Y ;\n", text, count=1, flags=re.M)
with open(args.output, "w") as stream:
    stream.write(text)
