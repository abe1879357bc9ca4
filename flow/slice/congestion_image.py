"""Global-route overflow of the slice as a picture for the run records: macros in grey, and every gcell
edge that a congestion report lists, shaded by its overflow (light red 1, dark red 3 or more).

Usage: openroad -python flow/slice/congestion_image.py ODB CONGESTION_RPT PNG [PIXEL_UM]
"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from layout_image import write_png  # noqa: E402

WHITE = (255, 255, 255)
MACRO = (170, 170, 170)
OUTLINE = (0, 0, 0)
SHADES = [(248, 160, 160), (224, 64, 64), (150, 0, 0)]

ENTRY = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    odb_path, report_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
    pixel_um = float(sys.argv[4]) if len(sys.argv) > 4 else 0.5

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu / pixel_um) + 1
    height = int(die.dy() / dbu / pixel_um) + 1
    pixels = [[WHITE] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, color):
        # Microns in, image rows grow south
        c0 = max(0, int(x0 / pixel_um))
        c1 = min(width - 1, int(x1 / pixel_um))
        r0 = max(0, height - 1 - int(y1 / pixel_um))
        r1 = min(height - 1, height - 1 - int(y0 / pixel_um))
        for row in range(r0, r1 + 1):
            pixels[row][c0:c1 + 1] = [color] * (c1 - c0 + 1)

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            paint(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, MACRO)

    # Overflow per pixel, summed over layers and directions
    overflow = {}
    with open(report_path) as report:
        entries = ENTRY.findall(report.read())
    if not entries:
        sys.exit(f"congestion_image: no overflow entry in {report_path}")
    for value, x0, y0, x1, y1 in entries:
        key = (int(float(x0) / pixel_um), int(float(y0) / pixel_um))
        overflow[key] = overflow.get(key, 0) + int(value)
    for (column, row), value in overflow.items():
        color = SHADES[min(value, len(SHADES)) - 1]
        paint(column * pixel_um, row * pixel_um, (column + 1) * pixel_um - 1e-6, (row + 1) * pixel_um - 1e-6, color)

    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE
    write_png(png_path, pixels, width, height)
    print(f"congestion_image: {len(entries)} entries, total overflow {sum(int(e[0]) for e in entries)}")


if __name__ == "__main__":
    main()
