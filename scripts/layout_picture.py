import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

database_path, picture_path = sys.argv[1], sys.argv[2]
scale = 2.0  # pixels per um

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour):
    x0 = int(box.xMin() / units * scale)
    x1 = max(x0 + 1, int(box.xMax() / units * scale))
    y0 = int(box.yMin() / units * scale)
    y1 = max(y0 + 1, int(box.yMax() / units * scale))
    image[height - y1:height - y0, x0:x1] = colour


# CELLS, FLOPS, MACROS
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        fill(inst.getBBox(), (70, 110, 200))
    elif name.startswith(("DFF", "SDF")):
        fill(inst.getBBox(), (200, 60, 50))
    elif name.startswith("ICG"):
        fill(inst.getBBox(), (20, 160, 60))
    elif not name.startswith(("TAP", "FILL", "DECAP")):
        fill(inst.getBBox(), (150, 150, 150))

# PINS AND BUMP STRAPS
for term in block.getBTerms():
    supply = term.getSigType() in ("POWER", "GROUND")
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if supply:
                colour = (0, 0, 0) if term.getSigType() == "POWER" else (120, 0, 160)
                fill(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + units), colour)
                fill(odb.Rect(box.xMin(), box.yMax() - units, box.xMax(), box.yMax()), colour)
            else:
                grown = odb.Rect(box.xMin() - units, box.yMin() - units, box.xMax() + units, box.yMax() + units)
                fill(grown, (230, 150, 0))

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"wrote {picture_path} ({width} x {height})")
