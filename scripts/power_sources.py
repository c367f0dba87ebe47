"""Write the M7 supply feed points of Alewife-RDC for sign-off's drop analysis.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/power_sources.py [--odb DB] [--out TOML]
"""

import argparse
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent

PITCH = 20.0
LAYER = "M7"
RAILS = ["VDD", "VSS"]
SPREAD = [-0.22, 0.0, 0.22]


def strap_boxes(block, net_name):
    """The net's M7 straps."""
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    scale = block.getDbUnitsPerMicron()
    boxes = []
    for wire in net.getSWires():
        for shape in wire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == LAYER:
                boxes.append(tuple(value / scale for value in
                                   (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    # The short second straps over the macros are joined to the grid below
    # and take no feed, so that the feeds keep to the regular columns.
    if boxes:
        longest = max(y1 - y0 for _, y0, _, y1 in boxes)
        boxes = [box for box in boxes if box[3] - box[1] > longest / 2]
    if not boxes:
        raise SystemExit(f"power_sources: {net_name} has no straps on {LAYER}")
    return sorted(boxes)


def feed_rows(block):
    # Two rows cross each macro row, symmetric about its centre, and the rest
    # follow at the same pitch, which comes nearest PITCH.
    scale = block.getDbUnitsPerMicron()
    centres = sorted({(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / scale
                      for inst in block.getInsts() if inst.getMaster().isBlock()})
    if len(centres) != 2:
        raise SystemExit(f"power_sources: expected two macro rows, found {len(centres)}")
    south, north = centres
    intervals = max(1, round((north - south) / PITCH))
    pitch = (north - south) / intervals
    return [south - pitch / 2 + row * pitch for row in range(intervals + 2)]


def feed_points(boxes, rows):
    # Every strap is fed in each row. A feed is a 0.73 um stretch of the strap,
    # given as three points 0.22 um apart. The drop solver joins a point only to
    # a node of its own mesh, whose nodes on M7 stand up to 0.64 um apart.
    points = []
    for x0, y0, x1, y1 in boxes:
        for row in rows:
            for offset in SPREAD:
                y = row + offset
                if y0 + 0.2 <= y <= y1 - 0.2:
                    points.append((round((x0 + x1) / 2, 3), round(y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(PROJECT / "build/flow/6_final.odb"))
    parser.add_argument("--out", default=str(PROJECT / "signoff/alewife_rdc.power.toml"))
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    rows = feed_rows(block)

    lines = ["# Supply feed points on the M7 straps, written by scripts/power_sources.py", "", "[power]"]
    for rail in RAILS:
        points = feed_points(strap_boxes(block, rail), rows)
        lines.append(f"sources.{rail} = [")
        lines += [f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"power_sources: {rail}, {len(points)} points in {len(rows)} rows")
    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
