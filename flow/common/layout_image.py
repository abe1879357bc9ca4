"""Small layout picture of a stage's database for the run records: standard cells, macros with their halos,
and pins, one pixel per PIXEL_UM microns, with the markers of a detailed router's DRC report on top if given.

Usage: openroad -python flow/common/layout_image.py ODB PNG [PIXEL_UM] [DRC_REPORT]
"""
import re
import struct
import sys
import zlib

import odb

WHITE = (255, 255, 255)
CELL = (96, 144, 208)
TAP = (176, 200, 232)
MACRO = (120, 120, 120)
HALO = (232, 232, 232)
PIN = (200, 32, 32)
EDGE = (0, 0, 0)
MARKER = (255, 128, 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    pixel_um = float(sys.argv[3]) if len(sys.argv) > 3 else 0.25

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = 1.0 / (pixel_um * dbu)
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = [[WHITE] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, color):
        # Database y grows north, image rows grow south
        c0 = max(0, int((x0 - die.xMin()) * scale))
        c1 = min(width - 1, int((x1 - die.xMin()) * scale))
        r0 = max(0, height - 1 - int((y1 - die.yMin()) * scale))
        r1 = min(height - 1, height - 1 - int((y0 - die.yMin()) * scale))
        for row in range(r0, r1 + 1):
            pixels[row][c0:c1 + 1] = [color] * (c1 - c0 + 1)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = int(2.16 * dbu)
    for inst in macros:
        box = inst.getBBox()
        paint(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, HALO)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        color = TAP if master.getName().startswith("TAPCELL") else CELL
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)
    for inst in macros:
        box = inst.getBBox()
        paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
        # Pin face: a dark bar on the side that carries the SRAM's pins
        bar = int(0.75 * dbu)
        if inst.getOrient() in ("MY", "R180"):
            paint(box.xMax() - bar, box.yMin(), box.xMax(), box.yMax(), EDGE)
        else:
            paint(box.xMin(), box.yMin(), box.xMin() + bar, box.yMax(), EDGE)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grow = int(0.3 * dbu)
                paint(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow, PIN)

    if len(sys.argv) > 4:
        with open(sys.argv[4]) as report:
            boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read())
        grow = 0.3
        for box in boxes:
            x0, y0, x1, y1 = (float(value) for value in box)
            paint(int((x0 - grow) * dbu), int((y0 - grow) * dbu), int((x1 + grow) * dbu), int((y1 + grow) * dbu), MARKER)
        print(f"layout_image: {len(boxes)} router markers drawn")

    write_png(png_path, pixels, width, height)


if __name__ == "__main__":
    main()
