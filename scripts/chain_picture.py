"""Picture of the scan chains of a stitched database, each chain as a line through its flops in shift order.

Run inside OpenROAD's Python:
    openroad -python -exit -threads 1 scripts/chain_picture.py --odb DB --out PNG [--title TEXT] [--leaf]
"""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_chains import graph_from_odb  # noqa: E402
from database import CheckError, leave, read_odb  # noqa: E402
from write_scan_chains import trace  # noqa: E402

NAME = "chain_picture"
WIDTH = 1000
BACKGROUND = "#ffffff"
OUTLINE = "#000000"
MACRO = "#c8c8c8"
MACRO_FRAME = "#808080"
PORT = "#b0c4de"
SAME_LEAF = "#a0a0a0"
OTHER_LEAF = "#e00000"
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f",
           "#bcbd22", "#17becf", "#000080", "#008000", "#800000", "#ff00ff", "#808000", "#00c000"]


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_chains(path):
    """Each chain as its scan_in pin, its flops in shift order, and its scan_out pin."""
    # The block dies with its database, so the database is held until the end.
    database, block = read_odb(path)
    dbu = block.getDbUnitsPerMicron()
    graph = graph_from_odb(path)
    count = len([port for port in graph.input_port_net if port.startswith("scan_in[")])
    if count == 0:
        raise CheckError("the design has no scan_in port")

    chains = []
    for index in range(count):
        cells, _inversion = trace(graph, index)
        flops = []
        for name, _ in cells:
            inst = block.findInst(name)
            flops.append((name, centre(inst.getBBox(), dbu), graph.pin_net.get((name, "CLK"))))
        ends = [centre(block.findBTerm(f"{port}[{index}]").getBBox(), dbu) for port in ("scan_in", "scan_out")]
        chains.append((ends[0], flops, ends[1]))

    die = block.getDieArea()
    core = block.getCoreArea()
    outlines = [kdb.DBox(area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)
                for area in (die, core)]
    macros = [kdb.DBox(*(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
              for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    del database
    return chains, outlines, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--leaf", action="store_true",
                        help="colour each link by whether its two flops share a leaf clock net")
    options = parser.parse_args()

    try:
        chains, (die, core), macros = read_chains(options.odb)
    except CheckError as error:
        print(f"{NAME}: {error}")
        return 1

    # Figures
    total = 0.0
    links = 0
    same_leaf = 0
    for index, (_, flops, _) in enumerate(chains):
        length = sum(manhattan(first[1], second[1]) for first, second in zip(flops, flops[1:]))
        shared = sum(first[2] == second[2] for first, second in zip(flops, flops[1:]))
        print(f"{NAME}: chain {index}: {len(flops)} flops, links {length:.0f} um, "
              f"{shared} of {len(flops) - 1} within one leaf clock net")
        total += length
        links += len(flops) - 1
        same_leaf += shared
    flop_count = sum(len(flops) for _, flops, _ in chains)
    summary = (f"{len(chains)} chains, {flop_count} flops, links {total / 1000:.2f} mm, "
               f"{same_leaf} of {links} within one leaf clock net")
    print(f"{NAME}: {summary}")

    # Shapes, one layer per colour
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chains")

    # Layers later in the list are drawn on top, so a red link is never hidden under a grey one.
    colours = {}
    for colour in [MACRO, PORT, SAME_LEAF] + PALETTE + [OTHER_LEAF, OUTLINE]:
        colours.setdefault(colour, layout.layer(len(colours) + 1, 0))

    def shapes(colour):
        return top.shapes(colours[colour])

    def line(points, colour):
        shapes(colour).insert(kdb.DPath([kdb.DPoint(*point) for point in points], 0))

    for box in (die, core):
        line([(box.left, box.bottom), (box.right, box.bottom), (box.right, box.top), (box.left, box.top),
              (box.left, box.bottom)], OUTLINE)
    for box in macros:
        shapes(MACRO).insert(box)

    for index, (start, flops, end) in enumerate(chains):
        points = [point for _, point, _ in flops]
        line([start, points[0]], PORT)
        line([points[-1], end], PORT)
        if not options.leaf:
            line(points, PALETTE[index])
            continue
        for first, second in zip(flops, flops[1:]):
            line([first[1], second[1]], SAME_LEAF if first[2] == second[2] else OTHER_LEAF)

    # Legend east of the die
    row_height = die.height() / 22

    def label(words, colour, x, row):
        if not words:
            return
        text = kdb.DText(words, x, die.top - row * row_height)
        text.size = row_height * 0.6
        text.font = 2
        shapes(colour).insert(text)

    label(options.title, OUTLINE, die.left, -1.4)
    if options.leaf:
        legend = [("link within one leaf clock net", SAME_LEAF), ("link across leaf clock nets", OTHER_LEAF)]
    else:
        legend = [(f"chain {index}: {len(flops)} flops", PALETTE[index]) for index, (_, flops, _) in enumerate(chains)]
    legend += [("scan port to its chain", PORT), ("", OUTLINE), (f"link length {total / 1000:.2f} mm", OUTLINE),
               (f"{same_leaf} of {links} links", OUTLINE), ("within one leaf clock net", OUTLINE)]
    for row, (words, colour) in enumerate(legend):
        label(words, colour, die.right + die.width() * 0.04, row + 0.5)
    label("scripts/chain_picture.py", OUTLINE, die.right + die.width() * 0.04, 21.6)

    # Image
    view = klay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for colour, index in colours.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int((MACRO_FRAME if colour == MACRO else colour)[1:], 16)
        node.dither_pattern = 0 if colour == MACRO else 1
        view.insert_layer(view.end_layers(), node)
    area = kdb.DBox(die.left - die.width() * 0.02, die.bottom - die.height() * 0.03,
                    die.right + die.width() * 0.48, die.top + die.height() * 0.12)
    height = round(WIDTH * area.height() / area.width())
    Path(options.out).unlink(missing_ok=True)
    view.save_image_with_options(options.out, WIDTH, height, 0, 2, 0, area, False)
    if not Path(options.out).is_file():
        print(f"{NAME}: no picture written to {options.out}")
        return 1
    print(f"{NAME}: {options.out}")
    return 0


if __name__ == "__main__":
    leave(main())
