# Draws the placed or routed block as a small PNG: macros, and cells coloured by the unit they serve.
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# UNIT COLOURS
colours = [
    ("g_bank", (230, 140, 40)),
    ("u_pipe.u_tracker", (200, 40, 60)),
    ("u_pipe", (50, 90, 190)),
    ("u_regs", (40, 150, 70)),
    ("u_stats", (40, 150, 70)),
    ("u_rspq", (140, 60, 170)),
    ("u_steer", (140, 60, 170)),
]
other = (150, 170, 190)
macro = (90, 90, 90)


def paint(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - max(1, int((box.yMax() - die.yMin()) * scale))
    bottom = height - int((box.yMin() - die.yMin()) * scale)
    image[max(0, top):max(1, bottom), max(0, left):right] = colour


# CELLS
count = 0
for instance in block.getInsts():
    if not instance.isPlaced():
        continue
    master = instance.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"):
        continue
    name = instance.getName()
    colour = other
    for prefix, value in colours:
        if name.startswith(prefix):
            colour = value
            break
    paint(instance.getBBox(), colour)
    count += 1

# MACROS
macros = 0
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), macro)
        macros += 1

if count == 0 or macros == 0:
    sys.exit(f"nothing to draw: {count} cells, {macros} macros")

# PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {png_path} ({width} x {height}, {count} cells, {macros} macros)")
