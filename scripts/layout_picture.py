# ----------------------------------------------------------------------------
# layout_picture.py: small PNG of a placed or routed database
# ----------------------------------------------------------------------------
# Run as: openroad -python scripts/layout_picture.py DATABASE.odb OUT.png
# Macros are drawn grey, standard cells coloured by their top-level unit.

import struct
import sys
import zlib

import odb

# ---------------------------------------------------------------- settings
PIXELS_PER_UM = 2.0
COLOURS = {
    "u_sort_path":  (60, 110, 220),
    "u_block_path": (230, 140, 40),
    "other":        (60, 170, 80),
    "macro":        (150, 150, 150),
    "outline":      (0, 0, 0),
    "background":   (255, 255, 255),
}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int((die.xMax() - die.xMin()) / units * PIXELS_PER_UM) + 1
    height = int((die.yMax() - die.yMin()) / units * PIXELS_PER_UM) + 1
    rows = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) / units * PIXELS_PER_UM)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * PIXELS_PER_UM))
        y0 = int((box.yMin() - die.yMin()) / units * PIXELS_PER_UM)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units * PIXELS_PER_UM))
        for y in range(max(0, y0), min(height, y1)):
            row = rows[height - 1 - y]
            for x in range(max(0, x0), min(width, x1)):
                row[3 * x:3 * x + 3] = bytes(colour)

    # Cells first, macros on top
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        unit = instance.getName().split("/")[0].split(".")[0]
        fill(instance.getBBox(), COLOURS.get(unit, COLOURS["other"]))
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            fill(instance.getBBox(), COLOURS["macro"])

    for row in rows:
        row[0:3] = bytes(COLOURS["outline"])
        row[-3:] = bytes(COLOURS["outline"])
    rows[0][:] = bytes(COLOURS["outline"] * width)
    rows[-1][:] = bytes(COLOURS["outline"] * width)
    write_png(picture_path, width, height, rows)
    print(f"{picture_path}: {width} x {height} pixels")


main()
