#!/usr/bin/env python3
"""Shift a random pattern through every scan chain in the order of its scan description, and compare what comes out."""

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
from check_chains import CLOCK_GATE, SCAN_FLOP, clock_root, graph_from_verilog  # noqa: E402
from database import PROJECT, CheckError  # noqa: E402

NAME = "check_scan_shift"
TOP = "scan_shift_tb"
BENCH = PROJECT / "tb/scan_shift_tb.sv"
MACRO_MODEL = PROJECT / "tb/models/fakeregfile_64x64.sv"
CLOCK_GATE_MODEL = PROJECT / "tb/models/ICGx2_ASAP7_75t_L.sv"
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
SNAPSHOTS = 16
MAX_CYCLES = 8192
STEP_SECONDS = 300
PRINT_LIMIT = 5

OUTPUT_LINE = re.compile(r"^OUT (\d+) ([01xzXZ]+)$")
CELLS_LINE = re.compile(r"^CELLS (\d+) (\d+) ([01xzXZ]+)$")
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


# Scan description
# The chains are read from the STIL scan structures that make scan-chains
# writes, not traced here, so a netlist stitched in another order than the
# one the tester is given fails the cell compare below.

STIL_TOKEN = re.compile(r'\s+|//[^\n]*|"(?P<string>[^"]*)"|(?P<word>[^\s{};!"]+)|(?P<symbol>[{};!])')


def stil_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = STIL_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"line {line} of the scan description: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup is not None:
            tokens.append(match.group(match.lastgroup))
    return tokens


def skip_block(tokens, position):
    """Position after the block or statement that starts at position."""
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return position
        elif token == ";" and depth == 0:
            return position
    raise CheckError("the scan description ends inside a block")


def read_chain(tokens, position):
    """One ScanChain block: its fields, and its cells with the inversion before each."""
    chain = {"cells": [], "out_inversion": 0}
    if tokens[position] != "{":
        raise CheckError(f"a ScanChain has no body at {tokens[position]}")
    position += 1
    while tokens[position] != "}":
        key = tokens[position]
        if key == "ScanCells":
            position += 1
            inversion = 0
            while tokens[position] != ";":
                if tokens[position] == "!":
                    inversion ^= 1
                else:
                    chain["cells"].append((tokens[position], inversion))
                    inversion = 0
                position += 1
            chain["out_inversion"] = inversion
            position += 1
        elif key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock"):
            if tokens[position + 2] != ";":
                raise CheckError(f"{key} takes one value")
            chain[key] = tokens[position + 1]
            position += 3
        else:
            position = skip_block(tokens, position)
    return chain, position + 1


def read_description(path):
    """Chains of a STIL file by index, each with its cells in shift order."""
    if not path.is_file():
        raise CheckError(f"no scan description {shown(path)} (make scan-chains)")
    try:
        return check_description(path, parse_description(stil_tokens(path.read_text()) + ["}"]))
    except IndexError:
        raise CheckError(f"{shown(path)} ends inside a statement")


def parse_description(tokens):
    position = 0
    chains = {}
    while position < len(tokens) - 1:
        if tokens[position] != "ScanStructures":
            position = skip_block(tokens, position)
            continue
        position += 2
        while tokens[position] != "}":
            if tokens[position] != "ScanChain":
                position = skip_block(tokens, position)
                continue
            chain, position = read_chain(tokens, position + 2)
            scan_in = re.match(r"^scan_in\[(\d+)\]$", chain.get("ScanIn", ""))
            if scan_in is None:
                raise CheckError(f"a chain has ScanIn {chain.get('ScanIn')}")
            index = int(scan_in.group(1))
            if index in chains:
                raise CheckError(f"scan_in[{index}] starts two chains")
            chains[index] = chain
        position += 1
    return chains


