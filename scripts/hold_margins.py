#!/usr/bin/env python3
"""Loss of hold slack from the flow's estimates before routing to sign-off, by endpoint.

    python3 scripts/hold_margins.py FLOW_REPORTS SIGNOFF_FOLDER

FLOW_REPORTS holds 4_3_cts_repair_hold_endpoints.tsv and
5_1_global_route_hold_endpoints.tsv, written by the flow. SIGNOFF_FOLDER is a
sign-off run's design folder (build/signoff/alewife_rdc), whose
timing/func/FF/sta.tsv gives sign-off's hold slack of every endpoint.
"""

import argparse
import sys
from pathlib import Path

NAME = "hold_margins"
STAGES = ["4_3_cts_repair", "5_1_global_route"]
# Endpoints that the flow sees this close to its margin set the margin.
NEAR_PS = 20.0


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def flow_slacks(path):
    if not path.is_file():
        fail(f"{path} not found")
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ps":
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line {number}: {len(fields)} fields")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path} line {number}: no slack in '{fields[1]}'")
    return slacks


# sta.tsv: slack  min  hold (or output hold)  INDEX  SLACK_NS  ENDPOINT  STARTPOINT
def signoff_slacks(path):
    if not path.is_file():
        fail(f"{path} not found")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "output hold"):
            continue
        if len(fields) < 6:
            fail(f"{path} line {number}: {len(fields)} fields in a hold slack")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            fail(f"{path} line {number}: no slack in '{fields[4]}'")
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        fail(f"{path} has no hold slack")
    return slacks


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reports", type=Path)
    parser.add_argument("signoff", type=Path)
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff / "timing/func/FF/sta.tsv")
    print(f"sign-off: {len(signoff)} hold endpoints at FF, worst {min(signoff.values()):.2f} ps")
    print(f"{'estimate':<20} {'endpoints':>9} {'1%':>8} {'0.1%':>8} {'worst':>8}  worst endpoint")
    for stage in STAGES:
        flow = flow_slacks(args.reports / f"{stage}_hold_endpoints.tsv")
        near = [name for name, slack in flow.items() if slack < NEAR_PS]
        missing = [name for name in near if name not in signoff]
        if missing:
            fail(f"{len(missing)} endpoints of {stage} have no sign-off slack, such as {missing[0]}")
        if not near:
            fail(f"{stage} lists no endpoint under {NEAR_PS} ps")
        # Loss: how much worse sign-off reads than the flow
        losses = {name: flow[name] - signoff[name] for name in near}
        worst = max(losses, key=losses.get)
        print(f"{stage:<20} {len(near):>9} {-quantile(losses.values(), 0.99):>8.2f} "
              f"{-quantile(losses.values(), 0.999):>8.2f} {-losses[worst]:>8.2f}  {worst}")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
