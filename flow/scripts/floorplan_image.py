# Floorplan picture of a placed or final database: outline, SRAMs and cells by unit (openroad -python)
import argparse
import os
import re
import struct
import sys
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--width", type=int, default=640, help="picture width, px")
parser.add_argument("--bin", type=int, default=2, help="side of a colour bin, px")
args = parser.parse_args(sys.argv[1:])

# units in legend order, matched on the top-level instance in a cell's name
UNITS = [
    ("LANE", r"g_lane\[\d+\]\.u_lane", (78, 121, 167)),
    ("OPERAND UNIT", r"u_operand", (242, 142, 43)),
    ("FOLD", r"u_fold", (89, 161, 79)),
    ("ROUND SUMS", r"u_round_sum", (225, 87, 89)),
    ("SEQUENCER", r"u_sequencer", (176, 122, 161)),
    ("LOADER", r"u_loader", (118, 183, 178)),
    ("DRAINER", r"u_drainer", (237, 201, 72)),
    ("BANK READ LOGIC", r"u_bank_\w+", (156, 117, 95)),
    ("SET BUSES", r"u_set_\w+", (255, 157, 167)),
    ("CHALLENGE", r"u_challenge", (23, 190, 207)),
    ("APB, BRIDGE, RESETS", r"u_apb_regs|u_cmd_bridge|u_reset_sync_\w+", (188, 189, 34)),
    ("OTHER LOGIC", r".+", (70, 70, 70)),
]
FLOW = ("CLOCK TREE, BUFFERS, TAPS", (150, 150, 150))
CORE = ("FILL, FREE ROWS", (228, 228, 228))
SRAM = ("SRAM 256X128", (250, 246, 232))
WHITE = (255, 255, 255)
INK = (30, 30, 30)
NOTE = (120, 120, 120)

# 5x7 capitals, seven rows of five bits as hex pairs, top row first
FONT = {
    " ": "00000000000000", ",": "000000000C0408", ".": "00000000000C0C", "-": "0000001F000000",
    "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
}

