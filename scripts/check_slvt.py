#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or an OpenROAD database."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from database import CheckError, Netlist, have_odb, kit_cells, leave, read_odb, rerun_under_openroad  # noqa: E402

NAME = "check_slvt"
LIMIT_PERCENT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL_CLASSES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "CORE_ENDCAP"}


def verdict(passed, message):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


def masters_from_verilog(path):
    cells = kit_cells()
    counted = []
    for master, _pins in Netlist(path).instances.values():
        if master not in cells:
            raise CheckError(f"{master} is neither a kit standard cell nor a macro of design.json")
        counted.append((master, cells[master]["class"]))
    return counted


def masters_from_odb(path):
    _db, block = read_odb(path)
    return [(inst.getMaster().getName(), inst.getMaster().getType()) for inst in block.getInsts()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="synthesized netlist (.v) or OpenROAD database (.odb)")
    args = parser.parse_args()

    reading_odb = args.design.endswith(".odb")
    if reading_odb and not have_odb():
        return rerun_under_openroad(__file__, sys.argv[1:], NAME)

    try:
        counted = masters_from_odb(args.design) if reading_odb else masters_from_verilog(args.design)
    except (CheckError, OSError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")

    flavours = Counter()
    macros = 0
    physical = 0
    for master, kind in counted:
        if kind == "BLOCK":
            macros += 1
            continue
        if kind in PHYSICAL_CLASSES:
            physical += 1
            continue
        if not kind.startswith("CORE"):
            return verdict(False, f"{master} has class {kind}, which this check does not count")
        match = FLAVOUR.search(master)
        if match is None:
            return verdict(False, f"{master} has no ASAP7 threshold flavour")
        flavours[match.group(1)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        return verdict(False, f"no standard cells in {args.design}")
    share = 100.0 * flavours["SL"] / cells
    message = (f"{flavours['SL']} of {cells} standard cells are SLVT ({share:.1f}%, limit {LIMIT_PERCENT:.0f}%); "
               f"LVT {flavours['L']}, RVT {flavours['R']}; {macros} macros and {physical} fill, decap "
               f"and tap cells not counted")
    return verdict(share <= LIMIT_PERCENT, message)


if __name__ == "__main__":
    code = main()
    if have_odb():
        leave(code)
    sys.exit(code)
