"""Write the M7 supply feed points of Alewife-RDC for sign-off's drop analysis.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/power_sources.py [--odb DB] [--out TOML]
"""

import argparse
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent

# The plan's feed array: about 20 um in both directions, on the M7 straps
PITCH = 20.0
LAYER = "M7"
RAILS = ["VDD", "VSS"]


def strap_boxes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    scale = block.getDbUnitsPerMicron()
    boxes = []
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                continue
            boxes.append(tuple(value / scale for value in
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    if not boxes:
        raise SystemExit(f"power_sources: {net_name} has no straps on {LAYER}")
    return sorted(boxes)


def feed_points(boxes, core):
    # Straps of one rail stand at a regular pitch. Every n-th strap is fed,
    # with n chosen so that the feed pitch comes nearest PITCH.
    centres = [(x0 + x1) / 2 for x0, _, x1, _ in boxes]
    strap_pitch = (centres[-1] - centres[0]) / max(1, len(centres) - 1)
    step = max(1, round(PITCH / strap_pitch))
    rows = int((core[3] - core[1]) // PITCH)
    margin = (core[3] - core[1] - rows * PITCH) / 2
    points = []
    for x0, y0, x1, y1 in boxes[step // 2::step]:
        x = round((x0 + x1) / 2, 3)
        for row in range(rows + 1):
            y = round(core[1] + margin + row * PITCH, 3)
            if y0 <= y <= y1:
                points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(PROJECT / "build/flow/6_final.odb"))
    parser.add_argument("--out", default=str(PROJECT / "signoff/alewife_rdc.power.toml"))
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    area = block.getCoreArea()
    core = tuple(value / scale for value in (area.xMin(), area.yMin(), area.xMax(), area.yMax()))

    lines = ["# Supply feed points on the M7 straps, written by scripts/power_sources.py", "", "[power]"]
    for rail in RAILS:
        points = feed_points(strap_boxes(block, rail), core)
        lines.append(f"sources.{rail} = [")
        lines += [f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"power_sources: {rail}, {len(points)} points")
    Path(options.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
