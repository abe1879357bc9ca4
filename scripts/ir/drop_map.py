"""Static drop maps of cpd_top with its eight slices, and the worst drop of each level and slice instance.

Usage: openroad -python scripts/ir/drop_map.py TOP_ODB SLICE_ODB SIGNOFF_DIR TOP_IR_DIR SOURCES PICTURE_STEM

SIGNOFF_DIR holds the sign-off runs of both levels (cpd_top/ir, cpd_slice/ir), and TOP_IR_DIR the
top's run of scripts/ir/top_ir.tcl, whose probes give the top's drop at every M5 to M6 via of each
slice. Over a slice the map shows the top's drop at the nearest probe plus the slice's own drop from
its M6 pins. The pictures go to PICTURE_STEM_vdd.png and PICTURE_STEM_vss.png, and the table of drops
to standard output.
"""
import bisect
import csv
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "common"))
from layout_image import write_png  # noqa: E402

NETS = ("VDD", "VSS")
SUPPLY_V = 0.7
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
BIN_UM = 1.0
PIXELS_PER_BIN = 2
SCALE_MV = 16.0
NO_DATA = (236, 236, 236)
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def fail(text):
    raise SystemExit(f"drop_map.py: {text}")


def read_drops(path, net_name):
    """Instance, x, y and drop in volts of every supply pin node in one voltage table of the solver."""
    if not os.path.isfile(path):
        fail(f"no IR result {path}")
    rows = []
    with open(path) as text:
        table = csv.DictReader(text)
        wanted = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if not table.fieldnames or not wanted <= set(table.fieldnames):
            fail(f"{path} has no columns {', '.join(sorted(wanted))}")
        for row in table:
            try:
                voltage = float(row["Voltage"])
                point = (float(row["X location"]), float(row["Y location"]))
            except ValueError:
                fail(f"unparsed line in {path}: {row}")
            drop = voltage if net_name == "VSS" else SUPPLY_V - voltage
            rows.append((row["Instance"].replace("\\", ""), point[0], point[1], drop))
    if not rows:
        fail(f"{path} holds no pin voltages")
    return rows


