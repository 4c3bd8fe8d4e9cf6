"""Endpoints below zero on the routed base layout, with their slack at global route.

Used for runs/setup_before_eco.rst: python3 compare.py GLOBAL_ROUTE_ENDS ROUTED_ENDS, each file as
ends_global_route.tcl and ends_routed.tcl write it. Fails on a line it cannot read.
"""
import sys


def read(path):
    ends = {}
    for number, line in enumerate(open(path), 1):
        name, _, slack = line.rstrip("\n").rpartition(" ")
        try:
            ends[name] = float(slack)
        except ValueError:
            sys.exit(f"{path}:{number}: cannot read {line!r}")
    return ends


routed_globally, routed = read(sys.argv[1]), read(sys.argv[2])
below = sorted((slack, name) for name, slack in routed.items() if slack < 0)
for slack, name in below:
    before = routed_globally.get(name)
    print(f"{slack:7.1f} ps routed, {'above 40' if before is None else f'{before:5.1f}'} ps at global route  {name}")
common = [routed[name] - routed_globally[name] for name in routed if name in routed_globally]
print(f"{len(below)} endpoints below zero; {len(common)} endpoints below 40 ps in both: routed minus global route "
      f"{sum(common) / len(common):+.1f} ps on average, {min(common):+.1f} to {max(common):+.1f}")
