"""Picture and table of the cpd_top bump and strap map, from what scripts/bump_map.tcl wrote.

Usage: bump_map.py BUMP_DIR PICTURE TABLE
"""
import csv
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

NET_COLOURS = {"VDD": (0xd03030, 0xf0c8c8), "VSS": (0x3050d0, 0xc8d0f0)}


def read_plan(path):
    plan = {}
    with open(path) as text:
        for line in text:
            scalar = re.match(r"set (\w+) (\S+)$", line.strip())
            listed = re.match(r"set (\w+)\((\w+)\) \{(.*)\}$", line.strip())
            if listed:
                plan.setdefault(listed.group(1), {})[listed.group(2)] = [float(v) for v in listed.group(3).split()]
            elif scalar:
                plan[scalar.group(1)] = float(scalar.group(2))
    for name in ("bump_pitch", "pad_size", "rail_wires", "rail_wire_width", "rail_wire_pitch",
                 "m7_wires", "m7_wire_width", "m7_wire_pitch", "m7_pitch", "m7_offset",
                 "bump_columns", "bump_rows"):
        if name not in plan:
            raise SystemExit(f"bump_map.py: {path} has no {name}")
    return plan


def read_rows(path):
    with open(path) as text:
        return list(csv.DictReader(text))


def octagon(x, y, size):
    half = size / 2
    cut = half * math.tan(math.pi / 8)
    points = [(cut, half), (half, cut), (half, -cut), (cut, -half),
              (-cut, -half), (-half, -cut), (-half, cut), (-cut, half)]
    return db.DPolygon([db.DPoint(x + px, y + py) for px, py in points])


