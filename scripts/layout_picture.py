# Small PNG of a placed or routed database for the run records: every
# instance filled in the colour of its top-level unit, macros outlined,
# taps and fill left out.
# Usage: openroad -python -no_init scripts/layout_picture.py DB PNG [WIDTH]
import struct
import sys
import zlib

import odb

database_file, picture_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

palette = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (90, 90, 160),
    (0, 0, 0), (120, 160, 60), (200, 80, 120), (60, 60, 60),
]
units = {}


def unit_colour(name):
    # units are named by the first level of the hierarchy, digits folded
    if "/" in name:
        unit = "".join(c for c in name.split("/")[0] if not c.isdigit()).replace("\\", "")
    elif name.rstrip("0123456789") in ("input", "output", "place", "rebuffer", "split", "hold", "wire", "clkbuf", "max_length", "clkload"):
        unit = "repair buffers"
    else:
        unit = "registers of the level itself"
    if unit not in units:
        units[unit] = palette[len(units) % len(palette)]
    return units[unit]


def fill(box, colour, outline_only=False):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            if outline_only and y not in (y0, y1) and x not in (x0, x1):
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


macros = []
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    if master.isEndCap() or "tap" in master.getName() or "fill" in master.getName() or "decap" in master.getName():
        continue
    fill(instance.getBBox(), unit_colour(instance.getName()))

for instance in macros:
    box = instance.getBBox()
    fill(box, (235, 235, 235))
    fill(box, (0, 0, 0), outline_only=True)

fill(die, (0, 0, 0), outline_only=True)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(picture_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

for unit, colour in units.items():
    print("unit %-24s rgb%s" % (unit, colour))
