#!/usr/bin/env python3
"""Unit of every standard cell of a flat netlist or database, by connectivity.

Runs under openroad -python, for example
    openroad -python -exit scripts/unit_cells.py --odb build/flow/6_final.odb --cells build/units/cells.tsv
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_breakdown import PLATFORM, UNITS, unit_of  # noqa: E402

# Picture groups, in highlight group order
GROUPS = [
    ("AFE registers, interpolators", ["AFE registers", "interpolators"]),
    ("FIR", ["FIR"]),
    ("FIR LMS", ["FIR LMS"]),
    ("slicer", ["slicer"]),
    ("table engines", ["table engines"]),
    ("output adders", ["output adders"]),
    ("timing and gain loops", ["timing loop", "gain loop"]),
    ("AHB slave, registers", ["AHB slave", "registers", "synchronizers",
                                             "top-level glue"]),
]

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_delay|delaybuf_|macro_clock_)")
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
ROUNDS = 400


# The caller keeps the database objects, because the block dies with them.
def open_block(args):
    if args.odb:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        return db, db.getChip().getBlock()
    tech = Tech()
    tech.readLef(str(PLATFORM / "lef/asap7_tech_1x_201209.lef"))
    for flavour in ["L", "R", "SL"]:
        tech.readLef(str(PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    tech.readLef(str(PLATFORM / "lef/fakeregfile_64x64.lef"))
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link("alewife_rdc")
    return (tech, design), design.getBlock()


def majority(votes):
    if not votes:
        return None
    counts = Counter(votes)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def spread(cells, neighbours, label):
    # Each round gives an open cell the most common unit of its labelled
    # neighbours, so a cell joins the nearest unit along the graph.
    for _ in range(ROUNDS):
        changes = {}
        for cell in cells:
            if cell in label:
                continue
            unit = majority([label[other] for other in neighbours[cell] if other in label])
            if unit is not None:
                changes[cell] = unit
        if not changes:
            return
        label.update(changes)
    sys.exit("unit_cells: labels still spreading after the last round")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--cells", help="cell list for flow/unit_picture.tcl")
    parser.add_argument("--summary", help="cells, area and flops by unit")
    args = parser.parse_args()

    database, block = open_block(args)
    dbu = block.getDbUnitsPerMicron()

    # Named cells, by database id since odb hands out a new wrapper on every call
    units = [unit for unit, _ in UNITS] + ["synchronizers", "top-level glue"]
    cells = []
    names = {}
    area = {}
    flops = set()
    label = {}
    clock_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in LOGIC_TYPES:
            continue
        name = inst.getName().replace("\\", "")
        if CLOCK_TREE.match(name):
            clock_cells += 1
            continue
        cell = inst.getId()
        cells.append(cell)
        names[cell] = inst.getName()
        area[cell] = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName().startswith("DFF"):
            flops.add(cell)
        if "." in name:
            label[cell] = units.index(unit_of(name.rsplit(".", 1)[0]))
    named = len(label)

    # Fan-out and fan-in along signal nets
    kept = set(cells)
    sinks = {cell: [] for cell in cells}
    drivers = {cell: [] for cell in cells}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        terms = net.getITerms()
        outputs = [term.getInst().getId() for term in terms if term.isOutputSignal()]
        inputs = [term.getInst().getId() for term in terms if term.isInputSignal()]
        outputs = [cell for cell in outputs if cell in kept]
        inputs = [cell for cell in inputs if cell in kept]
        for driver in outputs:
            sinks[driver].extend(inputs)
        for sink in inputs:
            drivers[sink].extend(outputs)

    spread(cells, sinks, label)
    by_fanout = len(label) - named
    spread(cells, drivers, label)
    by_fanin = len(label) - named - by_fanout
    unlabelled = len(cells) - len(label)
    print(f"unit_cells: {len(cells)} logic cells, {named} named, {by_fanout} by fan-out, "
          f"{by_fanin} by fan-in, {unlabelled} without a unit, {clock_cells} clock tree cells")

    if args.summary:
        with open(args.summary, "w") as out:
            out.write(f"unlabelled\t{unlabelled}\n")
            out.write(f"clock tree\t{clock_cells}\n")
            for index, unit in enumerate(units):
                members = [cell for cell in cells if label.get(cell) == index]
                out.write(f"unit\t{unit}\t{len(members)}\t{sum(area[cell] for cell in members):.3f}"
                          f"\t{sum(1 for cell in members if cell in flops)}\n")

    if args.cells:
        group_of = {}
        for index, (group, members) in enumerate(GROUPS):
            for unit in members:
                group_of[units.index(unit)] = index
        counts = Counter()
        with open(args.cells, "w") as out:
            for index, (group, _) in enumerate(GROUPS):
                out.write(f"group\t{index}\t{group}\n")
            for cell in cells:
                if cell in label:
                    out.write(f"cell\t{names[cell]}\t{group_of[label[cell]]}\n")
                    counts[group_of[label[cell]]] += 1
        for index, (group, _) in enumerate(GROUPS):
            print(f"unit_cells: group {index} {group}: {counts[index]}")


if __name__ == "__main__":
    main()
