"""Layout picture of a final GDS with its standard cells coloured by unit and its SRAMs outlined.

Usage:
  openroad -python flow/common/gds_picture.py units ODB TSV
  $PYTHON_EXE flow/common/gds_picture.py draw GDS TSV [SLICE_TSV] PNG WIDTH
"""
import collections
import re
import sys

# Units by level: legend label, colour, pattern on the instance name with "." as hierarchy separator
TOP_UNITS = [
    ("ingress", "#fb9a99", r"u_ingress\."),
    ("parser", "#e6ab02", r"u_parser\."),
    ("window checker", "#e7298a", r"u_window\."),
    ("distributor", "#1b9e77", r"u_dist\."),
    ("pass-through", "#a6cee3", r"u_passthru\."),
    ("top registers", "#393b79", r"u_top_regs\."),
    ("ring node", "#8c564b", r"u_ring_node\."),
]
SLICE_UNITS = [
    ("input registers", "#17becf", r"(desc|sym|wt)_[^.]*\$"),
    ("descriptor buffer", "#1f77b4", r"u_desc_buffer\."),
    ("slot state", "#bcbd22", r"u_slot_state\."),
    ("schedule writer", "#d62728", r"u_sched_writer\."),
    ("BFP unpacker", "#ff7f0e", r"u_bfp_unpack\."),
    ("weight store", "#e377c2", r"u_weight_store\."),
    ("read port", "#2ca02c", r"u_read_port\."),
    ("slice registers", "#9467bd", r"u_slice_regs\."),
    ("ring node", "#8c564b", r"u_ring_node\."),
]
UNITS = {"cpd_top": TOP_UNITS, "cpd_slice": SLICE_UNITS}
OTHER = "other"

# Port, repair, scan and clock buffers count as "other" whatever logic they sit in
BUFFER_NAME = re.compile(r"wire|hold|rebuffer|input|output|load_slew|scan_|clk|delaybuf|long_wire_buffer|"
                         r"slice_output_buffer|.*port_buffer")

# Wider nets are resets, enables and scan, which say nothing of a cell's unit
MAX_NET_PINS = 32

GDS_OUTLINE = "235/0"
GDS_BOUNDARY = "100/0"


def unit_of(name, units):
    plain = name.replace("\\", "").replace("/", ".")
    for label, _, pattern in units:
        if re.match(pattern, plain):
            return label
    return None


