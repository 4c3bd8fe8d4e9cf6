#!/usr/bin/env python3
"""L-shaped outline of Culcairn-SCU: a 3:2 bounding box with its north-east quadrant removed.

  openroad -python outline.py derive 2_2_floorplan_macro.odb   core height for 53% utilization
  outline.py core|die HEIGHT MARGIN                             the six corners for initialize_floorplan

The cells are counted once the floorplan has swapped in the scan flip-flops and removed the synthesis
buffers, so any earlier outline serves for the count.
"""
import math
import sys

UTILIZATION = 0.53
# Height step of 2.16 um keeps both arms on the 0.27 um rows and the 0.054 um sites
STEP = 2.16
# A standing SRAM (84 um) with its halo must fit the south-east arm
MIN_ARM_HEIGHT = 85.0


def derive(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            macros += area
        else:
            cells += area
    core_area = (cells + macros) / UTILIZATION
    height = STEP * math.ceil(math.sqrt(core_area / 1.125) / STEP)
    width = 1.5 * height
    print(f"cells with scan     {cells:10.1f} um2")
    print(f"macros              {macros:10.1f} um2")
    print(f"L core at {UTILIZATION:.0%}       {core_area:10.1f} um2")
    print(f"core bounding box   {width:.2f} x {height:.2f} um, arms {height / 2:.2f} um tall")
    print(f"utilization         {(cells + macros) / (0.75 * width * height):10.1%}")
    if height / 2 < MIN_ARM_HEIGHT:
        sys.exit(f"the south-east arm is {height / 2:.2f} um tall, below {MIN_ARM_HEIGHT} um: set B does not stand in it")
    print(f"CORE_HEIGHT = {height:.2f}")


def corners(height, margin, grow):
    width = 1.5 * height
    low, wide, high = margin - grow, width + margin + grow, height + margin + grow
    notch_x, notch_y = width / 2 + margin + grow, height / 2 + margin + grow
    points = [(low, low), (wide, low), (wide, notch_y), (notch_x, notch_y), (notch_x, high), (low, high)]
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


if __name__ == "__main__":
    if sys.argv[1] == "derive":
        derive(sys.argv[2])
    else:
        height, margin = float(sys.argv[2]), float(sys.argv[3])
        print(corners(height, margin, margin if sys.argv[1] == "die" else 0.0))
