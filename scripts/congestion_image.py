#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_image.py   Routing demand map from the global route guides
# ----------------------------------------------------------------------

import struct
import sys
import zlib

import numpy

guide_path, png_path = sys.argv[1], sys.argv[2]

# Track pitches of the ASAP7 routing layers in um
pitches = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
dbu = 1000
pixels_per_gcell = 2

# Guide file: a net name, then one box a line (x0 y0 x1 y1 layer) in
# DBU between parentheses
boxes = {layer: [] for layer in pitches}
with open(guide_path) as guides:
    for number, line in enumerate(guides, 1):
        fields = line.split()
        if len(fields) != 5:
            continue
        if fields[4] not in pitches:
            if fields[4] != "M1":
                sys.exit(f"congestion: {guide_path}:{number}: unknown layer {fields[4]}")
            continue
        boxes[fields[4]].append([int(value) for value in fields[:4]])
if not any(boxes.values()):
    sys.exit(f"congestion: {guide_path} holds no guides on M2 to M7")

# The GCell is the smallest box edge in the guides.
every_box = numpy.concatenate([numpy.array(found) for found in boxes.values() if found])
gcell = int(min(numpy.diff(every_box[:, [0, 2]]).min(), numpy.diff(every_box[:, [1, 3]]).min()))
columns = int(numpy.ceil(every_box[:, 2].max() / gcell))
rows = int(numpy.ceil(every_box[:, 3].max() / gcell))

# Each guide box asks for one track in every GCell it covers. Guides
# cover more than the wires, so the map is relative: the worst layer's
# demand against its track count, scaled so that the busiest 1% of the
# GCells are red.
usage = numpy.zeros((rows, columns))
for layer, found in boxes.items():
    if not found:
        continue
    found = numpy.array(found) // gcell
    difference = numpy.zeros((rows + 1, columns + 1))
    numpy.add.at(difference, (found[:, 1], found[:, 0]), 1)
    numpy.add.at(difference, (found[:, 1], found[:, 2]), -1)
    numpy.add.at(difference, (found[:, 3], found[:, 0]), -1)
    numpy.add.at(difference, (found[:, 3], found[:, 2]), 1)
    demand = difference.cumsum(axis=0).cumsum(axis=1)[:rows, :columns]
    tracks = gcell / dbu / pitches[layer]
    usage = numpy.maximum(usage, 100.0 * demand / tracks)

usage = numpy.minimum(100.0 * usage / numpy.percentile(usage, 99), 100.0)

# Dark blue when idle, then blue, green and yellow, red at the top 1%
stops = numpy.array([0.0, 25.0, 50.0, 75.0, 100.0])
colours = numpy.array([[20, 20, 60], [30, 60, 200], [40, 180, 60], [240, 220, 40], [220, 30, 30]])
image = numpy.stack([numpy.interp(usage, stops, colours[:, channel]) for channel in range(3)], axis=-1)
image = numpy.flipud(image).astype(numpy.uint8)
image = image.repeat(pixels_per_gcell, axis=0).repeat(pixels_per_gcell, axis=1)

scanlines = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(scanlines, 6)))
    picture.write(chunk(b"IEND", b""))

print(f"congestion: {columns} x {rows} GCells of {gcell / dbu:.2f} um, "
      f"{png_path}")