def draw(plan, bumps, outline, picture_path, width=1200):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bump_map")
    styles = []

    def layer(name, fill, frame, dither):
        index = layout.layer(db.LayerInfo(len(styles), 0, name))
        styles.append((len(styles), name, fill, frame, dither))
        return index

    die = next(row for row in outline if row["name"] == "die")
    die_width, die_height = float(die["x1"]), float(die["y1"])
    outlines = layer("outline", 0xffffff, 0x404040, 1)
    strip = layer("top strip", 0xf0f0e0, 0xf0f0e0, 0)
    slice_areas = layer("slices", 0xe8e8e8, 0xe8e8e8, 0)
    for row in outline:
        box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if row["name"] == "die":
            top.shapes(outlines).insert(box)
        elif row["name"] == "top_strip":
            top.shapes(strip).insert(box)
        else:
            top.shapes(slice_areas).insert(box)

    wires = int(plan["rail_wires"])
    for net, (_, light) in NET_COLOURS.items():
        rails = layer(f"M8 M9 {net}", light, light, 0)
        for x in plan["bump_columns"][net]:
            for wire in range(wires):
                centre = x + (wire - (wires - 1) / 2) * plan["rail_wire_pitch"]
                half = plan["rail_wire_width"] / 2
                top.shapes(rails).insert(db.DBox(centre - half, 0, centre + half, die_height))
        for y in plan["bump_rows"][net]:
            for wire in range(wires):
                centre = y + (wire - (wires - 1) / 2) * plan["rail_wire_pitch"]
                half = plan["rail_wire_width"] / 2
                top.shapes(rails).insert(db.DBox(0, centre - half, die_width, centre + half))
    slice_edges = layer("slice outlines", 0xffffff, 0x303030, 1)
    for row in outline:
        if row["name"].startswith("u_slice"):
            box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            top.shapes(slice_edges).insert(box)
    for net, (strong, _) in NET_COLOURS.items():
        pads = layer(f"bumps {net}", strong, strong, 0)
        for bump in bumps:
            if bump["net"] == net:
                top.shapes(pads).insert(octagon(float(bump["x"]), float(bump["y"]), plan["pad_size"]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, name, fill, frame, dither in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture_path, width, int(width * die_height / die_width) + 20)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def write_table(plan, bumps, outline, picture, table_path):
    die = next(row for row in outline if row["name"] == "die")
    count = {net: sum(1 for bump in bumps if bump["net"] == net) for net in NET_COLOURS}
    wires = int(plan["rail_wires"])
    rail_overall = (wires - 1) * plan["rail_wire_pitch"] + plan["rail_wire_width"]
    m7_overall = (plan["m7_wires"] - 1) * plan["m7_wire_pitch"] + plan["m7_wire_width"]
    first = {net: next(bump for bump in bumps if bump["net"] == net) for net in NET_COLOURS}

    summary = [
        ["Die", f"{float(die['x1']):.3f} x {float(die['y1']):.3f} um"],
        ["Bump pitch of each rail", f"{plan['bump_pitch']:g} um in x and y"],
        ["Pad", f"{plan['pad_size']:g} um octagon"],
    ]
    for net in NET_COLOURS:
        columns = len(plan["bump_columns"][net])
        rows = len(plan["bump_rows"][net])
        summary.append([f"{net} bumps", f"{count[net]} ({columns} columns x {rows} rows), "
                        f"first at ({float(first[net]['x']):.3f}, {float(first[net]['y']):.3f}) um"])
    summary += [
        ["M9 rail under each bump column", f"{wires} wires of {plan['rail_wire_width']:g} um on "
         f"{plan['rail_wire_pitch']:g} um, {rail_overall:g} um overall"],
        ["M8 rail along each bump row", f"{wires} wires of {plan['rail_wire_width']:g} um on "
         f"{plan['rail_wire_pitch']:g} um, {rail_overall:g} um overall"],
        ["M7 strap pair", f"VDD and VSS side by side, each {int(plan['m7_wires'])} wires of "
         f"{plan['m7_wire_width']:g} um ({m7_overall:g} um), a pair every {plan['m7_pitch']:g} um "
         f"from x = {plan['m7_offset']:g} um"],
        ["Source points", f"{wires * 3} a bump: 3 points 5 um apart on each M9 wire under the pad"],
    ]

    columns = []
    for net in NET_COLOURS:
        columns += [(x, net) for x in plan["bump_columns"][net]]
    rows = []
    for net in NET_COLOURS:
        rows += [(y, net) for y in plan["bump_rows"][net]]

    text = [
        ".. Generated by scripts/bump_map.py from the cpd_top floorplan (make top-bump-map-doc). Do not edit.",
        "",
        "Bump and strap map of cpd_top",
        "=============================",
        "",
        "Each supply rail is fed from its own bump array. The VSS array sits half a pitch off the",
        "VDD array in x and in y, so bump columns and bump rows alternate between the two rails.",
        "Under each bump column an M9 rail of its net runs the height of the die, and along each",
        "bump row an M8 rail runs its width. They meet every bump of their net. The M7 strap pairs",
        "carry the supply from M8 down to the top's own rows and to the M6 supply pins of the eight",
        "slices, and their pitch is a ninth of the slice pitch, so every slice meets them at the",
        "same offsets. For IR analysis each bump feeds the grid only at points on the M9 wires",
        "under its pad.",
        "",
        f".. image:: {os.path.basename(picture)}",
        "   :width: 100%",
        "",
        "VDD is red and VSS blue. The eight slices are outlined in grey, and the top strip is shaded.",
        "",
        table(["Item", "Value"], summary),
        "",
        "Bump columns and M9 rails",
        "-------------------------",
        "",
        table(["Column", "x (um)", "Net"],
              [[str(index), f"{x:.3f}", net] for index, (x, net) in enumerate(sorted(columns))]),
        "",
        "Bump rows and M8 rails",
        "----------------------",
        "",
        table(["Row", "y (um)", "Net"],
              [[str(index), f"{y:.3f}", net] for index, (y, net) in enumerate(sorted(rows))]),
        "",
    ]
    with open(table_path, "w") as out:
        out.write("\n".join(text))


def main(bump_dir, picture, table_path):
    plan = read_plan(os.path.join(bump_dir, "strap_plan.tcl"))
    bumps = read_rows(os.path.join(bump_dir, "bumps.csv"))
    outline = read_rows(os.path.join(bump_dir, "outline.csv"))
    if not bumps or not any(row["name"] == "die" for row in outline):
        raise SystemExit(f"bump_map.py: no bumps or no die outline in {bump_dir}")
    draw(plan, bumps, outline, picture)
    write_table(plan, bumps, outline, picture, table_path)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
