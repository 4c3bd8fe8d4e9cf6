#!/usr/bin/env python3
"""Cells, buffers and ties, inverters, flip-flops and area per module of a Yosys synth_stat.txt."""
import re
import sys

rows = []
module = None
for line in open(sys.argv[1]):
    header = re.match(r"=== (\S+) ", line)
    if header and header.group(1) == "design":
        break
    if header:
        module = {"name": header.group(1), "cells": 0, "area": 0.0, "buffers": 0, "inverters": 0, "flops": 0, "buffer_area": 0.0}
        rows.append(module)
        continue
    if module is None:
        continue
    total = re.match(r"\s+(\d+)\s+([\d.E+-]+) cells$", line)
    if total:
        module["cells"] = int(total.group(1))
        module["area"] = float(total.group(2))
        continue
    cell = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\S+)$", line)
    if cell:
        count, master = int(cell.group(1)), cell.group(3)
        if re.match(r"(BUF|HB|TIE)", master):
            module["buffers"] += count
            module["buffer_area"] += float(cell.group(2))
        if master.startswith("INV"):
            module["inverters"] += count
        if re.match(r"(DFF|SDF|ASYNC)", master):
            module["flops"] += count

keys = ("cells", "buffers", "inverters", "flops", "area")
print("%-55s %8s %8s %8s %8s %9s" % (("module",) + keys))
total = dict.fromkeys(keys, 0)
for row in rows:
    print("%-55s %8d %8d %8d %8d %9.1f" % tuple([row["name"]] + [row[k] for k in keys]))
    for k in keys:
        total[k] += row[k]
print("%-55s %8d %8d %8d %8d %9.1f" % tuple(["total"] + [total[k] for k in keys]))

# Units: each top-level instance with everything below it, synthesis buffers and ties left out
units = {}
for row in rows:
    path = row["name"].split("$culcairn_scu.", 1)
    unit = "(top level)" if len(path) == 1 else path[1].split(".")[0].replace("g_lane[0]", "g_lane")
    if unit.startswith("u_bank_"):
        unit = "u_bank_* (9)"
    if unit.startswith("u_set_"):
        unit = "u_set_a, u_set_b"
    if unit.startswith("u_reset_sync"):
        unit = "u_reset_sync_* (4)"
    total_row = units.setdefault(unit, dict.fromkeys(keys + ("kept", "kept_area"), 0))
    for k in keys:
        total_row[k] += row[k]
    total_row["kept"] += row["cells"] - row["buffers"]
    total_row["kept_area"] += row["area"] - row["buffer_area"]
print()
columns = ("cells", "kept", "flops", "area", "kept_area")
print("%-24s %8s %8s %8s %9s %9s" % (("unit",) + columns))
for unit, row in sorted(units.items(), key=lambda item: -item[1]["kept"]):
    print("%-24s %8d %8d %8d %9.1f %9.1f" % tuple([unit] + [row[k] for k in columns]))
print("%-24s %8d %8d %8d %9.1f %9.1f" % tuple(["total"] + [sum(r[k] for r in units.values()) for k in columns]))
