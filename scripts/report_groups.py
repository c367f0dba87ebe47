#!/usr/bin/env python3
"""Cell groups, hold buffers and scan-link clock sharing of a routed Alewife-RDC build."""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from database import CheckError, have_odb, leave, read_odb, rerun_under_openroad  # noqa: E402

NAME = "report_groups"
# The repair after the tree was stage 4_2 until the chains were stitched again
# after the tree (4_2_scan_order), and is 4_3 since.
STAGES = ["4_1_cts", "4_3_cts_repair", "5_1_global_route", "6_final"]
OLD_REPAIR = "4_2_cts_repair"
CLOCK_PORTS = ["clk", "hclk"]

GROUPS = ["clock network", "registers", "combinational", "hold buffers", "repair buffers", "macros", "fill and tap"]
CLOCK_PREFIXES = ["clkbuf", "clkload", "delaybuf", "clock_delay", "clock_leaf", "clock_root", "macro_clock_buffer", "macro_clock_delay"]
REPAIR_PREFIXES = ["place", "rebuffer", "clone", "wire", "load_slew", "input", "output"]

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB\d)")
# A hold buffer in front of logic is followed through at most this many cells
CONE_LIMIT = 2000
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "CORE_ENDCAP"}


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(nets) > 1:
        raise CheckError(f"{inst.getName()} drives {len(nets)} nets")
    return nets[0] if nets else None


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) > 1:
        raise CheckError(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0] if drivers else None


