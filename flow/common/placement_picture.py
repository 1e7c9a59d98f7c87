# -----------------------------------------------------------------------------
# placement_picture.py : PNG of a placed block from its database
# -----------------------------------------------------------------------------
# openroad -python -exit placement_picture.py DATABASE PNG
import struct
import sys
import zlib

import numpy
import odb

database, picture = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()

# =============================================================================
# Raster
# =============================================================================
width = 1200
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, color, frame=None):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale))
    image[top:bottom, left:right] = color
    if frame is not None:
        image[top:bottom, left] = frame
        image[top:bottom, right - 1] = frame
        image[top, left:right] = frame
        image[bottom - 1, left:right] = frame


# Cells in purple, taps in gray, macros as frames with their pin edge in red
for inst in block.getInsts():
    master = inst.getMaster()
    bbox = inst.getBBox()
    box = odb.Rect(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    if master.isBlock():
        paint(box, (225, 225, 225), frame=(60, 60, 60))
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + int(0.6 / scale), box.yMax())
        if inst.getOrient() in ("MY", "R180"):
            edge = odb.Rect(box.xMax() - int(0.6 / scale), box.yMin(), box.xMax(), box.yMax())
        paint(edge, (200, 0, 0))
    elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        paint(box, (160, 160, 160))
    else:
        paint(box, (112, 48, 160))

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            grown = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + int(1.5 / scale))
            paint(grown, (200, 0, 0))

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0

# =============================================================================
# PNG
# =============================================================================
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
