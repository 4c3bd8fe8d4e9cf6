#!/usr/bin/env python3
"""Which of the die's DRC windows the drc group's draws covered.

Each draw of sign-off's drc group (signoff run --only drc --seed N) leaves one GDS clip per window in
its drc folder. A clip holds the shapes that reach into its window, most of them cut at its edges,
while long straps and the die boundary run on beyond it. The clip of one window is the same in every
draw, so this script keys a window by the bounding boxes and shape counts of all the clip's layers
(two clips of one draw with the same key are taken as one window), and places it by
the median of each side over the layers (to 1 um; windows at a macro's edge come out off centre). It
prints the windows per draw and the union over the draws.

usage: $PYTHON_EXE windows.py DRC_FOLDER [DRC_FOLDER ...]
"""

import sys
from pathlib import Path

import klayout.db as db


def window_of(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    sides = []
    key = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            box = region.bbox()
            key.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top, region.count()))
            box = box.to_dtype(layout.dbu)
            sides.append((box.left, box.bottom, box.right, box.top))
    if len(sides) < 3:
        raise SystemExit(f"windows.py: {len(sides)} layers in {path}, too few to find its window")
    left, bottom, right, top_edge = (sorted(side)[len(side) // 2] for side in zip(*sides))
    return tuple(sorted(key)), (round((left + right) / 2), round((bottom + top_edge) / 2))


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = {}
    for folder in map(Path, sys.argv[1:]):
        clips = sorted(folder.glob("window*.gds"))
        if not clips:
            raise SystemExit(f"windows.py: no window clips in {folder}")
        windows = dict(window_of(clip) for clip in clips)
        new = set(windows) - set(union)
        union.update(windows)
        print(f"{folder}: {len(clips)} clips, {len(windows)} distinct windows, {len(new)} not in an earlier folder, "
              f"{len(union)} in all so far")
    places = sorted(set(union.values()))
    print(f"union: {len(union)} windows at {len(places)} places")
    for x, y in places:
        print(f"  window at ({x}, {y})")


if __name__ == "__main__":
    main()
