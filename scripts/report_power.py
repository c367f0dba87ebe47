#!/usr/bin/env python3
"""Sign-off power of Alewife-RDC summed over the cell groups of report_groups.py."""

import argparse
import json
import math
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NAME = "report_power"
PROJECT = Path(__file__).resolve().parent.parent
LIMITS = PROJECT / "signoff/alewife_rdc.limits.toml"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUP_HEADER = ["instance", "cell", "group", "subgroup", "area_um2"]
GROUPS = ["clock network", "registers", "combinational", "hold buffers", "repair buffers", "macros", "fill and tap"]

# Sign-off's own split, and the groups that we expect to make it up
SIGNOFF_SPLIT = {
    "clock_power_mw": ["clock network"],
    "sequential_power_mw": ["registers"],
    "combinational_power_mw": ["combinational", "hold buffers", "repair buffers", "fill and tap"],
    "macro_power_mw": ["macros"],
}
# OpenSTA's single-precision sums leave about 1e-5 mW
TOLERANCE_MW = 1e-3


class InputError(Exception):
    pass


def read_rows(path, header):
    if not path.is_file():
        raise InputError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        rows.append(fields)
    return rows


def read_power(path):
    power = {}
    for fields in read_rows(path, HEADER):
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}: cannot read the figures of {fields[0]}")
        if not all(math.isfinite(value) for value in values):
            raise InputError(f"{path}: {fields[0]} has a figure that is not finite")
        # OpenSTA adds the parts in single precision.
        if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-18):
            raise InputError(f"{path}: {fields[0]} total is not the sum of its parts")
        if fields[0] in power:
            raise InputError(f"{path}: {fields[0]} appears twice")
        power[fields[0]] = (fields[1], values)
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groups", help="groups.tsv written by report_groups.py")
    parser.add_argument("signoff", help="sign-off output of the block (with power/instances.tsv and report.json)")
    parser.add_argument("--json", help="write the sums here")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    power = read_power(signoff / "power/instances.tsv")
    groups = {fields[0]: fields for fields in read_rows(Path(args.groups), GROUP_HEADER)}
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise InputError(f"no file {report_path}")
    figures = json.loads(report_path.read_text()).get("figures")
    if not figures:
        raise InputError(f"{report_path} has no figures")
    macro_mw = tomllib.loads(LIMITS.read_text())["power"]["macro_mw"]

    missing = sorted(set(groups) - set(power))
    extra = sorted(set(power) - set(groups))
    if missing or extra:
        raise InputError(f"{len(missing)} grouped instances lack power (first {missing[:3]}), "
                         f"{len(extra)} powered instances have no group (first {extra[:3]})")

    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    subgroups = defaultdict(lambda: [0.0, 0.0, 0.0])
    adder = defaultdict(float)
    for name, (cell, values) in power.items():
        _instance, group_cell, group, subgroup, _area = groups[name]
        if group_cell != cell:
            raise InputError(f"{name} is {cell} in the power table and {group_cell} in the groups")
        for index in range(3):
            sums[group][index] += values[index] * 1e3
            if group in ("repair buffers", "clock network"):
                subgroups[(group, subgroup)][index] += values[index] * 1e3
        # Sign-off adds a fixed figure to each macro on top of its Liberty power.
        if group == "macros":
            if cell not in macro_mw:
                raise InputError(f"macro {name} ({cell}) has no macro_mw in {LIMITS}")
            adder[group] += macro_mw[cell]

    def total(group):
        return sum(sums[group]) + adder[group]

    print(f"{'group':<16} {'internal':>9} {'switching':>9} {'leakage':>8} {'adder':>7} {'total mW':>9}")
    for group in GROUPS:
        internal, switching, leakage = sums[group]
        print(f"{group:<16} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {adder[group]:7.1f} {total(group):9.3f}")
    parts = [sum(sums[group][index] for group in GROUPS) for index in range(3)]
    grand = sum(total(group) for group in GROUPS)
    print(f"{'all':<16} {parts[0]:9.3f} {parts[1]:9.3f} {parts[2]:8.3f} {sum(adder.values()):7.1f} {grand:9.3f}")

    print("\nby name prefix")
    for (group, subgroup), values in sorted(subgroups.items(), key=lambda item: -sum(item[1])):
        print(f"{group:<16} {subgroup:<20} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {sum(values):9.3f}")

    # Against sign-off's own figures
    checks = [("power_mw", grand), ("internal_power_mw", parts[0]), ("switching_power_mw", parts[1]),
              ("leakage_power_mw", parts[2])]
    checks += [(key, sum(total(group) for group in members)) for key, members in SIGNOFF_SPLIT.items()]
    print("\nfigure                     report.json   groups")
    failed = []
    for key, ours in checks:
        if key not in figures:
            raise InputError(f"{report_path} has no {key}")
        theirs = figures[key]
        print(f"{key:<26} {theirs:11.4f} {ours:8.4f}")
        if abs(theirs - ours) > TOLERANCE_MW:
            failed.append(key)

    if args.json:
        Path(args.json).write_text(json.dumps({
            "groups_mw": {group: {"internal": sums[group][0], "switching": sums[group][1], "leakage": sums[group][2],
                                  "adder": adder[group], "total": total(group)} for group in GROUPS},
            "signoff_mw": {key: figures[key] for key, _ours in checks}}, indent=1) + "\n")

    if failed:
        print(f"{NAME}: FAIL differs from report.json in {', '.join(failed)}")
        return 1
    print(f"{NAME}: PASS {len(power)} instances, {grand:.3f} mW, equal to report.json")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"{NAME}: FAIL cannot run: {error}")
        sys.exit(1)
