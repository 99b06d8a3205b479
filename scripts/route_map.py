#!/usr/bin/env python3
"""Global-route demand map of the top as a PNG: openroad -python scripts/route_map.py ODB PNG"""

import struct
import sys
import zlib

import numpy
import odb

LAYERS = {"Metal2": 0.4, "Metal3": 0.3, "Metal4": 0.1, "Metal5": 0.1}
BIN_UM = 10.0
WIDTH_PIXELS = 640


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_map.py ODB PNG")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    step = int(BIN_UM * dbu)
    columns = (die.xMax() + step - 1) // step
    rows = (die.yMax() + step - 1) // step

    # Tracks of one bin in each direction, after the global-route adjustments
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    for name, adjustment in LAYERS.items():
        layer = tech.findLayer(name)
        pitch = layer.getPitchY() if layer.getDirection() == "HORIZONTAL" else layer.getPitchX()
        capacity[layer.getDirection()] += step / (pitch or layer.getPitch()) * (1.0 - adjustment)

    # Wire length of the guides in each bin, by direction
    demand = {"HORIZONTAL": numpy.zeros((rows, columns)), "VERTICAL": numpy.zeros((rows, columns))}
    guides = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            layer = guide.getLayer()
            if layer.getName() not in LAYERS:
                continue
            box = guide.getBox()
            guides += 1
            # Pin and via guides are a routing cell square and carry no wire along the layer.
            if max(box.dx(), box.dy()) < 2 * min(box.dx(), box.dy()):
                continue
            horizontal = box.dx() > box.dy()
            direction = "HORIZONTAL" if horizontal else "VERTICAL"
            row = min(rows - 1, ((box.yMin() + box.yMax()) // 2) // step)
            column = min(columns - 1, ((box.xMin() + box.xMax()) // 2) // step)
            if horizontal:
                first, last = box.xMin() // step, min(columns - 1, (box.xMax() - 1) // step)
                demand[direction][row, first:last + 1] += 1
            else:
                first, last = box.yMin() // step, min(rows - 1, (box.yMax() - 1) // step)
                demand[direction][first:last + 1, column] += 1
    if not guides:
        sys.exit("FAIL: no global-route guides in %s" % sys.argv[1])
    usage = numpy.maximum(demand["HORIZONTAL"] / capacity["HORIZONTAL"], demand["VERTICAL"] / capacity["VERTICAL"])

    # Colours: white at no use, yellow at half, red at the tracks, dark red beyond
    scale = numpy.clip(usage, 0.0, 1.5)
    pixels = numpy.zeros((rows, columns, 3))
    pixels[..., 0] = numpy.where(scale < 1.0, 255, 255 - 155 * (scale - 1.0) / 0.5)
    pixels[..., 1] = numpy.where(scale < 0.5, 255, numpy.clip(255 - 255 * (scale - 0.5) / 0.5, 0, 255))
    pixels[..., 2] = numpy.where(scale < 0.5, 255 - 510 * scale, 0)
    pixels = numpy.clip(pixels, 0, 255)

    # Partitions, macros and the keep-out in grey outline
    outlines = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    outlines += [obstruction.getBBox() for obstruction in block.getObstructions()[:1]]
    for box in outlines:
        x1, x2 = box.xMin() // step, min(columns - 1, (box.xMax() - 1) // step)
        y1, y2 = box.yMin() // step, min(rows - 1, (box.yMax() - 1) // step)
        pixels[y1:y2 + 1, x1] = pixels[y1:y2 + 1, x2] = (90, 90, 90)
        pixels[y1, x1:x2 + 1] = pixels[y2, x1:x2 + 1] = (90, 90, 90)

    # North up, scaled to the picture's width
    pixels = pixels[::-1]
    factor = max(1, WIDTH_PIXELS // columns)
    pixels = numpy.repeat(numpy.repeat(pixels, factor, axis=0), factor, axis=1)
    write_png(sys.argv[2], pixels)
    print("%s: %d x %d bins of %.0f um, worst bin %.0f%% of its tracks, %d bins over 90%%"
          % (sys.argv[2], columns, rows, BIN_UM, 100 * usage.max(), int((usage > 0.9).sum())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
