# ----------------------------------------------------------------------------
# layout_picture.py: small PNG of a placed or routed database
# ----------------------------------------------------------------------------
# Run as: openroad -python scripts/layout_picture.py DATABASE.odb OUT.png
# [--mark FILE] [--window X1 Y1 X2 Y2 SCALE]
# Macros are drawn grey, standard cells coloured by their top-level unit.
# FILE lists cells ("cell NAME") drawn red and nets ("net NAME") whose wires
# are drawn black; the window (um, and pixels per um) draws a part only.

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
    "marked_cell":  (220, 30, 30),
    "marked_net":   (0, 0, 0),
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
    options = sys.argv[3:]
    marked_cells, marked_nets = set(), set()
    if "--mark" in options:
        with open(options[options.index("--mark") + 1]) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] in ("cell", "net"):
                    (marked_cells if words[0] == "cell" else marked_nets).add(words[1])
                elif words and not words[0].startswith("#"):
                    sys.exit(f"layout_picture: unread line in the mark file: {line.strip()}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = PIXELS_PER_UM
    if "--window" in options:
        at = options.index("--window")
        x1, y1, x2, y2, scale = (float(value) for value in options[at + 1:at + 6])
        die = odb.Rect(int(x1 * units), int(y1 * units), int(x2 * units), int(y2 * units))
    width = int((die.xMax() - die.xMin()) / units * scale) + 1
    height = int((die.yMax() - die.yMin()) / units * scale) + 1
    rows = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) / units * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * scale))
        y0 = int((box.yMin() - die.yMin()) / units * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / units * scale))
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

    # Marked nets' wires, then marked cells
    for name in sorted(marked_nets):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"layout_picture: no net {name}")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        if net.getWire() is not None:
            paths.begin(net.getWire())
            while paths.getNextPath(path):
                piece = odb.dbWirePathShape()
                while paths.getNextShape(piece):
                    fill(piece.shape.getBox(), COLOURS["marked_net"])
    for name in sorted(marked_cells):
        instance = block.findInst(name)
        if instance is None:
            sys.exit(f"layout_picture: no cell {name}")
        fill(instance.getBBox(), COLOURS["marked_cell"])

    for row in rows:
        row[0:3] = bytes(COLOURS["outline"])
        row[-3:] = bytes(COLOURS["outline"])
    rows[0][:] = bytes(COLOURS["outline"] * width)
    rows[-1][:] = bytes(COLOURS["outline"] * width)
    write_png(picture_path, width, height, rows)
    print(f"{picture_path}: {width} x {height} pixels")


main()
