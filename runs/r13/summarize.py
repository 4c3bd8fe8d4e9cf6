#!/usr/bin/env python3
"""Ranges over the path rows of worst_paths.rpt and sequencer_paths.rpt."""
import collections
import sys

for name in sys.argv[1:]:
    rows = []
    with open(name) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 14 and fields[0].isdigit():
                rows.append(fields)
    if not rows:
        print(f"{name}: no path rows")
        continue
    print(f"{name}: {len(rows)} paths")
    for label, column in [("slack", 3), ("late launch - early capture", 6), ("mid launch - mid capture", 7),
                          ("CRPR", 8), ("left after CRPR", 10)]:
        values = [float(row[column]) for row in rows if row[column] != "n/a"]
        print(f"  {label:28s} {min(values):7.1f} .. {max(values):7.1f}  ({len(values)} values)")
    splits = collections.Counter((int(row[11]), row[12]) for row in rows)
    for (depth, pin), count in sorted(splits.items()):
        print(f"  split at depth {depth:2d} {pin:40s} {count:2d} paths")
    starts = collections.Counter(row[1].rsplit("/", 1)[0] for row in rows)
    print("  launches: " + ", ".join(f"{start} ({count})" for start, count in starts.most_common()))
