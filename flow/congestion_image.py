# Picture of the gcell edges that a global-route congestion report names, over the macros of the
# level (run with openroad -python: DATABASE REPORT PICTURE)
import re
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

database, report, picture = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Canvas, three pixels to the micron, north up
scale = 3
width = die.xMax() * scale // dbu + 1
height = die.yMax() * scale // dbu + 1
image = numpy.full((height, width, 3), 255, numpy.uint8)


def paint(x0, y0, x1, y1, color, filled=True):
    c0, c1 = int(x0 * scale), int(x1 * scale)
    r0, r1 = height - 1 - int(y1 * scale), height - 1 - int(y0 * scale)
    if filled:
        image[r0:r1 + 1, c0:c1 + 1] = color
    else:
        image[r0:r1 + 1, [c0, c1]] = color
        image[[r0, r1], c0:c1 + 1] = color


# Partitions in light blue, the sensor dark inside its halo
outlines = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
    halo = inst.getHalo()
    if halo is not None:
        margin = halo.xMax() / dbu
        paint(corners[0] - margin, corners[1] - margin, corners[2] + margin, corners[3] + margin, (235, 225, 200))
        paint(*corners, (120, 100, 60))
    else:
        paint(*corners, (225, 235, 250))
    outlines.append(corners)

# Overflowing edges: horizontal in red, vertical in blue, darker with more overflow
entry = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)\n"
                   r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
edges = 0
for kind, overflow, x0, y0, x1, y1 in entry.findall(open(report).read()):
    shade = int(255 * min(1.0, 0.35 + 0.2 * int(overflow)))
    paint(float(x0), float(y0), float(x1), float(y1), (shade, 0, 0) if kind == "Horizontal" else (0, 0, shade))
    edges += 1
for corners in outlines:
    paint(*corners, (60, 90, 160), filled=False)
paint(0, 0, (width - 1) / scale, (height - 1) / scale, (0, 0, 0), filled=False)

# PNG without a library: one filtered scan line per row, deflated
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"{picture}: {edges} overflowing edges")