def dump_units(odb_path, tsv_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    units = UNITS[block.getName()]

    blocks = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro" if master.getName().startswith("fakeram") else "block"
            blocks.append((kind, inst.getName(), master.getName(), inst.getOrient(), *inst.getLocation(),
                           master.getWidth(), master.getHeight()))
        elif master.getType().startswith("CORE") and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells.append(inst)

    # Synthesis keeps the hierarchy in register names only. A gate takes the unit that most of its
    # neighbours on small nets have, grown outward from the registers one step a round.
    index = {inst.getId(): number for number, inst in enumerate(cells)}
    labels = [unit_of(inst.getName(), units) for inst in cells]
    neighbours = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getITermCount() > MAX_NET_PINS:
            continue
        members = {index[iterm.getInst().getId()] for iterm in net.getITerms() if iterm.getInst().getId() in index}
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    pending = [number for number, label in enumerate(labels) if label is None]
    while pending:
        updates = {}
        for number in pending:
            votes = collections.Counter(labels[other] for other in neighbours[number] if labels[other])
            if votes:
                updates[number] = votes.most_common(1)[0][0]
        if not updates:
            break
        for number, label in updates.items():
            labels[number] = label
        pending = [number for number in pending if number not in updates]

    for number, inst in enumerate(cells):
        if labels[number] is None or BUFFER_NAME.match(inst.getName()):
            labels[number] = OTHER

    die = block.getDieArea()
    with open(tsv_path, "w") as out:
        out.write(f"design\t{block.getName()}\t{block.getDbUnitsPerMicron()}\t{die.xMin()}\t{die.yMin()}\t"
                  f"{die.xMax()}\t{die.yMax()}\n")
        for row in blocks:
            out.write("\t".join(str(value) for value in row) + "\n")
        for inst, label in zip(cells, labels):
            box = inst.getBBox()
            out.write(f"cell\t{label}\t{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}\n")

    counts = collections.Counter(labels)
    print(f"gds_picture: {block.getName()}: {len(cells)} cells, " +
          ", ".join(f"{label} {count}" for label, count in counts.most_common()))


def read_units(tsv_path, gds_per_micron):
    """Cells, blocks and die of a database, in the GDS's integer units."""
    design = {"blocks": [], "cells": {}}
    with open(tsv_path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "design":
                design["name"] = fields[1]
                scale = gds_per_micron / int(fields[2])
                if abs(scale - round(scale)) > 1e-9:
                    sys.exit(f"gds_picture: {tsv_path}: database units do not map onto the GDS grid")
                scale = round(scale)
                design["die"] = tuple(int(value) * scale for value in fields[3:7])
            elif fields[0] in ("block", "macro"):
                x, y, width, height = (int(value) * scale for value in fields[4:8])
                if fields[3] in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                design["blocks"].append((fields[0], fields[1], fields[2], (x, y, x + width, y + height),
                                         (int(fields[6]) * scale, int(fields[7]) * scale)))
            else:
                design["cells"][tuple(int(value) * scale for value in fields[2:6])] = fields[1]
    return design


def match_cells(layout, cell, design, boundary):
    """Standard cells of the GDS cell by unit. Every one must be a database cell at exactly its place."""
    import klayout.db as kdb

    outline = layout.find_layer(kdb.LayerInfo.from_string(GDS_OUTLINE))
    if outline is None or cell.bbox(outline) != kdb.Box(*design["die"]):
        sys.exit(f"gds_picture: the outline of {cell.name} in the GDS is not the database's die")

    masters = {instance.cell_index for instance in cell.each_inst()}
    extent = {index: layout.cell(index).bbox(boundary) for index in masters}
    block_masters = {master for _, _, master, _, _ in design["blocks"]}
    skipped = re.compile(r"FILLER|TAPCELL|DECAP")
    by_unit = collections.defaultdict(list)
    placed = collections.defaultdict(list)
    unmatched = 0
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in block_masters:
            placed[name].append(instance.cplx_trans)
            continue
        if extent[instance.cell_index].empty() or skipped.match(name):
            continue
        box = instance.cplx_trans * extent[instance.cell_index]
        label = design["cells"].get((box.left, box.bottom, box.right, box.top))
        if label is None:
            unmatched += 1
        else:
            by_unit[label].append(box)
    matched = sum(len(boxes) for boxes in by_unit.values())
    if unmatched or matched != len(design["cells"]):
        sys.exit(f"gds_picture: {cell.name}: {unmatched} GDS cells not in the database, "
                 f"{len(design['cells']) - matched} database cells not in the GDS")

    for kind, name, master, box, size in design["blocks"]:
        found = [trans for trans in placed[master] if trans * kdb.Box(0, 0, *size) == kdb.Box(*box)]
        if len(found) != 1:
            sys.exit(f"gds_picture: {kind} {name} ({master}) of the database is not in {cell.name} of the GDS")
    return by_unit


def draw(gds_path, tsv_paths, png_path, width):
    import klayout.db as kdb
    import klayout.lay as lay

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("drawing-workers", "1"),
                       ("text-visible", "true"), ("text-color", "#000000"), ("inst-visible", "false"),
                       ("ghost-cells-visible", "false"), ("initial-hier-depth", "32")):
        view.set_config(key, value)
    view.load_layout(gds_path, False)
    layout = view.cellview(0).layout()
    gds_per_micron = round(1 / layout.dbu)
    boundary = layout.find_layer(kdb.LayerInfo.from_string(GDS_BOUNDARY))
    top = layout.top_cell()

    # Unit names from the databases, matched box for box to the GDS's cell instances, which give the shapes drawn
    levels = []
    for tsv in tsv_paths:
        design = read_units(tsv, gds_per_micron)
        cell = layout.cell(design["name"])
        if cell is None or (not levels and cell.cell_index() != top.cell_index()):
            sys.exit(f"gds_picture: {tsv} ({design['name']}) is not the top cell of {gds_path}")
        levels.append((cell, design, UNITS[design["name"]], match_cells(layout, cell, design, boundary)))

    # Picture layers, added to the GDS in memory. The slice's cells go into the slice's own GDS cell,
    # so the top's instances of it place them.
    style = {}

    def picture_layer(key, fill, frame, pattern, frame_width):
        if key not in style:
            style[key] = (layout.layer(kdb.LayerInfo(1000 + len(style), 0)), fill, frame, pattern, frame_width)
        return style[key][0]

    macro_layer = picture_layer("SRAM", "#9a9a9a", "#000000", 5, 2)
    other_layer = picture_layer(OTHER, "#c4c4c4", "#c4c4c4", 0, 1)
    text_layer = picture_layer("text", "#000000", "#000000", 1, 0)
    for cell, design, units, by_unit in levels:
        for label, colour, _ in units:
            picture_layer(label, colour, colour, 0, 1)
        for label, boxes in by_unit.items():
            shapes = cell.shapes(style[label][0] if label in style else other_layer)
            for box in boxes:
                shapes.insert(box)
        for kind, _, master, _, size in design["blocks"]:
            if kind == "macro" and layout.cell(master).shapes(macro_layer).is_empty():
                layout.cell(master).shapes(macro_layer).insert(kdb.Box(0, 0, *size))

    # Legend in pixels, below a wide die and right of a tall one
    x0, y0, x1, y1 = (value * layout.dbu for value in levels[0][1]["die"])
    margin, line, swatch, character = 8, 18, 11, 8
    groups = [(cell.name + ":", [label for label, _, _ in units]) for cell, _, units, _ in levels]
    groups.append(("", [OTHER, "SRAM"]))
    places = []
    if x1 - x0 > y1 - y0:
        pitch = (x1 - x0) / (width - 2 * margin)
        row = int((y1 - y0) / pitch) + margin + line // 2 + 4
        indent = margin + character * max(len(title) for title, _ in groups) + 12
        for title, items in groups:
            if title:
                places.append((None, title, margin, row))
            column = indent
            for label in items:
                extent = swatch + 6 + character * len(label) + 12
                if column + extent > width - margin:
                    column, row = indent, row + line
                places.append((label, label, column, row))
                column += extent
            row += line
        height = row - line // 2 + margin
    else:
        legend_width = swatch + 6 + character * max(len(label) for _, items in groups for label in items) + 4
        pitch = (x1 - x0) / (width - legend_width - 3 * margin)
        height = int((y1 - y0) / pitch) + 2 * margin
        row = margin + line // 2
        column = width - legend_width - margin
        for title, items in groups:
            if title:
                places.append((None, title, column, row))
                row += line
            for label in items:
                places.append((label, label, column, row))
                row += line

    # The picture's upper left corner is one margin left of and above the die's
    def at(column, row):
        return x0 + (column - margin) * pitch, y1 - (row - margin) * pitch

    def write(text, x, y, halign=kdb.HAlign.HAlignLeft):
        shape = kdb.DText(text, x, y)
        shape.halign = halign
        shape.valign = kdb.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    for key, text, column, row in places:
        left, middle = at(column, row)
        if key:
            half = swatch / 2 * pitch
            top.shapes(style[key][0]).insert(kdb.DBox(left, middle - half, left + 2 * half, middle + half))
            left += (swatch + 6) * pitch
        write(text, left, middle)

    # SRAM names where the picture's own level holds them and they fit
    for kind, name, _, box, _ in levels[0][1]["blocks"]:
        label = name.split(".")[0]
        box = kdb.Box(*box)
        if kind == "macro" and box.width() * layout.dbu / pitch > character * len(label) + 6:
            write(label, box.center().x * layout.dbu, box.center().y * layout.dbu, kdb.HAlign.HAlignCenter)

    # Layer styles, the last in the list drawn on top
    view.clear_layers()
    sources = [("cell area", GDS_BOUNDARY, "#e4e4e4", "#e4e4e4", 0, 1)]
    for key in [OTHER] + [key for key in style if key not in (OTHER, "SRAM", "text")] + ["SRAM", "text"]:
        layer, fill, frame, pattern, frame_width = style[key]
        sources.append((key, str(layout.get_info(layer)), fill, frame, pattern, frame_width))
    sources.append(("outline", GDS_OUTLINE, None, "#000000", 1, 1))
    for name, source, fill, frame, pattern, frame_width in sources:
        properties = lay.LayerPropertiesNode()
        properties.name = name
        properties.source = source + "@1"
        if fill:
            properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    view.max_hier_levels = 32
    view.save_image_with_options(png_path, width, height, 1, 1, 1, kdb.DBox(*at(0, height), *at(width, 0)), False)
    print(f"gds_picture: {png_path} {width} x {height}")


if __name__ == "__main__":
    if sys.argv[1] == "units":
        dump_units(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3:-2], sys.argv[-2], int(sys.argv[-1]))
    else:
        sys.exit(__doc__)
