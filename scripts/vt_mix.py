# Vt mix of the placed standard cells (openroad -python)
import argparse
import os
import re
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("design", help="placed database (.odb), or a DEF read with the platform's LEFs")
parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share, percent")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args(sys.argv[1:])

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Physical cells, which the flow adds and which no path uses
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(reason):
    print(f"vt mix: FAIL ({reason})", flush=True)
    os._exit(1)


if not os.path.isfile(args.design):
    fail(f"missing {args.design}")
db = odb.dbDatabase.create()
if args.design.endswith(".def"):
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{f}_1x_220121a.lef" for f in FLAVOURS] + ["fakeram_256x128.lef"]
    for lef in lefs:
        odb.read_lef(db, os.path.join(args.platform, "lef", lef))
    odb.read_def(db.getTech(), args.design)
else:
    odb.read_db(db, args.design)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"no block in {args.design}")

# Count by the flavour suffix of the master name
counts = Counter()
unknown = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.match(master.getName()) or not inst.isPlaced():
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if match:
        counts[FLAVOURS[match.group(1)]] += 1
    else:
        unknown[master.getName()] += 1

total = sum(counts.values()) + sum(unknown.values())
if total == 0:
    fail(f"no placed standard cell in {args.design}")
for flavour in FLAVOURS.values():
    print(f"{flavour:6} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f} %")
for name, count in unknown.most_common():
    print(f"{name:6} {count:8d} {100.0 * count / total:6.1f} %  (no Vt flavour)")
print(f"{'total':6} {total:8d}")

slvt = 100.0 * counts["SLVT"] / total
if unknown:
    fail(f"{sum(unknown.values())} placed cells of no known flavour")
if slvt > args.slvt_limit:
    fail(f"SLVT is {slvt:.1f} % of placed cells, above {args.slvt_limit:g} %")
print(f"vt mix: PASS (SLVT {slvt:.1f} %, limit {args.slvt_limit:g} %)")
