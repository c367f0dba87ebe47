#!/usr/bin/env python3
"""Flush a random pattern through every scan chain of a netlist or database and compare what comes out."""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_chains import CLOCK_GATE, PASS_THROUGH, SCAN_FLOP, clock_root, graph_from_verilog  # noqa: E402
from database import PROJECT, CheckError  # noqa: E402

NAME = "check_scan_shift"
TOP = "scan_shift_tb"
BENCH = PROJECT / "tb/scan_shift_tb.sv"
MACRO_MODEL = PROJECT / "tb/models/fakeregfile_64x64.sv"
CLOCK_GATE_MODEL = PROJECT / "tb/models/ICGx2_ASAP7_75t_L.sv"
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# A cell's function is the same at every corner, so the typical files serve.
LIBERTY_FOLDER = PROJECT / "build/platform/asap7_7m/lib/NLDM"
LIBERTY_FILES = [
    f"asap7sc7p5t_{group}_{vt}_TT_nldm_{version}"
    for vt in ("LVT", "RVT", "SLVT")
    for group, version in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                           ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
]

MARGIN = 32
MAX_CYCLES = 8192
STEP_SECONDS = 300
PRINT_LIMIT = 5

OUTPUT_LINE = re.compile(r"^OUT (\d+) ([01xzXZ]+)$")
DONE_LINE = re.compile(r"^DONE (\d+)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")


def verdict(passed, message):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


def shown(path):
    return path.relative_to(PROJECT) if path.is_relative_to(PROJECT) else path


def run(command, log, what):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not on PATH")
    try:
        result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, timeout=STEP_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {STEP_SECONDS} s")
    lines = (result.stdout + result.stderr).splitlines()
    log.write_text("\n".join(lines) + "\n")
    if result.returncode != 0:
        for line in lines[-PRINT_LIMIT:]:
            print(line)
        raise CheckError(f"{what} exited with {result.returncode} (see {shown(log)})")
    return lines


# Simulation models

def write_netlist(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER*}} {netlist}\n")
    netlist.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
        work / "write_netlist.log", "openroad write_verilog")
    if not netlist.is_file():
        raise CheckError(f"openroad wrote no {netlist}")


def write_cell_models(models, work):
    missing = [name for name in LIBERTY_FILES if not (LIBERTY_FOLDER / name).is_file()]
    if missing:
        raise CheckError(f"no Liberty {LIBERTY_FOLDER / missing[0]} (run python3 flow/stages.py platform)")
    # read_liberty skips the clock gates, whose statetable it cannot turn into
    # logic. Every other cell gets a model from its function.
    reads = " ".join(f"read_liberty -ignore_miss_func {LIBERTY_FOLDER / name};" for name in LIBERTY_FILES)
    models.unlink(missing_ok=True)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}"], work / "cell_models.log",
        "yosys read_liberty")
    if not models.is_file():
        raise CheckError(f"yosys wrote no {models}")


# The project's clock gate model is copied under the name of every clock
# gate master in the netlist, since the resizer may pick other drives.
def write_clock_gate_models(graph, models):
    template = CLOCK_GATE_MODEL.read_text()
    name = CLOCK_GATE_MODEL.stem
    if f"module {name} " not in template:
        raise CheckError(f"{shown(CLOCK_GATE_MODEL)} does not define {name}")
    masters = sorted({master for master in graph.masters.values() if CLOCK_GATE.match(master)})
    models.write_text("".join(template.replace(name, master) for master in masters))


# Chain trace

