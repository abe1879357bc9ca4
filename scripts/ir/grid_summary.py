"""Supply straps and via arrays of one database as built, by net and layer, for the grid sizing record.

Usage: openroad -python scripts/ir/grid_summary.py ODB
"""
import collections
import sys

import odb

NETS = ("VDD", "VSS")


def fail(text):
    raise SystemExit(f"grid_summary.py: {text}")


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    print(f"{block.getName()} from {path}")
    print(f"{'net':4} {'layer':8} {'kind':10} {'dir':3} {'width':>7} {'wires':>6} {'positions':>9} {'pitch':>8}")
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None or not net.getSWires():
            fail(f"{path} has no special wires of {net_name}")
        wires = collections.defaultdict(list)
        vias = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    rows, columns = 1, 1
                    if via.hasParams():
                        params = via.getViaParams()
                        rows, columns = params.getNumCutRows(), params.getNumCutCols()
                    key = (f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}", rows, columns,
                           round(box.getDX() / dbu, 3), round(box.getDY() / dbu, 3))
                    vias[key] += 1
                    continue
                vertical = box.getDY() > box.getDX()
                width = min(box.getDX(), box.getDY())
                across = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
                wires[(box.getTechLayer().getName(), box.getWireShapeType(), "V" if vertical else "H", width)].append(across)
        for (layer, kind, direction, width), centres in sorted(wires.items()):
            positions = sorted(set(centres))
            steps = collections.Counter(b - a for a, b in zip(positions, positions[1:]))
            pitch = f"{steps.most_common(1)[0][0] / dbu:.3f}" if steps else "-"
            print(f"{net_name:4} {layer:8} {kind:10} {direction:3} {width / dbu:7.3f} {len(centres):6} "
                  f"{len(positions):9} {pitch:>8}")
        for (layers, rows, columns, size_x, size_y), count in sorted(vias.items()):
            print(f"{net_name:4} {layers:8} {'via':10} {'':3} {size_x:g} x {size_y:g} um, {rows} x {columns} cuts, "
                  f"{count} vias")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail(__doc__.strip())
    main(sys.argv[1])
