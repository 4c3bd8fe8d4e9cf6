#!/usr/bin/env python3
"""Single-cycle loop report: setup slack at SS, hold slack at FF and the exceptions on each loop."""
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FLAVOURS = ["L", "R", "SL"]
# The platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES
LIBRARIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]

# Arithmetic registers of the product pipeline, cut into registers of 124 bits (four coordinates of 31).
# The round sums are one packed bus of three accumulators, for s(0), s(2) and s(3).
ARITHMETIC = [r"g_lane\[\d+\]\.u_lane/product", r"u_round_sum/sums"]
ELEMENT_BITS = 124

parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb) or netlist (.v)")
parser.add_argument("sdc")
parser.add_argument("--top", default="culcairn_scu", help="top module of a netlist")
parser.add_argument("--spef-slow", default="")
parser.add_argument("--spef-fast", default="")
parser.add_argument("--mode", default="func", help="SIGNOFF_MODE for the SDC")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
parser.add_argument("--expect", action="append", default=None, metavar="REGEX",
                    help="a loop group that must be present (default: every lane's product register and the three round sums)")
parser.add_argument("--work", default="", help="folder for the session logs")
args = parser.parse_args()


def fail(reason):
    print(f"loop report: FAIL ({reason})")
    sys.exit(1)


# Libraries and views
def libraries(corner):
    folder = os.path.join(args.platform, "lib/NLDM")
    found = []
    for flavour in FLAVOURS:
        for group, release in LIBRARIES:
            found += glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{release}.lib*"))
    found.append(os.path.join(folder, "fakeram_256x128.lib"))
    return found


lefs = [os.path.join(args.platform, "lef", name) for name in
        ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{f}_1x_220121a.lef" for f in FLAVOURS] + ["fakeram_256x128.lef"]]
corners = {"slow": ("SS", "max", args.spef_slow), "fast": ("FF", "min", args.spef_fast)}
inputs = [args.design, args.sdc, args.spef_slow, args.spef_fast, *lefs, os.path.join(args.platform, "setRC.tcl")]
for corner, (tag, _, _) in corners.items():
    libs = libraries(tag)
    if len(libs) != 5 * len(FLAVOURS) + 1:
        fail(f"found {len(libs)} Liberty files for {corner}, expected {5 * len(FLAVOURS) + 1}")
    inputs += libs
for path in inputs:
    if path and not os.path.isfile(path):
        fail(f"missing {path}")

# One openroad session a corner, both at once
work = args.work or tempfile.mkdtemp(prefix="loop_report.")
os.makedirs(work, exist_ok=True)
sessions = {}
for corner, (tag, check, spef) in corners.items():
    environment = dict(os.environ, SIGNOFF_MODE=args.mode, LOOP_DESIGN=os.path.abspath(args.design),
                       LOOP_TOP=args.top, LOOP_SDC=os.path.abspath(args.sdc), LOOP_LIBS=" ".join(libraries(tag)),
                       LOOP_LEFS=" ".join(lefs), LOOP_SPEF=os.path.abspath(spef) if spef else "",
                       LOOP_RC=os.path.join(args.platform, "setRC.tcl"), LOOP_CHECK=check,
                       LOOP_RESULT=os.path.join(work, f"{corner}.loops"))
    log = open(os.path.join(work, f"{corner}.log"), "w")
    sessions[corner] = (subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                          os.path.join(SCRIPTS, "loop_report.tcl")],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment), log)
for corner, (session, log) in sessions.items():
    if session.wait() != 0:
        fail(f"openroad stopped at the {corner} corner, see {log.name}")


# Results: name -> {pass: (slack, required, kind) or None}
def read_result(corner):
    path = os.path.join(work, f"{corner}.loops")
    if not os.path.isfile(path):
        fail(f"no result from the {corner} corner")
    header = {}
    paths = defaultdict(dict)
    for line in open(path):
        fields = line.split()
        if fields[0] in ("without", "with"):
            paths[fields[1]][fields[0]] = None if fields[2] == "none" else (float(fields[2]), float(fields[3]), fields[4])
        else:
            header[fields[0]] = fields[1]
    return header, paths


def exception_on(timed):
    plain, constrained = timed.get("without"), timed.get("with")
    if plain is None:
        return "untimed"
    if constrained is None:
        return "removed"
    if constrained[2] == "path_delay":
        return "path delay"
    if abs(constrained[1] - plain[1]) > 0.01 or abs(constrained[0] - plain[0]) > 0.01:
        return "changed"
    return ""


