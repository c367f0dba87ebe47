#!/usr/bin/env python3
"""Alewife-RDC GDS read back in KLayout against the abstract."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as klayout

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_gds_layers import kit_layers  # noqa: E402

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_abstract(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    if size is None:
        raise SystemExit(f"read_back_gds: FAIL {path} has no SIZE")
    pins = {}
    blockages = {}
    section = None
    layer = None
    for line in text.splitlines():
        if match := re.match(r"  PIN (\S+)", line):
            section = match.group(1)
        elif re.match(r"  OBS", line):
            section = None
        elif match := re.search(r"LAYER (\S+) ;", line):
            layer = match.group(1)
        elif match := re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            box = klayout.DBox(*map(float, match.groups()))
            if section is None:
                blockages.setdefault(layer, []).append(box)
            else:
                pins.setdefault(layer, []).append((section, box))
    return float(size.group(1)), float(size.group(2)), pins, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    args = parser.parse_args()

    width, height, pins, blockages = read_abstract(args.lef)
    _refused, _known, _above, numbers = kit_layers(Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout")
    names = {number: name for name, found in numbers.items() for number in found}

    layout = klayout.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    failures = []
    if [top.name for top in tops] != ["alewife_rdc"]:
        failures.append(f"top cells {[top.name for top in tops]}")
    top = tops[0]
    unit = layout.dbu

    # Layers and extent
    present = sorted({layout.get_info(index).layer for index in layout.layer_indexes()
                      if not top.begin_shapes_rec(index).at_end()})
    print("read_back_gds: top cell", top.name, "layers", " ".join(f"{names.get(n, '?')}({n})" for n in present))
    box = top.dbbox()
    print(f"read_back_gds: GDS extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, "
          f"LEF SIZE {width:.3f} x {height:.3f}")
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
        failures.append("GDS extent differs from the LEF outline")

    # Pins and the free area of the abstract
    # Metal of the GDS in what the abstract leaves free must belong to a pin:
    # each piece of it must touch a pin shape of the LEF.
    outline = klayout.Region(klayout.Box(0, 0, round(width / unit), round(height / unit)))
    for metal in METALS:
        numbers_of_metal = numbers.get(metal, set())
        if len(numbers_of_metal) != 1:
            failures.append(f"no single GDS layer for {metal}")
            continue
        number = next(iter(numbers_of_metal))
        blocked = klayout.Region()
        for blockage in blockages.get(metal, []):
            blocked += klayout.Region(blockage.to_itype(unit))
        free = (outline - blocked).merged()
        pin_shapes = klayout.Region()
        for _name, pin_box in pins.get(metal, []):
            pin_shapes += klayout.Region(pin_box.to_itype(unit))

        # Drawing and pin datatypes, near the free area only
        drawn = klayout.Region()
        for datatype in (0, 251):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for area in list(free.each()) + list(pin_shapes.each()):
                drawn.insert(top.begin_shapes_rec_overlapping(index, area.bbox()))
        drawn.merge()

        uncovered = [name for name, pin_box in pins.get(metal, [])
                     if not (klayout.Region(pin_box.to_itype(unit)) - drawn).is_empty()]
        labels = set()
        index = layout.find_layer(number, 2)
        if index is not None:
            texts = top.begin_shapes_rec(index)
            while not texts.at_end():
                if texts.shape().is_text():
                    labels.add(texts.shape().text_string)
                texts.next()
        unlabelled = sorted({name for name, _box in pins.get(metal, [])} - labels)
        inside = (drawn & free).merged()
        foreign = inside.not_interacting(pin_shapes)
        print(f"read_back_gds: {metal} pin shapes {len(pins.get(metal, []))}, not drawn {len(uncovered)}, "
              f"pins without a label {len(unlabelled)}, "
              f"free area {free.area() * unit * unit:.3f} um2, pieces in it {inside.count()}, not of a pin {foreign.count()}")
        if uncovered:
            failures.append(f"{metal} pins not drawn: {' '.join(uncovered[:5])}")
        if unlabelled:
            failures.append(f"{metal} pins without a label: {' '.join(unlabelled[:5])}")
        if not foreign.is_empty():
            first = foreign[0].bbox()
            nets = set()
            for datatype in (0, 251):
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                shapes = top.begin_shapes_rec_overlapping(index, first)
                while not shapes.at_end():
                    nets.add(str(shapes.shape().property(1)))
                    shapes.next()
            failures.append(f"{metal} has {foreign.count()} shapes in the free area of the abstract, "
                            f"first at {first.to_dtype(unit)} (nets {' '.join(sorted(nets))})")

    if failures:
        print("read_back_gds: FAIL " + "; ".join(failures))
        return 1
    print("read_back_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