if not os.path.isfile(args.database):
    sys.exit(f"no database {args.database}")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None:
    sys.exit(f"no block in {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# picture geometry
die_points = [(p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints()]
xs = sorted({x for x, _ in die_points})
ys = sorted({y for _, y in die_points})
zoom = max(1, args.width // 640)
margin = 10 * zoom
legend_width = 180 * zoom
scale = (args.width - 2 * margin - legend_width) / (xs[-1] - xs[0])
die_height = round((ys[-1] - ys[0]) * scale)
height = max(die_height + 2 * margin, 300 * zoom)
top = (height - die_height) // 2
pixels = bytearray(WHITE * (args.width * height))


def to_px(x, y):
    return margin + (x - xs[0]) * scale, top + (ys[-1] - y) * scale


def fill(x0, y0, x1, y1, colour):
    x0, x1 = max(0, round(min(x0, x1))), min(args.width, round(max(x0, x1)))
    y0, y1 = max(0, round(min(y0, y1))), min(height, round(max(y0, y1)))
    if x1 <= x0 or y1 <= y0:
        return
    row = bytes(colour) * (x1 - x0)
    for y in range(y0, y1):
        start = (y * args.width + x0) * 3
        pixels[start:start + len(row)] = row


def frame(x0, y0, x1, y1, colour):
    fill(x0, y0, x1, y0 + 1, colour)
    fill(x0, y1 - 1, x1, y1, colour)
    fill(x0, y0, x0 + 1, y1, colour)
    fill(x1 - 1, y0, x1, y1, colour)


def text_width(string, size=1):
    return (6 * len(string) - 1) * size * zoom


def text(x, y, string, colour, size=1):
    size *= zoom
    for index, char in enumerate(string.upper()):
        glyph = FONT.get(char, FONT[" "])
        left = x + 6 * size * index
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    dot_x, dot_y = left + column * size, y + row * size
                    fill(dot_x, dot_y, dot_x + size, dot_y + size, colour)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


# core rows as the background
for row in block.getRows():
    box = row.getBBox()
    fill(*to_px(box.xMin() / dbu, box.yMax() / dbu), *to_px(box.xMax() / dbu, box.yMin() / dbu), CORE[1])

# cell area per bin and class
classes = [colour for _, _, colour in UNITS] + [FLOW[1]]
flow_class = len(classes) - 1
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
hierarchy = re.compile(r"^((?:[^\\/]|\\.)*)/")
bin_um = args.bin / scale
columns = int((xs[-1] - xs[0]) / bin_um) + 1
rows = int((ys[-1] - ys[0]) / bin_um) + 1
area = {}
counts = [0] * len(classes)
unmatched = set()
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.isFiller() or not inst.isPlaced():
        continue
    match = hierarchy.match(inst.getName())
    if match is None or inst.getSourceType() == "TIMING" or master.getType() != "CORE":
        kind = flow_class
    else:
        unit = match.group(1).replace("\\", "")
        kind = next(index for index, pattern in enumerate(patterns) if pattern.fullmatch(unit))
        if kind == len(UNITS) - 1:
            unmatched.add(unit)
    counts[kind] += 1

    # spread the cell's area over the bins it covers
    box = inst.getBBox()
    x0, x1 = (box.xMin() / dbu - xs[0]) / bin_um, (box.xMax() / dbu - xs[0]) / bin_um
    y0, y1 = (box.yMin() / dbu - ys[0]) / bin_um, (box.yMax() / dbu - ys[0]) / bin_um
    for column in range(int(x0), min(int(x1) + 1, columns)):
        width = min(x1, column + 1) - max(x0, column)
        for row in range(int(y0), min(int(y1) + 1, rows)):
            share = width * (min(y1, row + 1) - max(y0, row))
            if share > 0:
                cell = area.setdefault((column, row), [0.0] * len(classes))
                cell[kind] += share

# bins in the colour of their largest class, paler where sparse, none below 8% of the bin
for (column, row), shares in area.items():
    total = sum(shares)
    if total < 0.08:
        continue
    colour = classes[shares.index(max(shares))]
    weight = min(1.0, 0.3 + total)
    blend = tuple(round(c * weight + b * (1 - weight)) for c, b in zip(colour, CORE[1]))
    x, y = to_px(xs[0] + column * bin_um, ys[0] + (row + 1) * bin_um)
    fill(x, y, x + args.bin, y + args.bin, blend)

# SRAMs labelled by set and table
bank = re.compile(r"u_bank_([a-z]+)(?:_([a-z]+))?")
for inst in macros:
    box = inst.getBBox()
    x0, y0 = to_px(box.xMin() / dbu, box.yMax() / dbu)
    x1, y1 = to_px(box.xMax() / dbu, box.yMin() / dbu)
    fill(x0, y0, x1, y1, SRAM[1])
    frame(round(x0), round(y0), round(x1), round(y1), INK)
    name = hierarchy.match(inst.getName())
    label = bank.fullmatch(name.group(1)) if name else None
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    if label is None:
        text(round(middle_x - text_width("SRAM") / 2), round(middle_y - 3 * zoom), "SRAM", INK)
        continue
    group, table = label.groups()
    size = 2 if text_width(group, 2) < x1 - x0 - 2 else 1
    text(round(middle_x - text_width(group, size) / 2), round(middle_y - 14 * zoom), group, INK, size)
    if table:
        text(round(middle_x - text_width(table) / 2), round(middle_y + 4 * zoom), table, INK)

# die outline
for index, (x, y) in enumerate(die_points):
    next_x, next_y = die_points[(index + 1) % len(die_points)]
    (ax, ay), (bx, by) = to_px(x, y), to_px(next_x, next_y)
    fill(min(ax, bx), min(ay, by), max(ax, bx) + 1, max(ay, by) + 1, INK)

# notch, where the outline leaves the north-east corner of its bounding box
if len(xs) == 3 and len(ys) == 3 and (xs[2], ys[2]) not in die_points:
    x0, y0 = to_px(xs[1], ys[2])
    x1, y1 = to_px(xs[2], ys[1])
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    text(round(middle_x - text_width("NOTCH", 2) / 2), round(middle_y - 12 * zoom), "NOTCH", NOTE, 2)
    text(round(middle_x - text_width("TRANSCRIPT NODE") / 2), round(middle_y + 6 * zoom), "TRANSCRIPT NODE", NOTE)

# legend
x = args.width - margin - legend_width + 12 * zoom
y = top
swatch = 10 * zoom
entries = [(name, colour) for (name, _, colour), count in zip(UNITS, counts) if count]
for name, colour in entries + [FLOW, CORE]:
    fill(x, y, x + swatch, y + swatch, colour)
    text(x + 15 * zoom, y + 2 * zoom, name, INK)
    y += 15 * zoom
fill(x, y, x + swatch, y + swatch, SRAM[1])
frame(x, y, x + swatch, y + swatch, INK)
text(x + 15 * zoom, y + 2 * zoom, SRAM[0], INK)

# scale bar of 50 um
y += 25 * zoom
fill(x, y, x + round(50 * scale), y + 2 * zoom, INK)
text(x, y + 6 * zoom, "50 UM", INK)

# PNG, eight-bit RGB without filtering
stride = args.width * 3
raw = b"".join(b"\x00" + bytes(pixels[y * stride:(y + 1) * stride]) for y in range(height))
with open(args.image, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

for (name, _, _), count in zip(UNITS, counts):
    if count:
        print(f"{name:28s} {count:8d} cells")
print(f"{FLOW[0]:28s} {counts[flow_class]:8d} cells")
print(f"{'SRAM':28s} {len(macros):8d}")
if unmatched:
    print("units drawn as other logic:", " ".join(sorted(unmatched)))
print(f"wrote {args.image} ({args.width} x {height} px)")
