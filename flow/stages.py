#!/usr/bin/env python3
"""Run the Alewife-RDC flow up to a stage.

A stage is redone only when the content of its inputs, or of an earlier
stage's inputs, has changed. File dates are not used.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BUILD = Path("build/flow")
KEYS = BUILD / "keys"
LOGS = BUILD / "logs"
ORFS_WORK = BUILD / "orfs"
ORFS_RESULTS = ORFS_WORK / "results/asap7/alewife_rdc/base"

# The platform sets DONT_USE_CELLS with '=', so only make's command line overrides it.
# DFFHQx4 has no scan twin and would block the flop swap.
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Warnings that mean a constraint named nothing, or a design that is not whole.
FATAL_WARNINGS = [
    r"\[WARNING STA-\d+\] \w+( \w+)? '[^']*' not found",
    r"\[WARNING STA-\d+\] .*matched nothing",
]


# design.json also holds the bench and sign-off settings, so synthesis keys
# on its top and source list only.
def design_files():
    design = json.loads((PROJECT / "design.json").read_text())
    return list(design["files"])


def design_sources():
    design = json.loads((PROJECT / "design.json").read_text())
    return json.dumps([design["top"], design["files"]])


def openroad(script):
    threads = os.environ.get("NUM_CORES", "8")
    return ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, script]


def synth_command():
    threads = os.environ.get("NUM_CORES", "8")
    make = ["make", "-f", f"{os.environ['FLOW_HOME']}/Makefile",
            f"DESIGN_CONFIG={PROJECT / 'flow/config.mk'}",
            f"WORK_HOME={PROJECT / ORFS_WORK}",
            f"NUM_CORES={threads}",
            f"DONT_USE_CELLS={DONT_USE}",
            "synth"]
    return [make, ["cp", str(ORFS_RESULTS / "1_2_yosys.v"), str(BUILD / "1_synth.v")]]


def gds_commands():
    platform = PROJECT / "build/platform/asap7_7m"
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    lefs += [platform / "lef/fakeregfile_64x64.lef"]
    cells = [platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ["L", "R", "SL"]]
    utilities = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "util"
    python = os.environ.get("PYTHON_EXE", sys.executable)
    # The technology file names the LEFs relative to the DEF's folder, or the
    # GDS loses its vias.
    technology = [python, str(utilities / "generate_klayout_tech.py"),
                  "--template", str(platform / "KLayout/asap7.lyt"),
                  "--output", str(BUILD / "klayout.lyt"),
                  "--lef-files", *map(str, lefs),
                  "--reference-dir", str(BUILD)]
    stream = ["klayout", "-zz",
              "-rd", "design_name=alewife_rdc",
              "-rd", f"in_def={BUILD / '6_final.def'}",
              "-rd", f"in_files={' '.join(map(str, cells))}",
              "-rd", "seal_file=",
              "-rd", f"out_file={BUILD / '6_final.gds'}",
              "-rd", f"tech_file={BUILD / 'klayout.lyt'}",
              "-rd", "layer_map=",
              "-r", str(utilities / "def2stream.py")]
    return [technology, stream]


VIEWS = BUILD / "views"

# Each timing model is written in a session of its own corner. The shift mode
# gets models too, for the top's scan timing.
VIEW_SESSIONS = [("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "tt"), ("shift", "ff")]


def views_commands():
    commands = [["env", f"VIEWS_MODE={mode}", f"VIEWS_CORNER={corner}", *openroad("flow/views.tcl")]
                for mode, corner in VIEW_SESSIONS]
    for suffix in ["spef", "gds"]:
        commands.append(["cp", str(BUILD / f"6_final.{suffix}"), str(VIEWS / f"alewife_rdc.{suffix}")])
    python = os.environ.get("PYTHON_EXE", sys.executable)
    commands.append([python, "scripts/check_gds_layers.py", str(VIEWS / "alewife_rdc.gds")])
    return commands


def views_outputs():
    names = ["alewife_rdc.lef", "alewife_rdc.v", "alewife_rdc_physical.v", "alewife_rdc.spef", "alewife_rdc.gds",
             "alewife_rdc_func.sdc", "alewife_rdc_shift.sdc"]
    names += [f"alewife_rdc_{mode}_{corner}.lib" for mode, corner in VIEW_SESSIONS]
    names += [f"alewife_rdc_clock_latency_{mode}_{corner}.txt" for mode, corner in VIEW_SESSIONS]
    return [str(VIEWS / name) for name in names]


# The routed database is timed in each mode before and after the ECO, each
# session extracting its own parasitics.
def eco_commands():
    def timing(database):
        return [["env", f"ECO_DATABASE={database}", f"ECO_MODE={mode}", *openroad("flow/eco_timing.tcl")]
                for mode in ["func", "shift"]]
    return timing("5_2_route") + [openroad("flow/eco.tcl")] + timing("5_3_eco")


TCL_COMMON = ["flow/common.tcl"]
FUNC_SDC = ["constraints/func.sdc"]

STAGES = [
    {"name": "platform", "inputs": ["scripts/make_platform.py"],
     "commands": [[sys.executable, "scripts/make_platform.py"]],
     "outputs": ["build/platform/asap7_7m/config.mk"]},
    {"name": "synth", "inputs": ["flow/config.mk", "flow/synth.tcl", "flow/abc_map.script"], "more_inputs": design_files,
     "extra": DONT_USE + design_sources(), "clean": [ORFS_WORK],
     "commands": synth_command(), "outputs": [str(BUILD / "1_synth.v")]},
    {"name": "2_1_floorplan", "inputs": ["flow/floorplan.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/floorplan.tcl")], "outputs": [str(BUILD / "2_1_floorplan.odb")]},
    {"name": "2_2_scan", "inputs": ["flow/scan.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/scan.tcl")], "outputs": [str(BUILD / "2_2_scan.odb")]},
    {"name": "2_3_macros", "inputs": ["flow/macros.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/macros.tcl")], "outputs": [str(BUILD / "2_3_macros.odb")]},
    {"name": "2_4_pins", "inputs": ["flow/pins.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/pins.tcl")], "outputs": [str(BUILD / "2_4_pins.odb")]},
    {"name": "2_5_pdn", "inputs": ["flow/pdn.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/pdn.tcl")], "outputs": [str(BUILD / "2_5_pdn.odb")]},
    {"name": "3_1_global_place", "inputs": ["flow/global_place.tcl"] + TCL_COMMON + FUNC_SDC,
     "extra": "untimed" if os.environ.get("PLACE_TIMING_DRIVEN") == "0" else "",
     "commands": [openroad("flow/global_place.tcl")], "outputs": [str(BUILD / "3_1_global_place.odb")]},
    {"name": "3_2_scan_chains", "inputs": ["flow/scan_chains.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/scan_chains.tcl")], "outputs": [str(BUILD / "3_2_scan_chains.odb")]},
    {"name": "3_3_resize", "inputs": ["flow/resize.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/resize.tcl")], "outputs": [str(BUILD / "3_3_resize.odb")]},
    {"name": "3_4_detail_place", "inputs": ["flow/detail_place.tcl", "flow/mirror.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/detail_place.tcl")], "outputs": [str(BUILD / "3_4_detail_place.odb")]},
    {"name": "3_5_place_report", "inputs": ["flow/report_place.tcl", "flow/endpoints.tcl", "flow/images.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/report_place.tcl")], "env": {"QT_QPA_PLATFORM": "offscreen"},
     "outputs": [str(BUILD / "reports/3_place_timing.txt"), str(BUILD / "reports/3_place_layout.png")]},

    {"name": "4_1_cts", "inputs": ["flow/cts.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/cts.tcl")], "outputs": [str(BUILD / "4_1_cts.odb")]},
    {"name": "4_2_scan_order", "inputs": ["flow/scan_order.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/scan_order.tcl")], "outputs": [str(BUILD / "4_2_scan_order.odb")]},
    {"name": "4_3_cts_repair", "inputs": ["flow/cts_repair.tcl", "flow/mirror.tcl", "flow/hold.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/cts_repair.tcl")], "outputs": [str(BUILD / "4_3_cts_repair.odb")]},
    {"name": "5_1_global_route", "inputs": ["flow/global_route.tcl", "flow/images.tcl", "flow/hold.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/global_route.tcl")], "env": {"QT_QPA_PLATFORM": "offscreen"},
     "outputs": [str(BUILD / "5_1_global_route.odb"), str(BUILD / "reports/5_1_congestion.png")]},
    {"name": "5_2_route", "inputs": ["flow/detail_route.tcl", "flow/violations.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/detail_route.tcl")], "outputs": [str(BUILD / "5_2_route.odb")]},
    {"name": "5_3_eco", "inputs": ["flow/eco.tcl", "flow/eco_timing.tcl"] + TCL_COMMON + FUNC_SDC
     + ["constraints/shift.sdc"],
     "commands": eco_commands(), "outputs": [str(BUILD / "5_3_eco.odb"), str(BUILD / "reports/5_3_eco_changes.txt")]},
    {"name": "6_1_fill", "inputs": ["flow/fill.tcl"] + TCL_COMMON,
     "commands": [openroad("flow/fill.tcl")], "outputs": [str(BUILD / "6_1_fill.odb")]},
    {"name": "6_2_final", "inputs": ["flow/final.tcl", "flow/images.tcl"] + TCL_COMMON + FUNC_SDC,
     "commands": [openroad("flow/final.tcl")], "env": {"QT_QPA_PLATFORM": "offscreen"},
     "outputs": [str(BUILD / name) for name in ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef",
                                                "reports/6_final_layout.png"]]},
    {"name": "6_3_gds", "inputs": [], "commands": gds_commands(), "extra": repr(gds_commands()),
     "env": {"GDS_ALLOW_EMPTY": "fake.*"}, "outputs": [str(BUILD / "6_final.gds")]},
    {"name": "7_views", "inputs": ["flow/views.tcl", "constraints/func.sdc", "constraints/shift.sdc",
                                   "scripts/check_gds_layers.py"],
     "extra": repr(VIEW_SESSIONS), "clean": [VIEWS], "commands": views_commands(), "outputs": views_outputs()},
]

TARGETS = {"platform": "platform", "synth": "synth", "floorplan": "2_5_pdn",
           "place": "3_5_place_report", "cts": "4_3_cts_repair", "route": "5_3_eco",
           "final": "6_3_gds", "views": "7_views"}


def file_digest(path):
    full = PROJECT / path
    if not full.is_file():
        raise SystemExit(f"stages: input {path} not found")
    return hashlib.sha256(full.read_bytes()).hexdigest()


def stage_key(stage, upstream):
    total = hashlib.sha256()
    total.update(stage["name"].encode())
    total.update(upstream.encode())
    total.update(stage.get("extra", "").encode())
    inputs = list(stage["inputs"])
    if "more_inputs" in stage:
        inputs += stage["more_inputs"]()
    for path in inputs:
        total.update(path.encode())
        total.update(file_digest(path).encode())
    return total.hexdigest()


def scan_log(log):
    text = log.read_text(errors="replace")
    bad = [line for line in text.splitlines()
           if any(re.search(pattern, line) for pattern in FATAL_WARNINGS)]
    if bad:
        print("\n".join(bad[:20]), file=sys.stderr)
        raise SystemExit(f"stages: {log} has warnings that stop the flow")


def run_stage(stage):
    LOGS.mkdir(parents=True, exist_ok=True)
    for folder in stage.get("clean", []):
        if folder.exists():
            shutil.rmtree(folder)
    log = LOGS / f"{stage['name']}.log"
    environment = dict(os.environ, TMPDIR="/tmp", **stage.get("env", {}))
    start = time.time()
    with log.open("w") as handle:
        for command in stage["commands"]:
            handle.write(f"# {' '.join(command)}\n")
            handle.flush()
            result = subprocess.run(command, cwd=PROJECT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                raise SystemExit(f"stages: {stage['name']} failed (exit {result.returncode}), see {log}")
    scan_log(log)
    for output in stage["outputs"]:
        if not (PROJECT / output).is_file():
            raise SystemExit(f"stages: {stage['name']} did not write {output}")
    minutes = (time.time() - start) / 60
    with (LOGS / "times.txt").open("a") as times:
        times.write(f"{stage['name']} {minutes:.1f} min\n")
    print(f"stages: {stage['name']} done in {minutes:.1f} min")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", choices=sorted(TARGETS) + [s["name"] for s in STAGES])
    parser.add_argument("--force", action="store_true", help="redo the target stage itself")
    options = parser.parse_args()
    os.chdir(PROJECT)
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("stages: FLOW_HOME is not set")

    last = TARGETS.get(options.target, options.target)
    upstream = ""
    KEYS.mkdir(parents=True, exist_ok=True)
    for stage in STAGES:
        key = stage_key(stage, upstream)
        key_file = KEYS / f"{stage['name']}.key"
        done = (key_file.is_file() and key_file.read_text() == key
                and all((PROJECT / output).is_file() for output in stage["outputs"]))
        if options.force and stage["name"] == last:
            done = False
        if done:
            print(f"stages: {stage['name']} is up to date")
        else:
            key_file.unlink(missing_ok=True)
            run_stage(stage)
            key_file.write_text(key)
        upstream = key
        if stage["name"] == last:
            break


if __name__ == "__main__":
    main()
