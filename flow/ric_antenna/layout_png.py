# Picture of a placed or routed database for the run records: flops coloured
# by unit, clock buffers and gates black, other cells grey, taps dark, pins green
# openroad -exit -no_init -python layout_png.py DATABASE.odb OUT.png
import struct
import sys
import zlib

import numpy as np
import odb

database, out = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 4.0 / unit
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = np.full((height, width, 3), 255, dtype=np.uint8)

units = {"u_fir.": (200, 60, 40), "u_ref_align.": (40, 90, 200), "u_snapshot.": (150, 60, 180),
         "u_tap_bank.": (30, 150, 140), "u_cancel.": (220, 150, 20)}


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(int((box.xMax() - die.xMin()) * scale), x0 + 1)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(int((box.yMax() - die.yMin()) * scale), y0 + 1)
    image[height - y1:height - y0, x0:x1] = colour


for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName()
    if master.startswith(("FILLER", "DECAP")):
        continue
    if master.startswith("TAPCELL"):
        colour = (60, 60, 60)
    elif name.startswith(("clkbuf", "clkload", "delaybuf", "ric_clock")) or master.startswith("ICG"):
        colour = (0, 0, 0)
    elif master.startswith(("SDF", "DFF", "ICG")):
        colour = next((c for prefix, c in units.items() if name.startswith(prefix)), (110, 110, 110))
    else:
        colour = (200, 200, 200)
    paint(inst.getBBox(), colour)

for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - unit // 4, box.yMin() - unit // 4, box.xMax() + unit // 4, box.yMax() + unit // 4)
            paint(grown, (0, 170, 0))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
