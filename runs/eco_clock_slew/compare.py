"""TT against SS slew at each register clock pin, from two files that pin_slew.tcl wrote for one layout.

Used for runs/eco_clock_slew.rst: python3 compare.py SS_PINS TT_PINS. Fails on a pin missing from one
file or a line it cannot read.
"""
import sys


def read(path):
    values = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: cannot read {line!r}")
        values[fields[0]] = float(fields[1])
    return values


slow, typical = read(sys.argv[1]), read(sys.argv[2])
if set(slow) != set(typical) or not slow:
    sys.exit("the two files do not list the same pins")
ratios = sorted((typical[pin] / slow[pin], pin) for pin in slow)
above = [pin for pin in slow if typical[pin] >= slow[pin]]
print(f"{len(slow)} pins; TT/SS from {ratios[0][0]:.2f} to {ratios[-1][0]:.2f}; pins with TT at or above SS: {len(above)}")
print(f"worst SS {max(slow.values()):.1f} ps, worst TT {max(typical.values()):.1f} ps")
sys.exit(1 if above else 0)
