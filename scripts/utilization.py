# Utilization over the L-shaped core (openroad -python)
import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb), or a DEF read with the platform's LEFs")
parser.add_argument("limit", type=float, nargs="?", help="largest utilization, percent")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args(sys.argv[1:])

# Fill and decap cells take up the space that is left, so they count as free
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(reason):
    print(f"utilization: FAIL ({reason})", flush=True)
    os._exit(1)


if not os.path.isfile(args.design):
    fail(f"missing {args.design}")
db = odb.dbDatabase.create()
if args.design.endswith(".def"):
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{f}_1x_220121a.lef" for f in ("L", "R", "SL")]
    for lef in lefs + ["fakeram_256x128.lef"]:
        odb.read_lef(db, os.path.join(args.platform, "lef", lef))
    odb.read_def(db.getTech(), args.design)
else:
    odb.read_db(db, args.design)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"no block in {args.design}")
dbu = block.getDbUnitsPerMicron()

# Core polygon, rows give it a point on each row edge
points = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()]
if len(points) > 1 and points[0] == points[-1]:
    points.pop()
corners = []
for i, (x, y) in enumerate(points):
    (xa, ya), (xb, yb) = points[i - 1], points[(i + 1) % len(points)]
    if not ((xa == x == xb) or (ya == y == yb)):
        corners.append((x, y))
rectilinear = all(a[0] == b[0] or a[1] == b[1] for a, b in zip(corners, corners[1:] + corners[:1]))
if len(corners) != 6 or not rectilinear:
    fail(f"the core has {len(corners)} corners, an L has 6")
twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
core_area = abs(twice_area) / 2 / dbu / dbu

# Cells with taps, and macros
cell_area = 0.0
macro_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif not FILL.match(master.getName()):
        cell_area += area
        cells += 1
if cells == 0:
    fail(f"no standard cells in {args.design}")

utilization = 100.0 * (cell_area + macro_area) / core_area
width = (max(x for x, _ in corners) - min(x for x, _ in corners)) / dbu
height = (max(y for _, y in corners) - min(y for _, y in corners)) / dbu
print(f"core L     {core_area:10.1f} um2 (bounding box {width:.2f} x {height:.2f} um)")
print(f"cells      {cell_area:10.1f} um2 in {cells} instances, taps included")
print(f"macros     {macro_area:10.1f} um2")
print(f"utilization {utilization:9.1f} %")
if args.limit is not None and utilization > args.limit:
    fail(f"{utilization:.1f} % is above {args.limit:g} %")
print("utilization: PASS" + (f" (limit {args.limit:g} %)" if args.limit is not None else ""))