headers = {}
timing = {}
for corner in corners:
    headers[corner], timing[corner] = read_result(corner)
if int(headers["slow"].get("registers", 0)) == 0:
    fail("no flip-flops in the design")
if set(timing["slow"]) != set(timing["fast"]):
    fail("the corners found different loops")
if not timing["slow"]:
    fail("no single-cycle loop found")


# Groups by register bus, arithmetic registers by element
def group_of(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\](\$\S*)?", name)
    if not match:
        return name, False
    bus, index = match.group(1), int(match.group(2))
    for pattern in ARITHMETIC:
        if re.fullmatch(pattern, bus):
            low = index // ELEMENT_BITS * ELEMENT_BITS
            return f"{bus}[{low + ELEMENT_BITS - 1}:{low}]", True
    return f"{bus}[*]", False


groups = defaultdict(lambda: {"bits": 0, "setup": None, "hold": None, "exceptions": set(), "arithmetic": False})
for name in timing["slow"]:
    group, arithmetic = group_of(re.sub(r"\$\S*$", "", name))
    entry = groups[group]
    entry["bits"] += 1
    entry["arithmetic"] = arithmetic
    for corner, key in (("slow", "setup"), ("fast", "hold")):
        timed = timing[corner][name]
        if timed.get("with") is not None:
            slack = timed["with"][0]
            entry[key] = slack if entry[key] is None else min(entry[key], slack)
        exception = exception_on(timed)
        if exception:
            entry["exceptions"].add(f"{key} {exception}")

# Expected arithmetic loops: each lane's product register and the three round sums
if args.expect is None:
    lanes = sorted({int(m.group(1)) for name in timing["slow"] for m in [re.match(r"g_lane\[(\d+)\]", name)] if m})
    expected = [f"g_lane[{lane}].u_lane/product[123:0]" for lane in lanes or [0]]
    expected += [f"u_round_sum/sums[{124 * k + 123}:{124 * k}]" for k in range(3)]
    patterns = {name: re.escape(name) for name in expected}
else:
    patterns = {pattern: pattern for pattern in args.expect}
missing = []
for label, pattern in patterns.items():
    found = [g for g in groups if re.fullmatch(pattern, g)]
    if not found:
        missing.append(label)
    for group in found:
        groups[group]["arithmetic"] = True
        if args.expect is None and groups[group]["bits"] != ELEMENT_BITS:
            missing.append(f"{group} ({groups[group]['bits']} of {ELEMENT_BITS} bits loop)")


# Table: arithmetic loops first, then the rest by setup slack
def text(slack):
    return "-" if slack is None else f"{slack:.1f}"


def order(item):
    group, entry = item
    return (not entry["arithmetic"], entry["setup"] if entry["setup"] is not None else -1e9, group)


print(f"design {args.design}, mode {args.mode}, parasitics {headers['slow']['parasitics']} (SS) and "
      f"{headers['fast']['parasitics']} (FF), clocks {headers['slow']['clocks']}, "
      f"{headers['slow']['exceptions']} exception commands")
print(f"{'loop group':56} {'bits':>5} {'setup SS ps':>12} {'hold FF ps':>11}  exceptions")
for group, entry in sorted(groups.items(), key=order):
    exceptions = ", ".join(sorted(entry["exceptions"])) or "none"
    print(f"{group:56} {entry['bits']:5d} {text(entry['setup']):>12} {text(entry['hold']):>11}  {exceptions}")

failures = []
negative_setup = [g for g, e in groups.items() if e["setup"] is not None and e["setup"] < 0]
negative_hold = [g for g, e in groups.items() if e["hold"] is not None and e["hold"] < 0]
covered = [g for g, e in groups.items() if e["exceptions"]]
worst_setup = min((e["setup"] for e in groups.values() if e["setup"] is not None), default=None)
worst_hold = min((e["hold"] for e in groups.values() if e["hold"] is not None), default=None)
print(f"{len(timing['slow'])} loop flip-flops of {headers['slow']['registers']} in {len(groups)} groups, "
      f"worst setup {text(worst_setup)} ps at SS, worst hold {text(worst_hold)} ps at FF")
if negative_setup:
    failures.append(f"negative setup slack in {', '.join(negative_setup)}")
if negative_hold:
    failures.append(f"negative hold slack in {', '.join(negative_hold)}")
if covered:
    failures.append(f"exception on {', '.join(covered)}")
if missing:
    failures.append(f"no loop found for {', '.join(missing)}")
if failures:
    fail("; ".join(failures))
print("loop report: PASS")