def hop(graph, net):
    """SI pins and scan_out ports that a net reaches through buffers and inverters, with the inversions on the way."""
    targets = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in graph.output_ports.get(current, []):
            if port.startswith("scan_out["):
                targets.append(("port", port, inversions))
        for inst, pin in graph.sinks.get(current, []):
            master = graph.masters[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                targets.append(("flop", inst, inversions))
            elif PASS_THROUGH.match(master) and (inst, "Y") in graph.pin_net:
                pending.append((graph.pin_net[(inst, "Y")], inversions + bool(INVERTER.match(master))))
    return targets


def trace(graph, index):
    """Flops of chain index in shift order, and the number of inversions from scan_in to scan_out."""
    net = graph.input_port_net.get(f"scan_in[{index}]")
    flops = []
    seen = set()
    inversions = 0
    while True:
        targets = hop(graph, net) if net is not None else []
        if len(targets) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(name for _kind, name, _count in targets[:3]) or "nothing"
            raise CheckError(f"broken after {where}, which reaches {found}")
        kind, name, count = targets[0]
        inversions += count
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckError(f"ends at {name}")
            if not flops:
                raise CheckError("holds no flop")
            return flops, inversions
        if name in seen:
            raise CheckError(f"runs in a loop at {name}")
        seen.add(name)
        flops.append(name)
        if (name, "QN") in graph.pin_net:
            inversions += 1
            net = graph.pin_net[(name, "QN")]
        else:
            net = graph.pin_net.get((name, "Q"))


# Netlist edits

def edit_instances(netlist, edit, copy):
    """Copy of a netlist with each instance statement passed through edit(name, master, statement), None dropping it."""
    pieces = netlist.read_text().split(";")
    for position, piece in enumerate(pieces):
        instance = INSTANCE.match(piece)
        if instance:
            pieces[position] = edit(instance.group(2).lstrip("\\"), instance.group(1), piece)
    copy.write_text(";".join(piece for piece in pieces if piece is not None))


def connect_pin(statement, pin, net, required=True):
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({net})", statement)
    if count > 1 or (required and count == 0):
        raise CheckError(f"{count} connections of pin {pin} in {statement.split()[1]}")
    return statement


def shift_cone(graph):
    """Cells in the fan-in of the scan outputs, leaving out the D pins of scan flops and the enables of clock gates."""
    inputs = defaultdict(list)
    for (inst, pin), net in graph.pin_net.items():
        if graph.driver.get(net) != (inst, pin):
            inputs[inst].append((pin, net))
    cone = set()
    pending = [net for net, ports in graph.output_ports.items() if any(port.startswith("scan_out[") for port in ports)]
    while pending:
        owner, _pin = graph.driver.get(pending.pop(), ("port", None))
        if owner == "port" or owner in cone:
            continue
        cone.add(owner)
        master = graph.masters[owner]
        ignored = "D" if SCAN_FLOP.match(master) else "ENA" if CLOCK_GATE.match(master) else None
        pending.extend(net for pin, net in inputs[owner] if pin != ignored)
    return cone


def cut_to_shift_cone(netlist, graph, copy):
    cone = shift_cone(graph)

    # D and ENA are left open, so they read as X. A flop or clock gate that
    # does not see SE high in shift then goes X and fails the compare.
    def edit(name, master, statement):
        if name not in graph.masters:
            return statement
        if name not in cone:
            return None
        if SCAN_FLOP.match(master):
            return connect_pin(statement, "D", "", required=False)
        if CLOCK_GATE.match(master):
            return connect_pin(statement, "ENA", "", required=False)
        return statement

    edit_instances(netlist, edit, copy)
    return len(cone)


def break_scan_enable(netlist, flop, copy):
    found = []

    def edit(name, master, statement):
        if name != flop:
            return statement
        found.append(name)
        return connect_pin(statement, "SE", "1'b0")

    edit_instances(netlist, edit, copy)
    if len(found) != 1:
        raise CheckError(f"{flop} appears {len(found)} times in {shown(netlist)}")


# Stimulus and response

def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    words = [[generator.randrange(2) for _chain in range(chains)] for _cycle in range(cycles)]
    path.write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in words))
    return words


