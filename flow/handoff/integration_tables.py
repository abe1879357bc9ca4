"""Slice placement, pin maps and the slice's supply pins, queried from the final databases of both levels and
written into doc/integration.rst, each between its pair of markers.

Usage: openroad -python flow/handoff/integration_tables.py SLICE_ODB TOP_ODB DOCUMENT
"""
import collections
import re
import sys

import odb

BEGIN = ".. begin generated {name}: flow/handoff/integration_tables.py from {source} (make handoff-doc), do not edit"
END = ".. end generated {name}"
EDGES = ("North", "South", "West", "East")


def fail(text):
    raise SystemExit(f"integration_tables.py: {text}")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def um(value, dbu):
    return f"{value / dbu:.3f}"


def edge_of(box, die):
    sides = {
        "West": box.xMin() - die.xMin(),
        "East": die.xMax() - box.xMax(),
        "South": box.yMin() - die.yMin(),
        "North": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get)


def ranges(indices):
    """Bit indices as bus ranges, high first: [7, 6, 5, 3] gives '7:5, 3'."""
    spans = []
    for index in sorted(indices, reverse=True):
        if spans and spans[-1][1] == index + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def port_names(names):
    buses = collections.defaultdict(list)
    scalars = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            scalars.append(name)
    listed = [f"``{bus}[{ranges(indices)}]``" for bus, indices in sorted(buses.items())]
    listed += [f"``{name}``" for name in sorted(scalars)]
    return ", ".join(listed)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def pin_map(block, dbu):
    """Signal pins grouped by edge and layer, with their span along the edge."""
    die = block.getDieArea()
    groups = collections.defaultdict(lambda: {"names": [], "along": []})
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"{bterm.getName()} has no pin shape")
        box = pins[0].getBoxes()[0]
        edge = edge_of(box, die)
        key = (EDGES.index(edge), edge, box.getTechLayer().getName())
        groups[key]["names"].append(bterm.getName())
        centre = (box.xMin() + box.xMax()) // 2 if edge in ("North", "South") else (box.yMin() + box.yMax()) // 2
        groups[key]["along"].append(centre)
    rows = []
    for key in sorted(groups):
        _, edge, layer = key
        group = groups[key]
        axis = "x" if edge in ("North", "South") else "y"
        rows.append([edge, layer, str(len(group["names"])),
                     f"{axis} {um(min(group['along']), dbu)} to {um(max(group['along']), dbu)}",
                     port_names(group["names"])])
    return list_table(["Edge", "Layer", "Pins", "Span (um)", "Ports"], rows, [8, 6, 6, 22, 58])


def supply_pins(block, dbu):
    """Supply wires of the slice by net and layer: direction, count, width and pitch, and whether the layer
    carries the net's pin."""
    rows = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        bterm = block.findBTerm(net_name)
        if net is None or bterm is None:
            fail(f"the slice has no {net_name} net or pin")
        pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        wires = collections.defaultdict(list)
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    wires[box.getTechLayer().getName()].append(box)
        for layer in sorted(wires, key=lambda name: int(name[1:])):
            boxes = wires[layer]
            vertical = sum(box.getDY() > box.getDX() for box in boxes) > len(boxes) / 2
            boxes = [box for box in boxes if (box.getDY() > box.getDX()) == vertical]
            widths = sorted({box.getDX() if vertical else box.getDY() for box in boxes})
            starts = sorted({box.xMin() if vertical else box.yMin() for box in boxes})
            steps = collections.Counter(b - a for a, b in zip(starts, starts[1:]))
            pitch = um(steps.most_common(1)[0][0], dbu) if steps else "single"
            rows.append([net_name, layer, "vertical" if vertical else "horizontal", str(len(starts)),
                         " or ".join(um(width, dbu) for width in widths), pitch,
                         f"{'x' if vertical else 'y'} = {um(starts[0], dbu)}",
                         "yes" if layer in pin_layers else "no"])
    return list_table(["Net", "Layer", "Direction", "Wires", "Width (um)", "Pitch (um)", "First at", "Pin"],
                      rows)


def placement(top, dbu):
    die = top.getDieArea()
    slices = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "cpd_slice"),
                    key=lambda inst: inst.getName())
    if len(slices) != 8:
        fail(f"{len(slices)} cpd_slice instances in the top, not 8")
    master = slices[0].getMaster()
    lines = [f"The die of ``cpd_top`` is {um(die.dx(), dbu)} x {um(die.dy(), dbu)} um and the outline of "
             f"``cpd_slice`` {um(master.getWidth(), dbu)} x {um(master.getHeight(), dbu)} um.", ""]
    rows = []
    for inst in slices:
        x, y = inst.getLocation()
        rows.append([f"``{inst.getName()}``", um(x, dbu), um(y, dbu), inst.getOrient(),
                     inst.getPlacementStatus()])
    return lines + list_table(["Instance", "Origin x (um)", "Origin y (um)", "Orientation", "Status"], rows)


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python flow/handoff/integration_tables.py SLICE_ODB TOP_ODB DOCUMENT")
    slice_block, slice_dbu = load(sys.argv[1])
    top_block, top_dbu = load(sys.argv[2])
    if slice_block.getName() != "cpd_slice" or top_block.getName() != "cpd_top":
        fail(f"expected cpd_slice and cpd_top, read {slice_block.getName()} and {top_block.getName()}")

    tables = {
        "placement": (sys.argv[2], placement(top_block, top_dbu)),
        "top_pins": (sys.argv[2], pin_map(top_block, top_dbu)),
        "slice_pins": (sys.argv[1], pin_map(slice_block, slice_dbu)),
        "slice_supply": (sys.argv[1], supply_pins(slice_block, slice_dbu)),
    }
    with open(sys.argv[3]) as handle:
        text = handle.read()
    for name, (source, lines) in tables.items():
        pattern = re.compile(rf"^\.\. begin generated {name}:.*?^\.\. end generated {name}$", re.M | re.S)
        block = "\n".join([BEGIN.format(name=name, source=source), ""] + lines + ["", END.format(name=name)])
        text, count = pattern.subn(lambda match: block, text)
        if count != 1:
            fail(f"{sys.argv[3]} holds the markers of {name} {count} times, not once")
    with open(sys.argv[3], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