def colour(drop_mv):
    """Blue through cyan, green and yellow to red over 0 to SCALE_MV."""
    stops = [(0.0, (40, 40, 160)), (0.25, (40, 160, 220)), (0.5, (60, 180, 80)),
             (0.75, (240, 210, 40)), (1.0, (200, 30, 30))]
    share = min(max(drop_mv / SCALE_MV, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def outlines(top_path, slice_path):
    top_db = odb.dbDatabase.create()
    odb.read_db(top_db, top_path)
    top = top_db.getChip().getBlock()
    slice_db = odb.dbDatabase.create()
    odb.read_db(slice_db, slice_path)
    block = slice_db.getChip().getBlock()
    if top.getName() != "cpd_top" or block.getName() != "cpd_slice":
        fail(f"{top_path} and {slice_path} hold {top.getName()} and {block.getName()}")
    dbu = top.getDbUnitsPerMicron()
    die = (top.getDieArea().dx() / dbu, top.getDieArea().dy() / dbu)
    slices = {}
    for inst in top.getInsts():
        if inst.getMaster().getName() != "cpd_slice":
            continue
        if inst.getOrient() != "R0":
            fail(f"{inst.getName()} is placed {inst.getOrient()}, and the slice's map is drawn for R0 only")
        box = inst.getBBox()
        slices[inst.getName()] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if len(slices) != 8:
        fail(f"{len(slices)} cpd_slice instances in {top_path}, 8 expected")
    macros = []
    slice_dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append(tuple(value / slice_dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return die, slices, macros


def read_sources(path):
    points = {net: [] for net in NETS}
    net_name = None
    with open(path) as text:
        for line in text:
            header = re.match(r"sources\.(\w+) = \[", line.strip())
            if header:
                net_name = header.group(1)
            point = re.match(r'\["M9", ([0-9.]+), ([0-9.]+)\]', line.strip())
            if point and net_name in points:
                points[net_name].append((float(point.group(1)), float(point.group(2))))
    for net_name in NETS:
        if not points[net_name]:
            fail(f"{path} has no source points of {net_name}")
    return points


def label(pixels, text, left, top, size=2, ink=(0, 0, 0)):
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        y = top + row * size + dy
                        x = left + (index * 6 + column) * size
                        pixels[y][x:x + size] = [ink] * size


class Probes:
    """The top's drop at each probe of one slice instance, looked up by the nearest M5 strap, then M6 pin."""

    def __init__(self, points):
        self.columns = {}
        for x, y, drop in points:
            self.columns.setdefault(x, []).append((y, drop))
        for column in self.columns.values():
            column.sort()
        self.xs = sorted(self.columns)
        self.worst = max(points, key=lambda point: point[2])

    def at(self, x, y):
        index = bisect.bisect_left(self.xs, x)
        column = min((self.xs[i] for i in (index - 1, index) if 0 <= i < len(self.xs)), key=lambda value: abs(value - x))
        rows = self.columns[column]
        index = bisect.bisect_left(rows, (y, -1.0))
        return min((rows[i] for i in (index - 1, index) if 0 <= i < len(rows)), key=lambda row: abs(row[0] - y))[1]


def read_probes(rows, slices):
    probes = {}
    cells = []
    for name, x, y, drop in rows:
        found = re.fullmatch(r"ir_probe/(\w+)/(-?\d+)/(-?\d+)", name)
        if found:
            probes.setdefault(found.group(1), []).append((int(found.group(2)) / 1000, int(found.group(3)) / 1000, drop))
        else:
            cells.append((name, x, y, drop))
    missing = sorted(set(slices) - set(probes))
    if missing:
        fail(f"no probes of {', '.join(missing)} in the top's IR run")
    return {name: Probes(points) for name, points in probes.items()}, cells


def draw(path, die, slices, macros, top_cells, slice_rows, probes, sources):
    """Writes the map and returns its worst square: drop, x and y."""
    columns = int(math.ceil(die[0] / BIN_UM))
    rows = int(math.ceil(die[1] / BIN_UM))
    bins = [[None] * columns for _ in range(rows)]

    def put(x, y, drop):
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        row = min(rows - 1, max(0, int(y / BIN_UM)))
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop

    for _, x, y, drop in top_cells:
        put(x, y, drop)
    own = {}
    for _, x, y, drop in slice_rows:
        key = (int(x / BIN_UM), int(y / BIN_UM))
        own[key] = max(own.get(key, 0.0), drop)
    for name, box in slices.items():
        for column in range(int((box[2] - box[0]) / BIN_UM)):
            for row in range(int((box[3] - box[1]) / BIN_UM)):
                x, y = (column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM
                put(box[0] + x, box[1] + y, probes[name].at(x, y) + own.get((column, row), 0.0))

    worst = max((drop, (column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM)
                for row, line in enumerate(bins) for column, drop in enumerate(line) if drop is not None)

    legend = 60
    width = columns * PIXELS_PER_BIN
    height = rows * PIXELS_PER_BIN + legend
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, shade):
        c0 = max(0, int(x0 / BIN_UM * PIXELS_PER_BIN))
        c1 = min(width - 1, int(math.ceil(x1 / BIN_UM * PIXELS_PER_BIN)) - 1)
        r0 = max(0, rows * PIXELS_PER_BIN - int(math.ceil(y1 / BIN_UM * PIXELS_PER_BIN)))
        r1 = min(rows * PIXELS_PER_BIN - 1, rows * PIXELS_PER_BIN - 1 - int(y0 / BIN_UM * PIXELS_PER_BIN))
        for row in range(r0, r1 + 1):
            pixels[row][c0:c1 + 1] = [shade] * max(0, c1 - c0 + 1)

    for row in range(rows):
        for column in range(columns):
            drop = bins[row][column]
            shade = NO_DATA if drop is None else colour(drop * 1e3)
            top = (rows - 1 - row) * PIXELS_PER_BIN
            for dy in range(PIXELS_PER_BIN):
                pixels[top + dy][column * PIXELS_PER_BIN:(column + 1) * PIXELS_PER_BIN] = [shade] * PIXELS_PER_BIN
    line = BIN_UM / PIXELS_PER_BIN
    for box in slices.values():
        for macro in macros:
            x0, y0, x1, y1 = box[0] + macro[0], box[1] + macro[1], box[0] + macro[2], box[1] + macro[3]
            for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
                paint(*edge, (255, 255, 255))
        for edge in ((box[0], box[1], box[2], box[1] + line), (box[0], box[3] - line, box[2], box[3]),
                     (box[0], box[1], box[0] + line, box[3]), (box[2] - line, box[1], box[2], box[3])):
            paint(*edge, (0, 0, 0))
    for x, y in sources:
        paint(x - 0.5, y - 0.5, x + 0.5, y + 0.5, (0, 0, 0))
    for step in range(-6, 7):
        for thick in (-0.5, 0.0, 0.5):
            paint(worst[1] + step - 0.5, worst[2] + thick - 0.5, worst[1] + step + 0.5, worst[2] + thick + 0.5, (0, 0, 0))
            paint(worst[1] + thick - 0.5, worst[2] + step - 0.5, worst[1] + thick + 0.5, worst[2] + step + 0.5, (0, 0, 0))

    # Scale bar, 0 to SCALE_MV in mV
    bar_left, bar_width, bar_top = 40, width - 200, rows * PIXELS_PER_BIN + 10
    for column in range(bar_width):
        shade = colour(SCALE_MV * column / (bar_width - 1))
        for row in range(bar_top, bar_top + 16):
            pixels[row][bar_left + column] = shade
    for step in range(0, int(SCALE_MV) + 1, 2):
        x = bar_left + int(step / SCALE_MV * (bar_width - 1))
        for row in range(bar_top + 16, bar_top + 22):
            pixels[row][x] = (0, 0, 0)
        label(pixels, str(step), x - 5 * len(str(step)), bar_top + 26)
    label(pixels, "mV", bar_left + bar_width + 20, bar_top + 2)
    write_png(path, pixels, width, height)
    return worst


def worst_of(rows):
    return max(rows, key=lambda row: (row[3], not row[0].startswith("FILLER")))


def main(top_odb, slice_odb, signoff, top_ir, sources_path, stem):
    die, slices, macros = outlines(top_odb, slice_odb)
    sources = read_sources(sources_path)
    print(f"{'rail':4} {'where':10} {'block':>6} {'pins':>6} {'slice':>6} {'sum':>6} {'peak':>7} {'x1.25':>7}  at")
    for net_name in NETS:
        signed = read_drops(os.path.join(signoff, "cpd_top", "ir", f"{net_name}.voltage.csv"), net_name)
        slice_rows = read_drops(os.path.join(signoff, "cpd_slice", "ir", f"{net_name}.voltage.csv"), net_name)
        probes, top_cells = read_probes(read_drops(os.path.join(top_ir, f"{net_name}.voltage.csv"), net_name), slices)
        block_drop = {name: drop for name, _, _, drop in signed if name in slices}
        if set(block_drop) != set(slices):
            fail(f"the top's sign-off results of {net_name} lack {', '.join(sorted(set(slices) - set(block_drop)))}")
        own = worst_of(slice_rows)
        signed_cell = worst_of([row for row in signed if row[0] not in slices])
        probe_cell = worst_of(top_cells)
        figures = [("cpd_top", signed_cell[3], probe_cell[3], 0.0,
                    f"{signed_cell[0]} ({signed_cell[1]:.1f}, {signed_cell[2]:.1f}) in sign-off, "
                    f"{probe_cell[0]} ({probe_cell[1]:.1f}, {probe_cell[2]:.1f}) in the probe run")]
        for name in sorted(slices):
            x, y, drop = probes[name].worst
            figures.append((name, block_drop[name], drop, own[3],
                            f"pins worst at ({x:.1f}, {y:.1f}), slice worst {own[0]} ({own[1]:.1f}, {own[2]:.1f})"))
        for where, block, pins, inside, text in figures:
            total = max(block, pins) if where == "cpd_top" else pins + inside
            scaled = 100 * POWER_SCALE * total / SUPPLY_V
            print(f"{net_name:4} {where:10} {1e3 * block:6.2f} {1e3 * pins:6.2f} {1e3 * inside:6.2f} {1e3 * total:6.2f} "
                  f"{100 * total / SUPPLY_V:6.3f}% {scaled:6.3f}%  {text}" + ("" if scaled <= LIMIT_PCT else "  OVER"))
        picture = f"{stem}_{net_name.lower()}.png"
        drop, x, y = draw(picture, die, slices, macros, top_cells, slice_rows, probes, sources[net_name])
        where = next((name for name, box in slices.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "cpd_top")
        print(f"{net_name:4} map {picture}, worst square {1e3 * drop:.2f} mV ({100 * drop / SUPPLY_V:.3f}%, "
              f"{100 * POWER_SCALE * drop / SUPPLY_V:.3f}% at {POWER_SCALE:g} times) at ({x:.1f}, {y:.1f}) in {where}")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        fail(__doc__.strip())
    main(*sys.argv[1:])
