#!/usr/bin/env python3
"""Pivot the unit lines of a placed_census.tcl log into one row a unit."""
import collections
import re
import sys

table = collections.defaultdict(dict)
kinds = set()
for line in open(sys.argv[1]):
    match = re.match(r"unit (.+)/(.+?)\s+(\d+)$", line.rstrip())
    if match:
        table[match.group(1)][match.group(2)] = int(match.group(3))
        kinds.add(match.group(2))
kinds = sorted(kinds)
print("%-22s" % "unit" + "".join("%16s" % kind for kind in kinds) + "%9s" % "total")
for unit in sorted(table, key=lambda name: -sum(table[name].values())):
    row = table[unit]
    print("%-22s" % unit + "".join("%16d" % row.get(kind, 0) for kind in kinds) + "%9d" % sum(row.values()))
