# Copy of the abstract with one pin pushed into the macro, away from its edge
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract to damage")
parser.add_argument("folder", help="scratch folder for the copy")
parser.add_argument("--pin", default="clk", help="a pin on the west or south edge")
parser.add_argument("--inward", type=float, default=2.0, help="distance into the macro in um")
args = parser.parse_args()

text = open(args.lef).read()
block = re.search(r"(  PIN %s\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)" % re.escape(args.pin), text, re.S)
if not block:
    raise SystemExit(f"no pin {args.pin} with a rectangle in {args.lef}")
x0, y0, x1, y1 = (float(value) for value in block.group(2, 3, 4, 5))
if x0 == 0 and x1 - x0 > y1 - y0:
    x0, x1 = x0 + args.inward, x1 + args.inward
elif y0 == 0 and y1 - y0 > x1 - x0:
    y0, y1 = y0 + args.inward, y1 + args.inward
else:
    raise SystemExit(f"{args.pin} is not on the west or south edge")
moved = f"{block.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{block.group(6)}"
os.makedirs(args.folder, exist_ok=True)
path = os.path.join(args.folder, os.path.basename(args.lef))
with open(path, "w") as stream:
    stream.write(text[:block.start()] + moved + text[block.end():])
print(f"{path}: {args.pin} moved {args.inward:g} um inside the outline")