def read_response(lines, chains, cycles):
    response = {}
    done = False
    for line in lines:
        output = OUTPUT_LINE.match(line)
        if output and len(output.group(2)) == chains:
            response[int(output.group(1))] = output.group(2).lower()[::-1]
        elif DONE_LINE.match(line):
            done = int(DONE_LINE.match(line).group(1)) == cycles
        elif not FINISH_LINE.match(line):
            raise CheckError(f"unexpected simulator output: {line}")
    if not done or sorted(response) != list(range(cycles)):
        raise CheckError(f"the simulation printed {len(response)} of {cycles} cycles")
    return response


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or OpenROAD database (.odb) with stitched chains")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for models, logs and the image")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true",
                        help="simulate every cell rather than the fan-in of the scan outputs (slower)")
    parser.add_argument("--self-test", action="store_true",
                        help="tie SE low on the middle flop of chain 0 in a copy and check the copy, which must fail")
    args = parser.parse_args()
    started = time.monotonic()

    work = PROJECT / args.work
    work.mkdir(parents=True, exist_ok=True)
    design = Path(args.design).absolute()

    try:
        if not design.is_file():
            raise CheckError(f"no design {shown(design)}")
        for model in (BENCH, MACRO_MODEL, CLOCK_GATE_MODEL):
            if not model.is_file():
                raise CheckError(f"no model {shown(model)}")

        # Netlist
        netlist = design
        if design.suffix == ".odb":
            netlist = work / f"{design.stem}.v"
            write_netlist(design, netlist, work)
        graph = graph_from_verilog(netlist)

        if args.self_test:
            flops, _inversions = trace(graph, 0)
            victim = flops[len(flops) // 2]
            broken = work / f"{netlist.stem}_broken_se.v"
            break_scan_enable(netlist, victim, broken)
            print(f"self-test: SE of {victim}, flop {len(flops) // 2} of chain 0, tied low in {shown(broken)}")
            netlist = broken
            graph = graph_from_verilog(netlist)

        # Chains
        chains = len([port for port in graph.input_port_net if port.startswith("scan_in[")])
        if chains == 0:
            raise CheckError("the design has no scan_in port")
        traced = {}
        problems = {}
        clock_cache = {}
        for index in range(chains):
            try:
                flops, inversions = trace(graph, index)
            except CheckError as error:
                problems[index] = str(error)
                continue
            clocks = sorted({clock_root(graph, flop, clock_cache) for flop in flops})
            traced[index] = (flops, inversions, "+".join(clocks))
        if not traced:
            for index, problem in problems.items():
                print(f"chain {index:2}  {problem}")
            raise CheckError("no chain could be traced")
        cycles = max(len(flops) for flops, _inversions, _clocks in traced.values()) + MARGIN
        if cycles > MAX_CYCLES:
            raise CheckError(f"{cycles} shift cycles exceed the bench's {MAX_CYCLES}")

        # Shift cone
        simulated = netlist
        cells = len(graph.masters)
        if not args.full:
            simulated = work / f"{netlist.stem}_shift_cone.v"
            cells = cut_to_shift_cone(netlist, graph, simulated)

        # Models
        cell_models = work / "cell_models.v"
        write_cell_models(cell_models, work)
        clock_gate_models = work / "clock_gate_models.v"
        write_clock_gate_models(graph, clock_gate_models)

        # Compile
        image = work / f"{TOP}.vvp"
        image.unlink(missing_ok=True)
        sources = [cell_models, clock_gate_models, MACRO_MODEL, simulated, BENCH]
        compiled = run(["iverilog", "-g2012", "-o", str(image), "-s", TOP] + [str(source) for source in sources],
                       work / "compile.log", "iverilog")
        if compiled or not image.is_file():
            for line in compiled[:PRINT_LIMIT]:
                print(line)
            raise CheckError(f"iverilog did not compile cleanly (see {shown(work / 'compile.log')})")

        # Shift
        pattern = work / "pattern.txt"
        words = write_pattern(pattern, chains, cycles, args.seed)
        lines = run(["vvp", "-n", str(image), f"+pattern={pattern}", f"+cycles={cycles}"],
                    work / "run.log", "vvp")
        response = read_response(lines, chains, cycles)
    except (CheckError, OSError, KeyError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")

    # Compare
    # The bit that enters at cycle c leaves a chain of n flops at cycle c+n-1,
    # inverted once for every QN and inverter on the way.
    failed = 0
    for index in range(chains):
        if index in problems:
            print(f"chain {index:2}  FAIL not traced: {problems[index]}")
            failed += 1
            continue
        flops, inversions, clocks = traced[index]
        length = len(flops)
        wrong = []
        for cycle in range(max(length - 1, 0), cycles):
            expected = str(words[cycle - length + 1][index] ^ (inversions % 2))
            got = response[cycle][index]
            if got != expected:
                wrong.append((cycle, expected, got))
        compared = cycles - max(length - 1, 0)
        parity = "inverting" if inversions % 2 else "non-inverting"
        summary = f"chain {index:2}  {clocks:8} {length:4} flops, {parity:13}"
        if wrong:
            cycle, expected, got = wrong[0]
            print(f"{summary}  FAIL {len(wrong)} of {compared} bits wrong, "
                  f"first at cycle {cycle} (expected {expected}, got {got})")
            failed += 1
        else:
            print(f"{summary}  PASS {compared} bits")

    seconds = time.monotonic() - started
    longest = max(len(flops) for flops, _inversions, _clocks in traced.values())
    return verdict(failed == 0, f"{chains - failed} of {chains} chains deliver the pattern, longest {longest} flops, "
                                f"{cycles} shift cycles, {cells} of {len(graph.masters)} cells simulated, "
                                f"{seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
