#!/usr/bin/env python3
"""Nothing above M7 in a GDS, by the layer numbers of the kit's KLayout files."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

NAME = "check_gds_layers"
TOP_LAYER = "M7"


def verdict(passed, message):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


class MapError(Exception):
    pass


def parse_pair(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*(@\d+)?\s*", text)
    if match is None:
        raise MapError(f"cannot read layer {text!r}")
    return int(match.group(1)), int(match.group(2))


# Every layer number that the kit's files give to a layer above M7 is refused,
# in any datatype. A layer that neither file knows cannot be judged, so it
# fails too.
def kit_layers(klayout_folder):
    technology = ElementTree.parse(klayout_folder / "asap7.lyt").getroot()
    properties = ElementTree.parse(klayout_folder / "asap7.lyp").getroot()

    numbers = {}
    known = set()

    def add(name, pair):
        numbers.setdefault(name, set()).add(pair[0])
        known.add(pair)

    # Stack order from the connectivity, M1,V1,M2 and so on
    above_top = []
    links = {}
    for connection in technology.iter("connection"):
        lower, via, upper = [part.strip() for part in connection.text.split(",")]
        links[lower] = (via, upper)
    layer = TOP_LAYER
    if layer not in links and not any(upper == layer for _via, upper in links.values()):
        raise MapError(f"the technology file's connectivity has no {TOP_LAYER}")
    while layer in links:
        via, layer = links[layer]
        above_top += [via, layer]

    for symbol in technology.iter("symbols"):
        name, value = symbol.text.split("=", 1)
        for part in value.strip("'").split("-"):
            add(name.strip(), parse_pair(part))

    for layer_map in technology.iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", layer_map.text or ""):
            name, pair = entry.split(":")
            add(name.strip().split(".")[0], parse_pair(pair))

    for entry in properties.iter("properties"):
        source = entry.findtext("source")
        if source is None:
            continue
        pair = parse_pair(source)
        known.add(pair)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", entry.findtext("name") or "")
        if label:
            add(label.group(1), pair)

    refused = {number for name in above_top for number in numbers.get(name, ())}
    if not refused:
        raise MapError(f"the kit's files give no layer number above {TOP_LAYER}")
    return refused, known, above_top, numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    try:
        import klayout.db as klayout
    except ImportError:
        return verdict(False, "cannot run: no klayout module in this Python (use $PYTHON_EXE)")

    klayout_folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/KLayout"
    try:
        refused, known, above_top, numbers = kit_layers(klayout_folder)
    except (OSError, ElementTree.ParseError, MapError, ValueError) as error:
        return verdict(False, f"cannot run: kit layer map in {klayout_folder}: {error}")

    if not Path(args.gds).is_file():
        return verdict(False, f"cannot run: no GDS {args.gds}")
    layout = klayout.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return verdict(False, f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        return verdict(False, f"{args.gds} has no top cell")

    # Shapes per layer, counted through the hierarchy
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        if count:
            used[(info.layer, info.datatype)] = used.get((info.layer, info.datatype), 0) + count

    above = {pair: count for pair, count in used.items() if pair[0] in refused}
    unknown = sorted(pair for pair in used if pair not in known and pair[0] not in refused)
    unmapped = [name for name in above_top if name not in numbers]

    refused_text = ", ".join(f"{name} {'/'.join(str(n) for n in sorted(numbers[name]))}"
                             for name in above_top if name in numbers)
    message = (f"{sum(used.values())} shapes on {len(used)} layers of top cell {tops[0].name}; "
               f"refused {refused_text}")
    if unmapped:
        message += f" ({', '.join(unmapped)} {'has' if len(unmapped) == 1 else 'have'} no GDS layer in the kit's map)"
    if above:
        listed = ", ".join(f"{layer}/{datatype} ({count})" for (layer, datatype), count in sorted(above.items()))
        message += f"; shapes above {TOP_LAYER}: {listed}"
    if unknown:
        message += f"; layers the kit does not map: {', '.join(f'{l}/{d}' for l, d in unknown)}"
    return verdict(not above and not unknown, message)


if __name__ == "__main__":
    sys.exit(main())