def check_description(path, chains):
    if not chains:
        raise CheckError(f"{shown(path)} describes no chain")

    owner = {}
    for index, chain in sorted(chains.items()):
        cells = chain["cells"]
        if chain.get("ScanOut") != f"scan_out[{index}]":
            raise CheckError(f"chain {index} ends at {chain.get('ScanOut')}")
        if not cells or chain.get("ScanLength") != str(len(cells)):
            raise CheckError(f"chain {index} lists {len(cells)} cells against ScanLength {chain.get('ScanLength')}")
        inversions = (sum(inversion for _name, inversion in cells) + chain["out_inversion"]) % 2
        if chain.get("ScanInversion") != str(inversions):
            raise CheckError(f"chain {index} has ScanInversion {chain.get('ScanInversion')} "
                             f"but its cells give {inversions}")
        for name, _inversion in cells:
            if name in owner:
                raise CheckError(f"{name} is on chain {owner[name]} and chain {index}")
            owner[name] = index
    return chains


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


# The cells are read from the QN pins by hierarchical name, in a second top
# module beside the bench, in each of the last SNAPSHOTS cycles.
def write_probe(path, chains):
    lines = ["`timescale 1ns/1ps", "", "module scan_probe;", ""]
    for index, chain in sorted(chains.items()):
        lines.append(f"  logic [{len(chain['cells']) - 1}:0] chain{index};")
        for position, (name, _inversion) in enumerate(chain["cells"]):
            lines.append(f"  assign chain{index}[{position}] = {TOP}.dut.\\{name} .QN;")
        lines.append("")
    lines += ["  int cycles;", "",
              "  initial begin",
              '    if ($value$plusargs("cycles=%d", cycles)) begin',
              f"      #((cycles - {SNAPSHOTS}) * 10.0 + 9.6);",
              f"      for (int cycle = cycles - {SNAPSHOTS}; cycle < cycles; cycle++) begin"]
    lines += [f'        $display("CELLS %0d {index} %b", cycle, chain{index});' for index in sorted(chains)]
    lines += ["        #10.0;", "      end", "    end", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def read_response(lines, chains, cycles):
    response = {}
    cells = {}
    done = False
    for line in lines:
        output = OUTPUT_LINE.match(line)
        snapshot = CELLS_LINE.match(line)
        if output and len(output.group(2)) == len(chains):
            response[int(output.group(1))] = output.group(2).lower()[::-1]
        elif snapshot and int(snapshot.group(2)) in chains:
            cells[(int(snapshot.group(1)), int(snapshot.group(2)))] = snapshot.group(3).lower()[::-1]
        elif DONE_LINE.match(line):
            done = int(DONE_LINE.match(line).group(1)) == cycles
        elif not FINISH_LINE.match(line):
            raise CheckError(f"unexpected simulator output: {line}")
    if not done or sorted(response) != list(range(cycles)):
        raise CheckError(f"the simulation printed {len(response)} of {cycles} cycles")
    if len(cells) != SNAPSHOTS * len(chains):
        raise CheckError(f"the simulation printed {len(cells)} of {SNAPSHOTS * len(chains)} cell snapshots")
    return response, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or OpenROAD database (.odb) with stitched chains")
    parser.add_argument("--chains", default="build/flow/alewife_rdc_scan.stil",
                        help="STIL scan structures of the design (make scan-chains)")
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
        chains = read_description(PROJECT / args.chains)

        # Netlist
        netlist = design
        if design.suffix == ".odb":
            netlist = work / f"{design.stem}.v"
            write_netlist(design, netlist, work)
        graph = graph_from_verilog(netlist)

        if args.self_test:
            cells = chains[min(chains)]["cells"]
            victim = cells[len(cells) // 2][0]
            broken = work / f"{netlist.stem}_broken_se.v"
            break_scan_enable(netlist, victim, broken)
            print(f"self-test: SE of {victim}, flop {len(cells) // 2} of chain {min(chains)}, "
                  f"tied low in {shown(broken)}")
            netlist = broken
            graph = graph_from_verilog(netlist)

        # Chains against the netlist
        ports = sorted(int(port[8:-1]) for port in graph.input_port_net if port.startswith("scan_in["))
        if ports != sorted(chains):
            raise CheckError(f"the netlist has {len(ports)} scan_in ports and the description {len(chains)} chains")
        clock_cache = {}
        for index, chain in sorted(chains.items()):
            for name, _inversion in chain["cells"]:
                if not SCAN_FLOP.match(graph.masters.get(name, "")):
                    raise CheckError(f"chain {index} lists {name}, which is no scan flop of the netlist")
                clock = clock_root(graph, name, clock_cache)
                if clock != chain.get("ScanMasterClock"):
                    raise CheckError(f"{name} of chain {index} is clocked from {clock}, "
                                     f"not {chain.get('ScanMasterClock')}")
        longest = max(len(chain["cells"]) for chain in chains.values())
        cycles = longest + MARGIN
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
        probe = work / "scan_probe.sv"
        write_probe(probe, chains)

        # Compile
        image = work / f"{TOP}.vvp"
        image.unlink(missing_ok=True)
        sources = [cell_models, clock_gate_models, MACRO_MODEL, simulated, BENCH, probe]
        compiled = run(["iverilog", "-g2012", "-o", str(image), "-s", TOP, "-s", "scan_probe"]
                       + [str(source) for source in sources], work / "compile.log", "iverilog")
        if compiled or not image.is_file():
            for line in compiled[:PRINT_LIMIT]:
                print(line)
            raise CheckError(f"iverilog did not compile cleanly (see {shown(work / 'compile.log')})")

        # Shift
        pattern = work / "pattern.txt"
        words = write_pattern(pattern, len(chains), cycles, args.seed)
        lines = run(["vvp", "-n", str(image), f"+pattern={pattern}", f"+cycles={cycles}"],
                    work / "run.log", "vvp")
        response, snapshots = read_response(lines, chains, cycles)
    except (CheckError, OSError, KeyError, ValueError) as error:
        return verdict(False, f"cannot run: {error}")

    # Compare
    # The bit that enters at cycle c sits in cell k at cycle c+k and leaves a
    # chain of n cells at cycle c+n-1, inverted at every '!' on the way. A
    # cell's QN shows its bit inverted once more.
    failed = 0
    for index, chain in sorted(chains.items()):
        cells_of_chain = chain["cells"]
        length = len(cells_of_chain)
        parities = []
        parity = 0
        for _name, inversion in cells_of_chain:
            parity ^= inversion
            parities.append(parity)
        inversions = parity ^ chain["out_inversion"]

        wrong = []
        for cycle in range(length - 1, cycles):
            expected = str(words[cycle - length + 1][index] ^ inversions)
            got = response[cycle][index]
            if got != expected:
                wrong.append((cycle, expected, got))
        compared = cycles - (length - 1)

        misplaced = {}
        for cycle in range(cycles - SNAPSHOTS, cycles):
            seen = snapshots[(cycle, index)]
            for position, (name, _inversion) in enumerate(cells_of_chain):
                expected = str(words[cycle - position][index] ^ parities[position] ^ 1)
                if seen[position] != expected:
                    misplaced.setdefault(position, name)

        kind = "inverting" if inversions else "non-inverting"
        summary = f"chain {index:2}  {chain.get('ScanMasterClock', ''):8} {length:4} flops, {kind:13}"
        if wrong or misplaced:
            problems = []
            if wrong:
                cycle, expected, got = wrong[0]
                problems.append(f"{len(wrong)} of {compared} bits wrong, first at cycle {cycle} "
                                f"(expected {expected}, got {got})")
            if misplaced:
                position = min(misplaced)
                problems.append(f"{len(misplaced)} of {length} cells hold the wrong bit, "
                                f"first {misplaced[position]} at position {position}")
            print(f"{summary}  FAIL {'; '.join(problems)}")
            failed += 1
        else:
            print(f"{summary}  PASS {compared} bits, {length} cells in order")

    seconds = time.monotonic() - started
    return verdict(failed == 0, f"{len(chains) - failed} of {len(chains)} chains deliver the pattern in the "
                                f"described order, longest {longest} flops, {cycles} shift cycles, "
                                f"{cells} of {len(graph.masters)} cells simulated, {seconds:.0f} s")


if __name__ == "__main__":
    sys.exit(main())
