#!/usr/bin/env python3
"""Four-state reset run: no control output of alewife_rdc is unknown after reset."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = ["tb/models/fakeregfile_64x64.sv", "tb/models/ICGx2_ASAP7_75t_L.sv", "tb/reset_x_tb.sv"]
TOP = "reset_x_tb"
RUN_SECONDS = 300

# Icarus widens the sensitivity of an always_comb that indexes a vector with a
# loop variable. The process then runs more often, with the same result.
ACCEPTED_COMPILE = [
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported"),
]

RESULT = re.compile(r"^RESULT checked=(\d+) unknown=(\d+) valid=(\d+) data_unknown=(\d+) failures=(\d+)$")
REPORTED = re.compile(r"^(UNKNOWN|HUNG|RESPONSE|STALLED) ")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")


def verdict(passed, message):
    print(f"check_reset_x: {'PASS' if passed else 'FAIL'} {message}")
    return 0 if passed else 1


def design_sources(replacements):
    design = json.loads((PROJECT / "design.json").read_text())
    sources = [PROJECT / name for name in design["files"]]

    for replacement in replacements:
        path = Path(replacement).resolve()
        matches = [index for index, source in enumerate(sources) if source.name == path.name]
        if len(matches) != 1:
            raise RuntimeError(f"{replacement} replaces no single design file")
        sources[matches[0]] = path

    return sources + [PROJECT / name for name in BENCH]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", action="append", default=[],
                        help="use this file in place of the design file of the same name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/checks/reset_x")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return verdict(False, f"cannot run: {tool} is not on PATH")

    try:
        sources = design_sources(args.source)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        return verdict(False, f"cannot run: {error}")
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        return verdict(False, f"cannot run: missing {' '.join(missing)}")

    work = PROJECT / args.work
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{TOP}.vvp"
    image.unlink(missing_ok=True)

    # Compile
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", TOP] + [str(source) for source in sources]
    compiled = subprocess.run(compile_command, cwd=PROJECT, capture_output=True, text=True)
    compile_lines = (compiled.stdout + compiled.stderr).splitlines()
    (work / "compile.log").write_text("\n".join(compile_lines) + "\n")

    accepted = 0
    for line in compile_lines:
        if any(pattern.match(line) for pattern in ACCEPTED_COMPILE):
            accepted += 1
            continue
        print(line)
        return verdict(False, f"Icarus cannot compile the design cleanly (see {work / 'compile.log'})")
    if compiled.returncode != 0 or not image.is_file():
        return verdict(False, f"iverilog exited with {compiled.returncode}")

    # Simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(image), f"+seed={args.seed}"], cwd=PROJECT,
                                   capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return verdict(False, f"simulation ran past {RUN_SECONDS} s")
    run_lines = (simulated.stdout + simulated.stderr).splitlines()
    (work / "run.log").write_text("\n".join(run_lines) + "\n")

    result = None
    reports = []
    for line in run_lines:
        match = RESULT.match(line)
        if match:
            result = [int(value) for value in match.groups()]
        elif REPORTED.match(line):
            reports.append(line)
        elif not FINISH.match(line):
            print(line)
            return verdict(False, f"unexpected simulator output (see {work / 'run.log'})")

    if simulated.returncode != 0:
        return verdict(False, f"vvp exited with {simulated.returncode}")
    if result is None:
        return verdict(False, "the run ended without its RESULT line")

    checked, unknown, valid, data_unknown, failures = result
    for line in reports:
        print(line)
    summary = (f"{checked} clk cycles checked, {unknown} with an unknown control output, "
               f"{valid} with det_valid, {data_unknown} with unknown detector data, "
               f"{failures} bench failures, {accepted} Icarus notes")
    return verdict(checked > 0 and unknown == 0 and failures == 0, summary)


if __name__ == "__main__":
    sys.exit(main())
