#!/usr/bin/env python3
"""Share of the M6 and M7 tracks taken by power straps, and no shape above M7."""

import argparse
import bisect
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from database import CheckError, have_odb, leave, read_odb, rerun_under_openroad  # noqa: E402

NAME = "check_straps"
LIMIT_PERCENT = 20.0
STRAP_LAYERS = ["M6", "M7"]
TOP_LAYER = "M7"


def verdict(passed, message):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


def layers_above(tech, top):
    names = [layer.getName() for layer in tech.getLayers()]
    if top not in names:
        raise CheckError(f"the technology has no {top}")
    return set(names[names.index(top) + 1:])


def via_boxes(sbox):
    """(layer name, xlo, ylo, xhi, yhi) of the layers of a special via."""
    via = sbox.getTechVia() or sbox.getBlockVia()
    x, y = sbox.getViaXY()
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def supply_boxes(block):
    """(layer name, xlo, ylo, xhi, yhi) of every special shape on a supply net."""
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    boxes.extend(via_boxes(sbox))
                else:
                    boxes.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return boxes


def shapes_above(block, above):
    """Names of the nets and pins with a shape on a layer above the top layer."""
    import odb

    found = set()
    if not above:
        return found

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layers = ([box[0] for box in via_boxes(sbox)] if sbox.isVia()
                          else [sbox.getTechLayer().getName()])
                if above & set(layers):
                    found.add(f"special wire of {net.getName()}")

        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif operation == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                layer = decoder.getLayer()
            if layer is not None and layer.getName() in above:
                found.add(f"wire of {net.getName()}")
            operation = decoder.next()

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in above:
                    found.add(f"pin {bterm.getName()}")
    return found


# A strap blocks a track where a minimum-width wire centred on the track would
# come closer to it than the layer's spacing for the strap's width and run
# length. A strap with edges at a and b across the tracks then blocks every
# track strictly between a - s - w/2 and b + s + w/2 (s that spacing, w the
# minimum width), over its length. The share is blocked track length over all
# track length in the core.
def blocked_share(block, layer, boxes):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise CheckError(f"{layer.getName()} has no tracks")
    core = block.getCoreArea()
    horizontal = layer.getDirection() == "HORIZONTAL"
    if horizontal:
        tracks = [y for y in grid.getGridY() if core.yMin() <= y <= core.yMax()]
        along_low, along_high = core.xMin(), core.xMax()
    else:
        tracks = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
        along_low, along_high = core.yMin(), core.yMax()
    tracks.sort()
    if not tracks:
        raise CheckError(f"{layer.getName()} has no tracks in the core")

    blocked = [[] for _ in tracks]
    for xlo, ylo, xhi, yhi in boxes:
        across_low, across_high, start, end = (ylo, yhi, xlo, xhi) if horizontal else (xlo, xhi, ylo, yhi)
        spacing = layer.getSpacing(across_high - across_low, end - start)
        reach = spacing + layer.getWidth() / 2
        first = bisect.bisect_right(tracks, across_low - reach)
        last = bisect.bisect_left(tracks, across_high + reach)
        start = max(start - reach, along_low)
        end = min(end + reach, along_high)
        if end <= start:
            continue
        for index in range(first, last):
            blocked[index].append((start, end))

    blocked_length = 0
    for intervals in blocked:
        covered_to = None
        for start, end in sorted(intervals):
            if covered_to is None or start > covered_to:
                blocked_length += end - start
                covered_to = end
            elif end > covered_to:
                blocked_length += end - covered_to
                covered_to = end

    return 100.0 * blocked_length / (len(tracks) * (along_high - along_low))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="OpenROAD database with the power grid (.odb)")
    args = parser.parse_args()

    if not have_odb():
        return rerun_under_openroad(__file__, sys.argv[1:], NAME)

    try:
        db, block = read_odb(args.database)
        tech = db.getTech()
        above = layers_above(tech, TOP_LAYER)
        boxes = supply_boxes(block)
        shares = {}
        for name in STRAP_LAYERS:
            layer = tech.findLayer(name)
            if layer is None:
                raise CheckError(f"the technology has no {name}")
            on_layer = [box[1:] for box in boxes if box[0] == name]
            if not on_layer:
                raise CheckError(f"no supply shapes on {name}")
            shares[name] = blocked_share(block, layer, on_layer)
        above_found = shapes_above(block, above)
    except CheckError as error:
        return verdict(False, f"cannot run: {error}")

    over = [name for name in STRAP_LAYERS if shares[name] > LIMIT_PERCENT]
    figures = ", ".join(f"{name} {shares[name]:.1f}%" for name in STRAP_LAYERS)
    message = f"strap share of tracks {figures} (limit {LIMIT_PERCENT:.0f}%)"
    if above_found:
        listed = sorted(above_found)
        message += f"; {len(listed)} objects above {TOP_LAYER}: {', '.join(listed[:5])}"
    elif above:
        message += f"; nothing above {TOP_LAYER}"
    else:
        message += f"; the technology ends at {TOP_LAYER}"
    return verdict(not over and not above_found, message)


if __name__ == "__main__":
    code = main()
    if have_odb():
        leave(code)
    sys.exit(code)
