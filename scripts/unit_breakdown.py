#!/usr/bin/env python3
"""Cells and area of each Alewife-RDC unit, from a synthesis that keeps the hierarchy."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "flow"))
import stages  # noqa: E402

PLATFORM = PROJECT / "build/platform/asap7_7m"

# Units by instance path below the top
UNITS = [
    ("interpolators", r"g_lane\[\d\]\.u_interp"),
    ("table engines", r"g_lane\[\d\]\.g_lag\[\d\]\.u_vtable"),
    ("output adders", r"g_lane\[\d\]\.u_out"),
    ("AFE registers", r"u_afe_if"),
    ("FIR", r"u_fir"),
    ("FIR LMS", r"u_fir_lms"),
    ("slicer", r"u_slicer"),
    ("timing loop", r"u_timing_loop"),
    ("gain loop", r"u_gain_loop"),
    ("AHB slave", r"u_ahb_slave"),
    ("registers", r"u_regs"),
]

# Synchronizers get their own row wherever they sit
SYNCHRONIZER = re.compile(r"(^|\.)u_(\w+_sync|reset_core|reset_host)(\.|$)")

LEAF = re.compile(r"_ASAP7_75t_(L|R|SL)$|^fakeregfile")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def synthesize(work, threads, settings):
    work.mkdir(parents=True, exist_ok=True)
    config = work / "config.mk"
    config.write_text(f"include {PROJECT / 'flow/config.mk'}\n" + "".join(f"{line}\n" for line in settings))
    command = ["make", "-f", f"{os.environ['FLOW_HOME']}/Makefile",
               f"DESIGN_CONFIG={config}",
               f"WORK_HOME={work / 'orfs'}",
               f"NUM_CORES={threads}",
               f"DONT_USE_CELLS={stages.DONT_USE}",
               "synth"]
    with open(work / "synth.log", "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=True, cwd=PROJECT)
    return work / "orfs/results/asap7/alewife_rdc/base/1_2_yosys.v"


def trial_sources(work, taps):
    # A copy of the RTL with another tap count, so the checkout stays as it is
    rtl = work / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    files = []
    for name in json.loads((PROJECT / "design.json").read_text())["files"]:
        text = (PROJECT / name).read_text()
        if Path(name).name == "rdc_pkg.sv":
            text, found = re.subn(r"localparam int FIR_TAPS = \d+;",
                                  f"localparam int FIR_TAPS = {taps};", text)
            if found != 1:
                sys.exit("unit_breakdown: no FIR_TAPS in rdc_pkg.sv")
        copy = rtl / Path(name).name
        copy.write_text(text)
        files.append(str(copy))
    return files


def liberty_areas():
    files = sorted((PLATFORM / "lib/NLDM").glob("*_SS_*.lib*"))
    files.append(PLATFORM / "lib/NLDM/fakeregfile_64x64.lib")
    areas = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell:
                    area = float(found.group(1))
                    if cell in areas and abs(areas[cell] - area) > 1e-6:
                        sys.exit(f"unit_breakdown: {cell} has two areas in the Liberty files")
                    areas[cell] = area
                    cell = None
    if not areas:
        sys.exit("unit_breakdown: no cell areas found in the Liberty files")
    return areas


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            if line.strip() == "endmodule":
                current = None
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    if not modules:
        sys.exit(f"unit_breakdown: no module in {path}")
    return modules


def expand(modules, module, path, leaves):
    for cell_type, name in modules[module]:
        if LEAF.search(cell_type):
            leaves.append((path, cell_type))
        elif cell_type in modules:
            expand(modules, cell_type, f"{path}.{name}" if path else name, leaves)
        else:
            sys.exit(f"unit_breakdown: {cell_type} in {module} is neither a cell nor a module")


def unit_of(path):
    if SYNCHRONIZER.search(path):
        return "synchronizers"
    for unit, pattern in UNITS:
        if re.match(pattern + r"(\.|$)", path):
            return unit
    if path == "":
        return "top-level glue"
    sys.exit(f"unit_breakdown: no unit for instance path {path}")


def kind(cell_type):
    if cell_type.startswith("fakeregfile"):
        return "macro"
    if cell_type.startswith(("DFF", "SDF")):
        return "flop"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith(("XOR", "XNOR", "MAJ", "FA", "HA")):
        return "arith"
    return "other"


def stat_total(netlist):
    # Yosys' own count of the whole hierarchy, to check the netlist reading
    report = Path(str(netlist.parent).replace("/results/", "/reports/")) / "synth_stat.txt"
    text = report.read_text()
    if "=== design hierarchy ===" not in text:
        sys.exit(f"unit_breakdown: no design hierarchy in {report}")
    hierarchy = text.split("=== design hierarchy ===")[1]
    found = re.search(r"^\s*(\d+)\s+\S+\s+cells$", hierarchy, re.MULTILINE)
    if not found:
        sys.exit(f"unit_breakdown: no cell total in {report}")
    return int(found.group(1))


def connectivity(source, option, work, label):
    summary = work / f"{label}_units.tsv"
    threads = os.environ.get("NUM_CORES", "2")
    command = ["openroad", "-threads", threads, "-python", "-no_splash", "-exit",
               str(PROJECT / "scripts/unit_cells.py"),
               option, str(source), "--summary", str(summary)]
    with open(work / f"{label}_units.log", "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, check=True)
    units = {}
    extra = {}
    for line in summary.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "unit":
            units[fields[1]] = (int(fields[2]), float(fields[3]), int(fields[4]))
        else:
            extra[fields[0]] = int(fields[1])
    return units, extra


def trial(args, work, threads):
    files = trial_sources(work, args.taps)
    netlist = synthesize(work, threads, [f"export VERILOG_FILES = {' '.join(files)}"])
    reference, _ = connectivity(PROJECT / args.flat, "--netlist", work, "reference")
    result, extra = connectivity(netlist, "--netlist", work, "trial")
    built = re.search(r"localparam int FIR_TAPS = (\d+);", (PROJECT / "rtl/rdc_pkg.sv").read_text())
    built = int(built.group(1))

    order = [unit for unit, _ in UNITS] + ["synchronizers", "top-level glue"]
    lines = [
        f"Alewife-RDC trial synthesis at {args.taps} taps. Generated by scripts/unit_breakdown.py, do not edit.",
        "",
        f"trial: the flow's flat synthesis of flow/config.mk on a copy of the RTL with FIR_TAPS = {args.taps}.",
        f"built: {Path(args.flat).name} of run {args.run}, {built} taps.",
        "Flops by instance name, other cells by connectivity. Area in um2.",
        "",
    ]
    header = f"{'unit':<16}{'built':>8}{'trial':>8}{'change':>8}{'a tap':>8}{'area':>9}{'flops':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for unit in order + ["total"]:
        if unit == "total":
            lines.append("-" * len(header))
            before = sum(reference[name][0] for name in order)
            after = sum(result[name][0] for name in order)
            after_area = sum(result[name][1] for name in order)
            after_flops = sum(result[name][2] for name in order)
        else:
            before, after = reference[unit][0], result[unit][0]
            after_area, after_flops = result[unit][1], result[unit][2]
        change = after - before
        lines.append(f"{unit:<16}{before:>8}{after:>8}{change:>+8}{change / (args.taps - built):>+8.0f}"
                     f"{after_area:>9.1f}{after_flops:>7}")
    lines.append("")
    lines.append(f"Trial cells without a unit: {extra['unlabelled']}.")
    text = "\n".join(lines) + "\n"
    (PROJECT / args.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/units")
    parser.add_argument("--netlist", help="hierarchical netlist of an earlier call, no synthesis")
    parser.add_argument("--flat", default="build/flow/1_synth.v")
    parser.add_argument("--routed", default="build/flow/6_final.odb")
    parser.add_argument("--run", required=True, help="run name of the flat netlist and database")
    parser.add_argument("--taps", type=int, help="flat trial synthesis at this tap count instead")
    parser.add_argument("--out", default="runs/units_1.txt")
    args = parser.parse_args()

    threads = os.environ.get("NUM_CORES", "2")
    work = (PROJECT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.taps:
        trial(args, work / f"taps_{args.taps}", threads)
        return
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = synthesize(work / "hierarchical", threads,
                             ["export SYNTH_HIERARCHICAL = 1", "export SYNTH_MINIMUM_KEEP_SIZE = 0"])
    if not netlist.is_file():
        sys.exit(f"unit_breakdown: no netlist {netlist}")

    # Hierarchical netlist, summed by unit
    areas = liberty_areas()
    modules = read_netlist(netlist)
    leaves = []
    top = json.loads((PROJECT / "design.json").read_text())["top"]
    expand(modules, top, "", leaves)
    cells = defaultdict(Counter)
    area = defaultdict(float)
    macros = Counter()
    missing = set()
    for path, cell_type in leaves:
        unit = unit_of(path)
        if cell_type not in areas:
            missing.add(cell_type)
            continue
        if kind(cell_type) == "macro":
            macros[unit] += 1
            continue
        cells[unit][kind(cell_type)] += 1
        area[unit] += areas[cell_type]
    if missing:
        sys.exit(f"unit_breakdown: no Liberty area for {' '.join(sorted(missing))}")
    if len(leaves) != stat_total(netlist):
        sys.exit(f"unit_breakdown: {len(leaves)} cells read, Yosys counts {stat_total(netlist)}")

    # Flat netlist and routed database, by connectivity
    flat, flat_extra = connectivity(PROJECT / args.flat, "--netlist", work, "flat")
    routed, routed_extra = connectivity(PROJECT / args.routed, "--odb", work, "routed")

    order = [unit for unit, _ in UNITS] + ["synchronizers", "top-level glue"]
    total_cells = sum(sum(counter.values()) for counter in cells.values())
    total_area = sum(area.values())
    flat_cells = sum(flat[unit][0] for unit in order)
    flat_area = sum(flat[unit][1] for unit in order)
    routed_cells = sum(routed[unit][0] for unit in order)

    lines = [
        "Alewife-RDC standard cells by unit. Generated by scripts/unit_breakdown.py, do not edit.",
        "",
        "hierarchical: ORFS synthesis of flow/config.mk with SYNTH_HIERARCHICAL=1, SYNTH_MINIMUM_KEEP_SIZE=0",
        "  and the flow's DONT_USE_CELLS, every module kept. Cells by instance path, area from the SS Liberty.",
        f"flat: {Path(args.flat).name} of run {args.run}. Flops by instance name, other cells",
        "  by connectivity (the unit of the nearest named cells in the fan-out, else in the fan-in).",
        f"routed: {Path(args.routed).name} of run {args.run}, attributed like the flat netlist.",
        "  Clock tree cells, fillers, taps and end caps are left out.",
        "Area in um2. XOR/MAJ counts XOR2, XNOR2 and MAJ cells.",
        "",
    ]
    header = (f"{'unit':<16}{'hier':>8}{'area':>9}{'flops':>7}{'ICG':>5}{'XOR/MAJ':>9}"
              f"{'flat':>8}{'share':>7}{'area':>9}{'flops':>7}{'routed':>8}{'macros':>8}")
    lines.append(header)
    lines.append("-" * len(header))
    for unit in order:
        counter = cells[unit]
        count = sum(counter.values())
        lines.append(f"{unit:<16}{count:>8}{area[unit]:>9.1f}{counter['flop']:>7}{counter['gate']:>5}"
                     f"{counter['arith']:>9}{flat[unit][0]:>8}{100 * flat[unit][0] / flat_cells:>6.1f}%"
                     f"{flat[unit][1]:>9.1f}{flat[unit][2]:>7}{routed[unit][0]:>8}{macros[unit]:>8}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<16}{total_cells:>8}{total_area:>9.1f}"
                 f"{sum(c['flop'] for c in cells.values()):>7}{sum(c['gate'] for c in cells.values()):>5}"
                 f"{sum(c['arith'] for c in cells.values()):>9}{flat_cells:>8}{100.0:>6.1f}%"
                 f"{flat_area:>9.1f}{sum(flat[unit][2] for unit in order):>7}{routed_cells:>8}"
                 f"{sum(macros.values()):>8}")
    lines.append("")
    lines.append(f"Flat cells without a unit: {flat_extra['unlabelled']}. Routed cells without a unit: "
                 f"{routed_extra['unlabelled']}, clock tree cells: {routed_extra['clock tree']}.")
    lines.append(f"The hierarchical netlist has {total_cells - flat_cells:+d} cells "
                 f"({100 * (total_cells - flat_cells) / flat_cells:+.1f}%) and "
                 f"{total_area - flat_area:+.1f} um2 ({100 * (total_area - flat_area) / flat_area:+.1f}%) "
                 "against the flat one.")
    lines.append(f"Table macros: {sum(macros.values())} x {areas['fakeregfile_64x64']:.1f} um2.")
    text = "\n".join(lines) + "\n"

    (PROJECT / args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
