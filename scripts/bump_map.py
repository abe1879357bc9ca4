"""Bump and strap map of cpd_top, queried from the top's final database: picture and document.

Usage: openroad -python scripts/bump_map.py FINAL_ODB BUMP_DIR SOURCES PICTURE DOCUMENT
"""
import collections
import csv
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from layout_image import write_png  # noqa: E402

NETS = ("VDD", "VSS")
COLOURS = {"VDD": ((208, 48, 48), (240, 200, 200), (250, 228, 228)),
           "VSS": ((48, 80, 208), (200, 208, 240), (228, 232, 250))}
PIXELS_PER_UM = 2


def fail(text):
    raise SystemExit(f"bump_map.py: {text}")


def um(value, dbu):
    return value / dbu


# Database queries

def supply_wires(block, net_name, layer_name):
    wires = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                wires.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return wires


def straps(wires, vertical, dbu, gap_um=1.0):
    """Wires of one net and layer grouped into straps: side by side within gap_um of each other."""
    across = sorted({(w[0], w[2]) if vertical else (w[1], w[3]) for w in wires})
    groups = []
    for low, high in across:
        if groups and low - groups[-1][-1][1] <= gap_um * dbu:
            groups[-1].append((low, high))
        else:
            groups.append([(low, high)])
    result = []
    for group in groups:
        widths = sorted({high - low for low, high in group})
        pitches = sorted({b[0] - a[0] for a, b in zip(group, group[1:])})
        along = [w for w in wires if ((w[0], w[2]) if vertical else (w[1], w[3])) in group]
        start = min(w[1] if vertical else w[0] for w in along)
        end = max(w[3] if vertical else w[2] for w in along)
        result.append({
            "centre": (group[0][0] + group[-1][1]) / 2 / dbu,
            "wires": len(group),
            "widths": [um(value, dbu) for value in widths],
            "wire_pitches": [um(value, dbu) for value in pitches],
            "overall": um(group[-1][1] - group[0][0], dbu),
            "extent": (um(start, dbu), um(end, dbu)),
        })
    return result


def via_layers(box):
    via = box.getBlockVia() or box.getTechVia()
    return via, f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"


def cut_array(via):
    if hasattr(via, "hasParams") and via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows(), params.getNumCutCols()
    cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    return 1, len(cuts)


def upper_vias(block, dbu):
    counts = collections.Counter()
    for net_name in NETS:
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via, layers = via_layers(box)
                if layers not in ("M6-M7", "M7-M8", "M8-M9"):
                    continue
                rows, columns = cut_array(via)
                size = (round(um(box.getDX(), dbu), 3), round(um(box.getDY(), dbu), 3))
                counts[(layers, net_name, rows, columns, size)] += 1
    return counts


