# Small PNG of where the chamber mask ECO placed its cells: the cells of the
# start in grey, macros outlined, and each new cell as a red square, drawn
# larger than life so that it shows at this scale.
# Usage: openroad -python -no_init eco/chamber_mask/eco_picture.py DB PNG [WIDTH]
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


def fill(x0, y0, x1, y1, colour, outline_only=False):
    x0 = max(0, int((x0 - die.xMin()) * scale))
    x1 = min(width - 1, int((x1 - die.xMin()) * scale))
    y0 = max(0, int((y0 - die.yMin()) * scale))
    y1 = min(height - 1, int((y1 - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            if outline_only and y0 < y < y1 and x0 < x < x1:
                continue
            row[3 * x:3 * x + 3] = bytes(colour)


def is_new(name):
    return name.startswith("eco_mask_") or "chamber_mask" in name


new_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (0, 0, 0), outline_only=True)
    elif is_new(inst.getName()):
        new_cells.append(box)
    elif not master.getName().startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap")):
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (200, 200, 200))

# 8 um squares
half = 4000
for box in new_cells:
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    fill(x - half, y - half, x + half, y + half, (214, 39, 40))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{picture_file}: {width} x {height}, {len(new_cells)} new cells")
