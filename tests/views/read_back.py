#!/usr/bin/env python3
"""Alewife-RDC hand-off views read back by the tools that consume them."""

import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SESSIONS = [("func", "ss"), ("func", "tt"), ("func", "ff"), ("shift", "ss"), ("shift", "tt"), ("shift", "ff")]


def main():
    logs = PROJECT / "build/views_read_back"
    logs.mkdir(parents=True, exist_ok=True)
    threads = os.environ.get("NUM_CORES", "8")
    failed = []

    # Abstract and timing models in OpenROAD
    for mode, corner in SESSIONS:
        log = logs / f"{mode}_{corner}.log"
        environment = dict(os.environ, VIEWS_MODE=mode, VIEWS_CORNER=corner)
        with log.open("w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads,
                                     "tests/views/read_back.tcl"],
                                    cwd=PROJECT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        lines = [line for line in log.read_text().splitlines() if line.startswith("read_back:")]
        print("\n".join(lines))
        if result.returncode != 0 or not lines or "PASS" not in lines[-1]:
            failed.append(f"{mode} {corner} (see {log})")

    # Netlists, SPEF and hand-off SDC in OpenSTA
    for mode, corner in [("physical", "ss"), ("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]:
        log = logs / f"netlist_{mode}_{corner}.log"
        environment = dict(os.environ, VIEWS_MODE=mode, VIEWS_CORNER=corner)
        with log.open("w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads,
                                     "tests/views/read_back_netlist.tcl"],
                                    cwd=PROJECT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text().splitlines()
        lines = [line for line in text if line.startswith("read_back_netlist:") or "unannotated" in line]
        print("\n".join(lines))
        if result.returncode != 0 or not lines or "PASS" not in lines[-1]:
            failed.append(f"netlist {mode} {corner} (see {log})")

    # GDS in KLayout against the abstract
    log = logs / "gds.log"
    python = os.environ.get("PYTHON_EXE", sys.executable)
    with log.open("w") as handle:
        result = subprocess.run([python, "tests/views/read_back_gds.py", "build/flow/views/alewife_rdc.gds",
                                 "views/alewife_rdc.lef"], cwd=PROJECT, stdout=handle, stderr=subprocess.STDOUT)
    print(log.read_text().rstrip())
    if result.returncode != 0:
        failed.append(f"gds (see {log})")

    if failed:
        print("read_back: FAIL " + ", ".join(failed))
        return 1
    print("read_back: PASS every view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
