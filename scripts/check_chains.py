#!/usr/bin/env python3
"""Scan chains of a stitched netlist or database, traced from scan_in[i] to scan_out[i]."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from database import (PROJECT, CheckError, Netlist, bit_name, have_odb, is_constant, kit_cells,  # noqa: E402
                      leave, read_odb, rerun_under_openroad)

NAME = "check_chains"
MAX_FLOPS = 600
PRINT_LIMIT = 20

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")

# The first register of rdc_sync and rdc_reset_sync
SYNCHRONIZER_FIRST = "sync_first"


def verdict(passed, message):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


class Graph:
    def __init__(self):
        self.masters = {}
        self.pin_net = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.input_port_net = {}
        self.output_ports = defaultdict(list)

    def connect(self, inst, pin, net, direction):
        self.pin_net[(inst, pin)] = net
        if direction == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.sinks[net].append((inst, pin))


def graph_from_verilog(path):
    netlist = Netlist(path)
    cells = kit_cells()
    graph = Graph()

    # assign a = b joins two names into one net
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in netlist.assigns:
        if not is_constant(right):
            parent[root(left)] = root(right)

    for inst, (master, pins) in netlist.instances.items():
        if master not in cells:
            raise CheckError(f"{master} of {inst} is neither a kit cell nor a macro of design.json")
        graph.masters[inst] = master
        directions = cells[master]["pins"]
        for pin, tokens in pins.items():
            net = bit_name(tokens)
            if net is None or is_constant(net):
                continue
            graph.connect(inst, pin, root(net), directions.get(pin))

    for bit, direction in netlist.port_bits.items():
        if direction == "input":
            graph.input_port_net[bit] = root(bit)
            graph.driver[root(bit)] = ("port", bit)
        elif direction == "output":
            graph.output_ports[root(bit)].append(bit)
    return graph


def graph_from_odb(path):
    _db, block = read_odb(path)
    graph = Graph()
    for inst in block.getInsts():
        name = inst.getName()
        graph.masters[name] = inst.getMaster().getName()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            graph.connect(name, iterm.getMTerm().getName(), net.getName(), iterm.getIoType())
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            graph.input_port_net[bterm.getName()] = net.getName()
            graph.driver[net.getName()] = ("port", bterm.getName())
        elif bterm.getIoType() == "OUTPUT":
            graph.output_ports[net.getName()].append(bterm.getName())
    return graph


# A chain runs from each flop's QN to the next SI, through buffers and
# inverters. SDFH has only QN, so the data inverts along a chain, which does
# not matter here.
def scan_targets(graph, net):
    """SI pins and scan_out ports that a net reaches through buffers and inverters."""
    targets = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in graph.output_ports.get(current, []):
            if port.startswith("scan_out["):
                targets.append(("port", port))
        for inst, pin in graph.sinks.get(current, []):
            master = graph.masters[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                targets.append(("flop", inst))
            elif PASS_THROUGH.match(master) and (inst, "Y") in graph.pin_net:
                pending.append(graph.pin_net[(inst, "Y")])
    return targets


def clock_root(graph, inst, cache):
    """The clock port that reaches a flop's CLK through buffers, inverters and clock gates."""
    net = graph.pin_net.get((inst, "CLK"))
    path = []
    while net is not None:
        if net in cache:
            break
        path.append(net)
        owner, pin = graph.driver.get(net, (None, None))
        if owner == "port":
            cache[net] = pin
            break
        if owner is None:
            cache[net] = "undriven"
            break
        master = graph.masters[owner]
        if PASS_THROUGH.match(master):
            net = graph.pin_net.get((owner, "A"))
        elif CLOCK_GATE.match(master):
            net = graph.pin_net.get((owner, "CLK"))
        else:
            cache[net] = f"{master} {owner}"
            break
        if len(path) > 1000:
            raise CheckError(f"clock of {inst} runs in a loop")
    result = cache.get(net, "unconnected") if net is not None else "unconnected"
    for visited in path:
        cache[visited] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="stitched netlist (.v) or OpenROAD database (.odb)")
    args = parser.parse_args()

    reading_odb = args.design.endswith(".odb")
    if reading_odb and not have_odb():
        return rerun_under_openroad(__file__, sys.argv[1:], NAME)

    try:
        clocks = [clock["port"] for clock in json.loads((PROJECT / "design.json").read_text())["clocks"]]
        graph = graph_from_odb(args.design) if reading_odb else graph_from_verilog(args.design)
    except (CheckError, OSError, KeyError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")

    chain_count = len([port for port in graph.input_port_net if port.startswith("scan_in[")])
    if chain_count == 0:
        return verdict(False, "the design has no scan_in port")

    problems = []
    chain_of = {}
    lengths = []
    domains = Counter()
    clock_cache = {}

    for index in range(chain_count):
        chain = f"chain {index}"
        net = graph.input_port_net.get(f"scan_in[{index}]")
        flops = []
        while True:
            targets = scan_targets(graph, net) if net is not None else []
            if len(targets) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                found = ", ".join(name for _kind, name in targets[:3]) or "nothing"
                problems.append(f"{chain} broken after {where}: reaches {found}")
                break
            kind, name = targets[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"{chain} ends at {name}")
                break
            if name in chain_of:
                problems.append(f"{chain} meets {name} again, which is on {chain_of[name]}")
                break
            chain_of[name] = chain
            flops.append(name)
            net = graph.pin_net.get((name, "QN"))

        lengths.append(len(flops))
        if len(flops) > MAX_FLOPS:
            problems.append(f"{chain} has {len(flops)} flops")
        if flops and SYNCHRONIZER_FIRST in flops[-1]:
            problems.append(f"{chain} ends on the synchronizer's first stage {flops[-1]}")

        chain_domains = Counter(clock_root(graph, flop, clock_cache) for flop in flops)
        foreign = [domain for domain in chain_domains if domain not in clocks]
        if len(chain_domains) > 1 or foreign:
            listed = ", ".join(f"{domain} {count}" for domain, count in chain_domains.items())
            problems.append(f"{chain} mixes clocks or has a clock from no clock port: {listed}")
        elif chain_domains:
            domains[next(iter(chain_domains))] += 1

    flops = [inst for inst, master in graph.masters.items() if FLOP.match(master)]
    unchained = [inst for inst in flops if inst not in chain_of]
    if unchained:
        problems.append(f"{len(unchained)} flops on no chain, such as {', '.join(unchained[:3])}")

    for problem in problems[:PRINT_LIMIT]:
        print(problem)
    if len(problems) > PRINT_LIMIT:
        print(f"and {len(problems) - PRINT_LIMIT} more problems")

    by_clock = ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items()))
    message = (f"{chain_count} chains ({by_clock or 'none whole'}), {len(chain_of)} of {len(flops)} flops chained, "
               f"longest {max(lengths)} (limit {MAX_FLOPS}), {len(problems)} problem{'' if len(problems) == 1 else 's'}")
    return verdict(not problems, message)


if __name__ == "__main__":
    code = main()
    if have_odb():
        leave(code)
    sys.exit(code)