def input_iterm(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise CheckError(f"{inst.getName()}/{pin} is not connected")
    return iterm


class ClockTree:
    """Every cell between the clock ports and the register and macro clock pins."""

    def __init__(self, block):
        self.parent = {}
        self.cells = {}
        self.root = {}
        for port in CLOCK_PORTS:
            bterm = block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                raise CheckError(f"no net on clock port {port}")
            start = bterm.getNet()
            self.parent[start.getName()] = None
            self.root[start.getName()] = port
            pending = [start]
            while pending:
                net = pending.pop()
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster()
                    pin = iterm.getMTerm().getName()
                    if master.getType() == "BLOCK" or (REGISTER.match(master.getName()) and pin == "CLK"):
                        continue
                    if CLOCK_GATE.match(master.getName()) and pin == "CLK" or PASS_THROUGH.match(master.getName()):
                        self.cells[inst.getName()] = inst
                        out = output_net(inst)
                        if out is None:
                            continue
                        self.parent[out.getName()] = net.getName()
                        self.root[out.getName()] = port
                        pending.append(out)
                        continue
                    raise CheckError(f"clock {port} reaches {inst.getName()}/{pin} ({master.getName()})")
        self.gated = {output_net(inst).getName() for inst in self.cells.values()
                      if CLOCK_GATE.match(inst.getMaster().getName())}

    def path(self, leaf):
        """Nets from a leaf up to the port."""
        if leaf not in self.parent:
            raise CheckError(f"net {leaf} is not on a clock tree")
        nets = []
        while leaf is not None:
            nets.append(leaf)
            leaf = self.parent[leaf]
        return nets


def instance_area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def plain(name):
    return name.replace("\\", "")


def group_of(inst, clock):
    master = inst.getMaster()
    name = inst.getName()
    if master.getType() == "BLOCK":
        return "macros", ""
    if master.getType() in PHYSICAL_TYPES:
        return "fill and tap", master.getType()
    if name in clock.cells:
        if CLOCK_GATE.match(master.getName()):
            return "clock network", "ICG"
        for prefix in CLOCK_PREFIXES:
            if name.startswith(prefix):
                return "clock network", prefix
        raise CheckError(f"clock cell {name} has a name that no stage gives")
    if REGISTER.match(master.getName()):
        return "registers", ""
    if name.startswith("hold"):
        return "hold buffers", ""
    for prefix in REPAIR_PREFIXES:
        if name.startswith(prefix) and re.match(r"\d", name[len(prefix):]):
            return "repair buffers", prefix
    return "combinational", ""


def trace_back(net):
    """Launch of a chain link and the buffers in front of SI, nearest first."""
    buffers = []
    while True:
        if net.getBTerms():
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if len(ports) != 1:
                raise CheckError(f"net {net.getName()} has no single input port")
            return ports[0], buffers
        source = driver(net)
        if source is None:
            raise CheckError(f"net {net.getName()} has no driver")
        inst = source.getInst()
        master = inst.getMaster().getName()
        if REGISTER.match(master) and source.getMTerm().getName() == "QN":
            return inst.getName(), buffers
        if not BUFFER.match(master):
            raise CheckError(f"scan link passes {inst.getName()} ({master})")
        buffers.append(inst.getName())
        net = input_iterm(inst, "A").getNet()


def endpoints(inst):
    """Pins that a buffer reaches through further buffers, and through logic past them."""
    found = set()
    pending = [(inst, False)]
    seen = set()
    while pending:
        current, through_logic = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if len(seen) > CONE_LIMIT:
            found.add("logic cone over the limit")
            break
        net = output_net(current)
        if net is None:
            if through_logic:
                continue
            raise CheckError(f"{current.getName()} drives nothing")
        prefix = "logic to " if through_logic else ""
        for bterm in net.getBTerms():
            found.add(prefix + "output port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            sink = iterm.getInst()
            master = sink.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getType() == "BLOCK":
                found.add(prefix + "macro pin")
            elif REGISTER.match(master.getName()):
                found.add(f"{prefix}flop {pin}")
            elif CLOCK_GATE.match(master.getName()):
                found.add(f"{prefix}clock gate {pin}")
            else:
                pending.append((sink, through_logic or not BUFFER.match(master.getName())))
    return found


def link_class(launch, capture, flops, clock):
    if launch not in flops:
        return "from scan_in port", 0
    paths = [clock.path(flops[name]) for name in (launch, capture)]
    shared = len(set(paths[0]) & set(paths[1]))
    if paths[0][0] == paths[1][0]:
        return "same leaf net", shared
    gates = [next((net for net in path if net in clock.gated), None) for path in paths]
    if gates[0] is not None and gates[0] == gates[1]:
        return "same clock gate, other leaf", shared
    if gates[0] is None and gates[1] is None:
        return "both ungated, other leaf", shared
    return "different gates or gated against ungated", shared


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow folder with 4_1_cts.odb to 6_final.odb")
    parser.add_argument("out", help="folder for groups.tsv, links.tsv, hold_buffers.tsv and groups.json")
    args = parser.parse_args()
    if not have_odb():
        return rerun_under_openroad(__file__, sys.argv[1:], NAME)

    flow = Path(args.flow)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = {}
    if not (flow / f"{STAGES[1]}.odb").is_file() and (flow / f"{OLD_REPAIR}.odb").is_file():
        STAGES[1] = OLD_REPAIR

    # Hold buffers by the stage that added them
    hold_names = {}
    for stage in STAGES:
        _db, block = read_odb(flow / f"{stage}.odb")
        hold_names[stage] = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("hold")}
        del block, _db
    # Repair in a later stage can remove a hold buffer again, so removals are counted too
    added = {}
    removed = {}
    for before, after in zip(STAGES, STAGES[1:]):
        removed[after] = hold_names[before] - hold_names[after]
        added[after] = hold_names[after] - hold_names[before]
    if hold_names[STAGES[0]]:
        raise CheckError(f"{STAGES[0]} already holds {len(hold_names[STAGES[0]])} hold buffers")
    summary["hold_buffers_added"] = {stage: len(names) for stage, names in added.items()}
    summary["hold_buffers_removed"] = {stage: len(names) for stage, names in removed.items()}
    for stage, names in added.items():
        print(f"hold buffers added in {stage}: {len(names)}, removed: {len(removed[stage])}")
    stage_of = {name: stage for stage, names in added.items() for name in names}

    # Groups of the final database
    _db, block = read_odb(flow / "6_final.odb")
    dbu = block.getDbUnitsPerMicron()
    clock = ClockTree(block)

    cells = Counter()
    area = Counter()
    kinds = defaultdict(Counter)
    flops = {}
    with open(out / "groups.tsv", "w") as table_file:
        table_file.write("instance\tcell\tgroup\tsubgroup\tarea_um2\n")
        for inst in block.getInsts():
            group, subgroup = group_of(inst, clock)
            cell_area = instance_area(inst, dbu)
            cells[group] += 1
            area[group] += cell_area
            kinds[group][subgroup or re.sub(r"x\w*_ASAP7_75t_\w+$", "", inst.getMaster().getName())] += 1
            table_file.write(f"{plain(inst.getName())}\t{inst.getMaster().getName()}\t{group}\t{subgroup}\t{cell_area:.6f}\n")
            if group == "registers":
                flops[inst.getName()] = input_iterm(inst, "CLK").getNet().getName()
    summary["cells"] = dict(cells)
    summary["area_um2"] = dict(area)
    summary["kinds"] = {group: dict(counter) for group, counter in kinds.items()}
    table("Cells and area by group (6_final.odb)", ["group", "cells", "area um2", "kinds"],
          [[group, cells[group], f"{area[group]:.1f}", ", ".join(f"{kind} {count}" for kind, count in kinds[group].most_common(8))]
           for group in GROUPS] + [["all", sum(cells.values()), f"{sum(area.values()):.1f}", ""]])

    # Wire length of the routed nets
    wire = sum(net.getWire().getLength() for net in block.getNets() if net.getWire() is not None) / dbu
    summary["wire_length_um"] = wire
    print(f"\nrouted wire length {wire:.1f} um")

    # Hold buffers by endpoint
    hold_kind = {}
    with open(out / "hold_buffers.tsv", "w") as hold_file:
        hold_file.write("instance\tcell\tstage\tendpoints\n")
        for name in sorted(hold_names["6_final"]):
            inst = block.findInst(name)
            found = endpoints(inst)
            kind = " + ".join(sorted(found))
            hold_kind[name] = kind
            hold_file.write(f"{plain(name)}\t{inst.getMaster().getName()}\t{stage_of[name]}\t{kind}\n")
    by_kind = Counter((stage_of[name], kind) for name, kind in hold_kind.items())
    kind_names = sorted({kind for _stage, kind in by_kind})
    summary["hold_buffers_by_endpoint"] = {f"{stage} {kind}": count for (stage, kind), count in by_kind.items()}
    table("Hold buffers by stage and endpoint", ["endpoint"] + STAGES[1:3] + ["all"],
          [[kind] + [by_kind[(stage, kind)] for stage in STAGES[1:3]] + [sum(by_kind[(stage, kind)] for stage in STAGES[1:3])]
           for kind in kind_names] +
          [["all"] + [len(added[stage]) for stage in STAGES[1:3]] + [len(hold_names["6_final"])]])

    # Scan links, traced back from every SI pin
    links = []
    for capture in sorted(flops):
        si = input_iterm(block.findInst(capture), "SI")
        launch, buffers = trace_back(si.getNet())
        held = [name for name in buffers if name.startswith("hold")]
        kind, shared = link_class(launch, capture, flops, clock)
        links.append({"capture": capture, "launch": launch, "hold": held, "other": len(buffers) - len(held),
                      "class": kind, "shared": shared,
                      "clock": clock.root[flops[capture]]})
    launches = Counter(link["launch"] for link in links)
    if any(count > 1 for count in launches.values()):
        raise CheckError("a flop or port launches more than one scan link")

    # Chain index from the scan_in port at the head of each chain
    following = {link["launch"]: link for link in links}
    chain_of = {}
    for launch in following:
        match = re.match(r"^scan_in\[(\d+)\]$", launch)
        if match is None:
            continue
        link = following[launch]
        while link is not None:
            chain_of[link["capture"]] = int(match.group(1))
            link = following.get(link["capture"])
    if len(chain_of) != len(links):
        raise CheckError(f"{len(links) - len(chain_of)} links are not reached from a scan_in port")

    with open(out / "links.tsv", "w") as link_file:
        link_file.write("chain\tlaunch\tcapture\tclock\thold_buffers\tother_buffers\tclass\tshared_clock_nets\n")
        for link in sorted(links, key=lambda item: (chain_of[item["capture"]], item["capture"])):
            link_file.write(f"{chain_of[link['capture']]}\t{plain(link['launch'])}\t{plain(link['capture'])}\t{link['clock']}\t"
                            f"{len(link['hold'])}\t{link['other']}\t{link['class']}\t{link['shared']}\n")

    classes = ["same leaf net", "same clock gate, other leaf", "both ungated, other leaf",
               "different gates or gated against ungated", "from scan_in port"]
    rows = []
    summary["links"] = {}
    for kind in classes:
        members = [link for link in links if link["class"] == kind]
        held = [link for link in members if link["hold"]]
        shared = f"{statistics.median([link['shared'] for link in members]):g}" if members else "-"
        rows.append([kind, len(members), len(held), sum(len(link["hold"]) for link in members), shared])
        summary["links"][kind] = {"links": len(members), "with_hold": len(held),
                                  "hold_buffers": sum(len(link["hold"]) for link in members)}
    rows.append(["all", len(links), sum(1 for link in links if link["hold"]), sum(len(link["hold"]) for link in links), ""])
    table("Scan links by shared clock path", ["class", "links", "with hold buffers", "hold buffers", "median shared clock nets"], rows)

    per_clock = Counter((link["clock"], link["class"]) for link in links)
    table("Scan links by clock", ["class"] + CLOCK_PORTS,
          [[kind] + [per_clock[(port, kind)] for port in CLOCK_PORTS] for kind in classes])

    depth = Counter(len(link["hold"]) for link in links)
    summary["links_by_hold_count"] = {str(count): depth[count] for count in sorted(depth)}
    table("Scan links by hold buffers in the link", ["hold buffers", "links", "buffers"],
          [[count, depth[count], count * depth[count]] for count in sorted(depth)])
    other = sum(link["other"] for link in links)
    print(f"\nother buffers on scan links: {other}")
    summary["other_buffers_on_links"] = other

    on_links = sum(len(link["hold"]) for link in links)
    si_buffers = sum(1 for kind in hold_kind.values() if kind == "flop SI")
    if on_links != si_buffers:
        print(f"note: {on_links} hold buffers on traced links, {si_buffers} ending on SI alone")
    summary["hold_buffers_on_links"] = on_links

    (out / "groups.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    print(f"\n{NAME}: PASS {len(links)} links, {len(hold_names['6_final'])} hold buffers, written to {out}")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"{NAME}: FAIL cannot run: {error}")
        code = 1
    leave(code)
