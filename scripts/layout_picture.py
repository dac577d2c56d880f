# Layout picture of a placed database
#
# Run with: openroad -python -exit scripts/layout_picture.py ODB PNG [WIDTH]
# Standard cells are drawn grey, register-file macros orange, hardened
# partitions green with a dark frame, and the core outline black.

import struct
import sys
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "cell": (110, 130, 170),
    "macro": (230, 140, 40),
    "partition": (150, 200, 150),
    "frame": (30, 60, 30),
    "outline": (0, 0, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))
    print(f"picture: {block.getName()} {die.dx() / 1000:.1f} x {die.dy() / 1000:.1f} um, {width} x {height} pixels")

    # map a box to pixel bounds, north up
    def bounds(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        return max(0, x0), min(width, x1), max(0, y0), min(height, y1)

    def fill(box, colour):
        x0, x1, y0, y1 = bounds(box)
        line = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + len(line)] = line

    def frame(box, colour):
        x0, x1, y0, y1 = bounds(box)
        for y in (y0, y1 - 1):
            fill_row(y, x0, x1, colour)
        for y in range(y0, y1):
            for x in (x0, x1 - 1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    def fill_row(y, x0, x1, colour):
        start = (y * width + x0) * 3
        pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    # draw the core, then cells, macros and partitions
    fill(block.getCoreArea(), COLOURS["core"])
    counts = {"cell": 0, "macro": 0, "partition": 0}
    for instance in block.getInsts():
        if not instance.isPlaced():
            continue
        master = instance.getMaster()
        box = instance.getBBox()
        if master.isBlock():
            kind = "macro" if master.getName().startswith("fakeregfile") else "partition"
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        else:
            kind = "cell"
        counts[kind] += 1
        fill(box, COLOURS[kind])
        if kind == "partition":
            frame(box, COLOURS["frame"])
    frame(block.getCoreArea(), COLOURS["outline"])
    write_png(picture_path, width, height, pixels)
    print(f"picture: {counts['cell']} cells, {counts['macro']} macros, {counts['partition']} partitions written to {picture_path}")


main()