def slice_pins(master):
    """The slice's M6 supply straps across its whole width, in its own coordinates: (net, rect)."""
    pins = []
    for mterm in master.getMTerms():
        if mterm.getName() not in NETS:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "M6" and box.getDX() == master.getWidth():
                    pins.append((mterm.getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pins


def slice_landings(block, slices, pins, dbu):
    """The top's M6 to M7 vias over each slice, each checked to lie on an M6 pin of its own net."""
    vias = []
    for net_name in NETS:
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if box.isVia() and via_layers(box)[1] == "M6-M7":
                    vias.append((net_name, box))
    result = []
    for inst in slices:
        origin_x, origin_y = inst.getOrigin()
        outline = inst.getBBox()
        transform = inst.getTransform()
        placed = []
        for net_name, rect in pins:
            corners = [odb.Point(rect.xMin(), rect.yMin()), odb.Point(rect.xMax(), rect.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            placed.append((net_name, odb.Rect(xs[0], ys[0], xs[1], ys[1])))
        pattern = []
        reached = {net: set() for net in NETS}
        for net_name, box in vias:
            if not (outline.xMin() <= box.xMin() and box.xMax() <= outline.xMax()
                    and outline.yMin() <= box.yMin() and box.yMax() <= outline.yMax()):
                continue
            landed = [rect for name, rect in placed if name == net_name
                      and rect.xMin() <= box.xMin() and box.xMax() <= rect.xMax()
                      and rect.yMin() <= box.yMin() and box.yMax() <= rect.yMax()]
            if not landed:
                fail(f"an M6 to M7 via of {net_name} at ({um(box.xMin(), dbu):.3f}, {um(box.yMin(), dbu):.3f}) "
                     f"over {inst.getName()} is on no M6 pin of {net_name}")
            reached[net_name].add(landed[0].yMin())
            rows, columns = cut_array(via_layers(box)[0])
            pattern.append((net_name, box.xMin() - origin_x, box.yMin() - origin_y,
                            box.getDX(), box.getDY(), rows, columns))
        result.append({
            "name": inst.getName(),
            "origin": (um(origin_x, dbu), um(origin_y, dbu)),
            "orient": inst.getOrient(),
            "vias": collections.Counter(entry[0] for entry in pattern),
            "cuts": sum(entry[5] * entry[6] for entry in pattern),
            "slivers": collections.Counter(entry[0] for entry in pattern if entry[3] < 0.1 * dbu),
            "reached": {net: len(reached[net]) for net in NETS},
            "straps": {net: sum(1 for name, _ in pins if name == net) for net in NETS},
            "pattern": sorted(pattern),
        })
    return result


# Flow files

def read_plan(path):
    plan = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"set (\w+) (\S+)$", line.strip())
            if found:
                plan[found.group(1)] = float(found.group(2))
            listed = re.match(r"set m8_rows\((\w+)\) \{(.*)\}$", line.strip())
            if listed:
                plan[f"m8_rows_{listed.group(1)}"] = [float(value) for value in listed.group(2).split()]
    for name in ("bump_pitch", "pad_size", "m8_rows_VDD", "m8_rows_VSS"):
        if name not in plan:
            fail(f"{path} has no {name}")
    return plan


def read_sources(path):
    points = {net: [] for net in NETS}
    net_name = None
    with open(path) as text:
        for line in text:
            header = re.match(r"sources\.(\w+) = \[", line.strip())
            if header:
                net_name = header.group(1)
                continue
            point = re.match(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]', line.strip())
            if point:
                if net_name not in points or point.group(1) != "M9":
                    fail(f"{path}: a source point outside sources.VDD and sources.VSS or off M9: {line.strip()}")
                points[net_name].append((float(point.group(2)), float(point.group(3))))
    for net_name in NETS:
        if not points[net_name]:
            fail(f"{path} has no source points of {net_name}")
    return points


# Picture

def octagon_rows(x, y, size):
    half = size / 2
    cut = half * math.tan(math.pi / 8)
    for step in range(int(size * PIXELS_PER_UM) + 1):
        dy = -half + step / PIXELS_PER_UM
        reach = half - max(0.0, abs(dy) - cut)
        yield y + dy, x - reach, x + reach


def draw(path, die, slices, top_strip, layers, bumps, pad_size):
    width = int(die[0] * PIXELS_PER_UM) + 1
    height = int(die[1] * PIXELS_PER_UM) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        c0 = max(0, int(x0 * PIXELS_PER_UM))
        c1 = min(width - 1, int(math.ceil(x1 * PIXELS_PER_UM)) - 1)
        r0 = max(0, height - int(math.ceil(y1 * PIXELS_PER_UM)))
        r1 = min(height - 1, height - 1 - int(y0 * PIXELS_PER_UM))
        for row in range(r0, r1 + 1):
            pixels[row][c0:c1 + 1] = [colour] * max(0, c1 - c0 + 1)

    def frame(x0, y0, x1, y1, colour):
        line = 1 / PIXELS_PER_UM
        paint(x0, y0, x1, y0 + line, colour)
        paint(x0, y1 - line, x1, y1, colour)
        paint(x0, y0, x0 + line, y1, colour)
        paint(x1 - line, y0, x1, y1, colour)

    paint(0, top_strip, die[0], die[1], (240, 240, 224))
    for box in slices:
        paint(*box, (232, 232, 232))
    for net_name in NETS:
        for strap in layers[("M7", net_name)]:
            low = strap["centre"] - strap["overall"] / 2
            paint(low, strap["extent"][0], low + strap["overall"], strap["extent"][1], COLOURS[net_name][2])
    for layer, vertical in (("M8", False), ("M9", True)):
        for net_name in NETS:
            for strap in layers[(layer, net_name)]:
                low = strap["centre"] - strap["overall"] / 2
                if vertical:
                    paint(low, strap["extent"][0], low + strap["overall"], strap["extent"][1], COLOURS[net_name][1])
                else:
                    paint(strap["extent"][0], low, strap["extent"][1], low + strap["overall"], COLOURS[net_name][1])
    for box in slices:
        frame(*box, (48, 48, 48))
    frame(0, 0, die[0], die[1], (64, 64, 64))
    for net_name, x, y in bumps:
        for row_y, x0, x1 in octagon_rows(x, y, pad_size):
            paint(x0, row_y, x1, row_y + 1 / PIXELS_PER_UM, COLOURS[net_name][0])
    write_png(path, pixels, width, height)


# Document

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def numbers(values):
    return ", ".join(f"{value:g}" for value in values)


def one(values, what):
    if len(values) != 1:
        fail(f"{what} is not uniform: {numbers(values)}")
    return values[0]


def strap_row(layer, net_name, found):
    wires = one(sorted({strap["wires"] for strap in found}), f"the wire count of the {layer} {net_name} straps")
    width = one(sorted({w for strap in found for w in strap["widths"]}), f"the wire width on {layer} {net_name}")
    wire_pitch = sorted({round(p, 3) for strap in found for p in strap["wire_pitches"]})
    overall = one(sorted({round(strap["overall"], 3) for strap in found}), f"the {layer} {net_name} strap width")
    pitch = sorted({round(b["centre"] - a["centre"], 3) for a, b in zip(found, found[1:])})
    return [layer, net_name, str(len(found)), f"{wires} x {width:g}", numbers(wire_pitch), f"{overall:g}",
            numbers(pitch), f"{found[0]['centre']:.3f}"]


def write_document(path, picture, database, die, layers, lone, vias, pin_rows, landings, bumps, offsets,
                   plan, sources):
    counts = collections.Counter(net for net, _, _ in bumps)
    lattice_x = sorted({x for _, x, _ in bumps})
    lattice_y = sorted({y for _, _, y in bumps})
    columns_of = {net: sorted({x for name, x, _ in bumps if name == net}) for net in NETS}
    points = {net: len(sources[net]) for net in NETS}

    summary = [["Die", f"{die[0]:.3f} x {die[1]:.3f} um"],
               ["Bump pitch", f"{plan['bump_pitch']:g} um in x and y, both rails on one lattice"],
               ["Bump lattice", f"{len(lattice_x)} columns x {len(lattice_y)} rows, {len(bumps)} bumps, "
                                f"first at ({lattice_x[0]:.3f}, {lattice_y[0]:.3f}) um"],
               ["Bump pad", f"{plan['pad_size']:g} um octagon"]]
    for net_name in NETS:
        summary.append([f"{net_name} bumps", f"{counts[net_name]} ({len(columns_of[net_name])} columns x "
                        f"{len(lattice_y)} rows), first column at x = {columns_of[net_name][0]:.3f} um, "
                        f"{points[net_name]} source points"])

    strap_rows = [strap_row(layer, net_name, layers[(layer, net_name)])
                  for layer in ("M7", "M8", "M9") for net_name in NETS]
    via_rows = [[layers_name, net_name, f"{rows} x {columns}", f"{size[0]:g} x {size[1]:g}", f"{count:,}"]
                for (layers_name, net_name, rows, columns, size), count in sorted(vias.items())]
    instance_rows = []
    for entry in landings:
        same = "yes" if entry["pattern"] == landings[0]["pattern"] else "no"
        instance_rows.append([f"``{entry['name']}``", f"({entry['origin'][0]:.3f}, {entry['origin'][1]:.3f})",
                              entry["orient"], f"{entry['vias']['VDD']:,}", f"{entry['vias']['VSS']:,}",
                              f"{entry['reached']['VDD']} of {entry['straps']['VDD']}",
                              f"{entry['reached']['VSS']} of {entry['straps']['VSS']}",
                              f"{entry['cuts']:,}", same])
    first = landings[0]
    bump_lines = []
    for net_name, x, y in sorted(bumps, key=lambda b: (b[2], b[1])):
        bump_lines.append(f"   {net_name}, {lattice_x.index(x)}, {lattice_y.index(y)}, {x:.3f}, {y:.3f}")

    text = [
        f".. Generated by scripts/bump_map.py from {database} (make top-bump-map-doc). Do not edit.",
        "",
        "Bump and strap map of cpd_top",
        "=============================",
        "",
        f"The bumps of both rails stand on one lattice with a {plan['bump_pitch']:g} um pitch, and the rails alternate",
        "by column, so that a VDD and a VSS bump are never closer than the pitch. Under each bump",
        "column an M9 strap of its net runs the height of the die, so each rail has an M9 strap",
        "every two columns. M8 straps of the two rails alternate across the die, each rail's",
        "repeating every half pitch, and carry the current across from the M9 straps of their",
        "net. The M7 strap pairs take the supply from M8 down to the top's own rows and to the M6",
        "supply pins of the eight slices. Their pitch is a ninth of the slice pitch, so every slice",
        "meets them at the same offsets. For IR analysis each bump feeds the grid only at points",
        "on the M9 wires under its pad (``power.sources`` of the top's sign-off).",
        "",
        "The bump array is the flow's own (``scripts/bump_map.tcl`` on the floorplan). Everything",
        f"else below is queried from the database {database}, and the script stops",
        "unless the bumps fill one lattice, every bump lies on one M9 strap of its net and over no",
        "M9 strap of the other, an M8 strap of its net passes under its pad, every M9 strap has its",
        "bumps, the M8 straps stand where the plan puts them, every source point lies on an M9 wire",
        "of its net under a bump, every via over a slice lands on a supply pin of its net, and all",
        "eight slices meet the straps alike.",
        "",
    ] + [
        f"For the {count} {net_name} bumps the M9 strap is centred {dx:.3f} um east and the nearest M8 strap "
        f"of the rail {dy:.3f} um north of the pad's centre." for (net_name, dx, dy), count in sorted(offsets.items())
    ] + [
        "",
        f".. image:: {os.path.basename(picture)}",
        "   :width: 100%",
        "",
        "VDD is red and VSS blue: bumps in full colour, M8 and M9 straps lighter, M7 strap pairs",
        "lightest. The eight slices are outlined, and the top strip is shaded.",
        "",
        table(["Item", "Value"], summary),
        "",
        "Straps",
        "------",
        "",
        "Sizes are in um. M7 runs north to south, M8 east to west and M9 north to south. A strap",
        "is a group of wires of one net side by side, and its pitch is the distance to the next",
        "strap of the same net.",
        "",
        table(["Layer", "Net", "Straps", "Wires x width", "Wire pitch", "Overall", "Strap pitch", "First centre"],
              strap_rows),
        "",
    ]
    if lone:
        text += [
            "Besides these, " + " and ".join(
                f"a single M7 wire of {net_name} at x = {x0:.3f} to {x1:.3f} um (y = {y0:.3f} to {y1:.3f} um)"
                for net_name, x0, x1, y0, y1 in lone) + " stand at the west edge, where pdngen starts the",
            "pattern one pitch early and keeps the one wire that fits.",
            "",
        ]
    text += [
        "Vias between the upper layers",
        "-----------------------------",
        "",
        "Sizes are in um. The M6 to M7 vias include those that land on the slices' M6 pins.",
        "",
        table(["Layers", "Net", "Cuts", "Size", "Vias"], via_rows),
        "",
        "Slice supply pins",
        "-----------------",
        "",
        "The slice abstract gives each rail its M6 straps as pins, across the whole slice width.",
        "Positions are in the slice's own coordinates.",
        "",
        table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First at y (um)", "Last at y (um)"], pin_rows),
        "",
        "Slice instances and the top's straps",
        "------------------------------------",
        "",
        "Each M6 to M7 via over a slice is checked to lie on an M6 pin of its own net, and its",
        f"offset from the slice origin is compared with ``{first['name']}``. Vias and cuts count both",
        "rails.",
        "",
        table(["Instance", "Origin (um)", "Orientation", "VDD vias", "VSS vias", "VDD straps reached",
               "VSS straps reached", "Cuts", f"Same as ``{first['name']}``"], instance_rows),
        "",
    ]
    for net_name, count in sorted(first["slivers"].items()):
        text += [
            f"Of the {net_name} vias, {count} in each slice are slivers under 0.1 um wide at the slice's",
            "edge, where a wire of the next strap overhangs the outline.",
            "",
        ]
    text += [
        "Bumps",
        "-----",
        "",
        "Columns and rows count over the lattice, from the south-west. Coordinates are the pad",
        "centres in um.",
        "",
        ".. csv-table::",
        "   :header: Rail, Column, Row, x, y",
        "",
    ] + bump_lines + [""]
    with open(path, "w") as out:
        out.write("\n".join(text))


def main(database, bump_dir, sources_path, picture, document):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if block is None or block.getName() != "cpd_top":
        fail(f"{database} holds no cpd_top")
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (um(die_box.dx(), dbu), um(die_box.dy(), dbu))

    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cpd_slice"),
                    key=lambda inst: inst.getBBox().xMin())
    if len(slices) != 8:
        fail(f"{len(slices)} cpd_slice instances in {database}, 8 expected")
    slice_boxes = [tuple(um(value, dbu) for value in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                                      inst.getBBox().xMax(), inst.getBBox().yMax()))
                   for inst in slices]
    top_strip = max(box[3] for box in slice_boxes)

    # Straps
    layers = {}
    lone = []
    for layer, vertical in (("M7", True), ("M8", False), ("M9", True)):
        for net_name in NETS:
            found = straps(supply_wires(block, net_name, layer), vertical, dbu)
            if not found:
                fail(f"no {layer} straps of {net_name} in {database}")
            if layer == "M7":
                usual = collections.Counter(strap["wires"] for strap in found).most_common(1)[0][0]
                for strap in found:
                    if strap["wires"] != usual:
                        half = strap["overall"] / 2
                        lone.append((net_name, strap["centre"] - half, strap["centre"] + half, *strap["extent"]))
                found = [strap for strap in found if strap["wires"] == usual]
            layers[(layer, net_name)] = found

    # The flow's bump array, each bump checked against the rails of its net in the database
    plan = read_plan(os.path.join(bump_dir, "strap_plan.tcl"))
    with open(os.path.join(bump_dir, "bumps.csv")) as text:
        bumps = [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(text)]
    if not bumps or {net for net, _, _ in bumps} != set(NETS):
        fail(f"{bump_dir}/bumps.csv gives no bumps of VDD and VSS")
    half_pad = plan["pad_size"] / 2
    offsets = collections.Counter()
    for net_name, x, y in bumps:
        other = [name for name in NETS if name != net_name][0]
        own = [strap for strap in layers[("M9", net_name)] if abs(strap["centre"] - x) <= strap["overall"] / 2]
        if len(own) != 1:
            fail(f"the {net_name} bump at ({x:.3f}, {y:.3f}) is on {len(own)} M9 straps of {net_name}")
        foreign = [strap for strap in layers[("M9", other)]
                   if abs(strap["centre"] - x) < strap["overall"] / 2 + half_pad]
        if foreign:
            fail(f"the {net_name} bump at ({x:.3f}, {y:.3f}) lies over an M9 strap of {other}")
        nearest = min(layers[("M8", net_name)], key=lambda strap: abs(strap["centre"] - y))
        if abs(nearest["centre"] - y) >= nearest["overall"] / 2 + half_pad:
            fail(f"no M8 strap of {net_name} lies under the {net_name} bump at ({x:.3f}, {y:.3f})")
        offsets[(net_name, round(own[0]["centre"] - x, 3), round(nearest["centre"] - y, 3))] += 1
    for net_name in NETS:
        columns = {bump[1] for bump in bumps if bump[0] == net_name}
        if len(layers[("M9", net_name)]) != len(columns):
            fail(f"{len(layers[('M9', net_name)])} M9 straps of {net_name} for {len(columns)} bump columns")
        planned = plan[f"m8_rows_{net_name}"]
        found = [round(strap["centre"], 3) for strap in layers[("M8", net_name)]]
        if len(found) != len(planned) or any(abs(a - b) > 0.01 for a, b in zip(found, planned)):
            fail(f"the M8 straps of {net_name} are centred at {found}, the plan has {planned}")
    lattice_x = sorted({x for _, x, _ in bumps})
    lattice_y = sorted({y for _, _, y in bumps})
    steps = {round(b - a, 3) for a, b in zip(lattice_x, lattice_x[1:])} | \
        {round(b - a, 3) for a, b in zip(lattice_y, lattice_y[1:])}
    if steps != {plan["bump_pitch"]} or len(bumps) != len(lattice_x) * len(lattice_y):
        fail(f"the bumps do not fill one lattice on a {plan['bump_pitch']:g} um pitch")
    sources = read_sources(sources_path)
    for net_name in NETS:
        m9 = supply_wires(block, net_name, "M9")
        per_bump = collections.Counter()
        for x, y in sources[net_name]:
            point = (round(x * dbu), round(y * dbu))
            if not any(w[0] <= point[0] <= w[2] and w[1] <= point[1] <= w[3] for w in m9):
                fail(f"source point ({x:.3f}, {y:.3f}) of {net_name} is on no M9 wire of {net_name}")
            under = [b for b in bumps if b[0] == net_name and abs(b[1] - x) <= half_pad and abs(b[2] - y) <= half_pad]
            if len(under) != 1:
                fail(f"source point ({x:.3f}, {y:.3f}) of {net_name} lies under {len(under)} bumps of {net_name}")
            per_bump[under[0]] += 1
        if len(per_bump) != sum(1 for b in bumps if b[0] == net_name) or len(set(per_bump.values())) != 1:
            fail(f"the source points of {net_name} do not give every bump of {net_name} the same count")

    # Slice pins and the vias that land on them
    pin_shapes = slice_pins(slices[0].getMaster())
    pin_rows = []
    for net_name in NETS:
        full = sorted((rect.yMin(), rect.yMax()) for name, rect in pin_shapes if name == net_name)
        if not full:
            fail(f"the slice has no M6 pin of {net_name} across its width")
        width = one(sorted({um(high - low, dbu) for low, high in full}), f"the slice's M6 {net_name} pin width")
        pitch = sorted({round(um(b[0] - a[0], dbu), 3) for a, b in zip(full, full[1:])})
        pin_rows.append([net_name, "M6", str(len(full)), f"{width:g}", numbers(pitch),
                         f"{um(full[0][0], dbu):.3f}", f"{um(full[-1][0], dbu):.3f}"])
    landings = slice_landings(block, slices, pin_shapes, dbu)
    for entry in landings:
        if entry["pattern"] != landings[0]["pattern"]:
            fail(f"{entry['name']} meets the top's straps differently from {landings[0]['name']} "
                 f"({sum(entry['vias'].values())} against {sum(landings[0]['vias'].values())} M6 to M7 vias)")
        for net_name in NETS:
            if entry["reached"][net_name] != entry["straps"][net_name]:
                fail(f"{entry['straps'][net_name] - entry['reached'][net_name]} M6 pins of {net_name} "
                     f"in {entry['name']} get no via from M7")

    vias = upper_vias(block, dbu)
    draw(picture, die, slice_boxes, top_strip, layers, bumps, plan["pad_size"])
    write_document(document, picture, database, die, layers, lone, vias, pin_rows, landings,
                   bumps, offsets, plan, sources)
    print(f"bump_map.py: {len(bumps)} bumps, {sum(len(v) for v in layers.values())} upper straps, "
          f"{len(landings)} slices alike with {sum(landings[0]['vias'].values())} M6 to M7 vias each")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        fail(__doc__.strip())
    main(*sys.argv[1:])
