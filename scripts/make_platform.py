#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 platform (M1 to M7) from the installed kit."""

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_ROUTING = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED_LAYERS = REMOVED_ROUTING + REMOVED_CUTS
TOP_LAYER = "M7"

# routing layer numbers as the extraction rules count them (M1 = 1, Pad = 10)
RULES_LAYER_COUNT = 10
KEPT_RULES_LAYERS = 7

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
CONFIG = "config.mk"


class PlatformError(Exception):
    pass


def fail(message):
    raise PlatformError(message)


def mentions_removed(line):
    code = line.split("#", 1)[0]
    return any(re.search(rf"\b{name}\b", code) for name in REMOVED_LAYERS)


def strip_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    found_layers = set()
    removed_vias = []
    index = 0

    while index < len(lines):
        line = lines[index]
        opening = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not opening:
            kept.append(line)
            index += 1
            continue

        kind, name = opening.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{TECH_LEF}: {kind} {name} has no END line")
        block = lines[index:end + 1]

        if kind == "LAYER":
            drop = name in REMOVED_LAYERS
            if drop:
                found_layers.add(name)
        else:
            used = {match.group(1) for body in block[1:]
                    for match in [re.match(r"^\s+LAYER\s+(\S+)\s*;", body)] if match}
            if not used:
                fail(f"{TECH_LEF}: {kind} {name} names no layer")
            drop = bool(used & set(REMOVED_LAYERS))
            if drop:
                removed_vias.append(name)

        index = end + 1
        if drop:
            # take the blank line after a dropped block with it
            while index < len(lines) and not lines[index].strip():
                index += 1
        else:
            kept.extend(block)

    missing = set(REMOVED_LAYERS) - found_layers
    if missing:
        fail(f"{TECH_LEF}: layers {sorted(missing)} not found")
    for expected in ["VIA78", "VIA89", "VIA9Pad", "M8_M7", "M9_M8", "Pad_M9"]:
        if expected not in removed_vias:
            fail(f"{TECH_LEF}: via or via rule {expected} not found")

    result = "".join(kept)
    for line in result.splitlines():
        if mentions_removed(line):
            fail(f"{TECH_LEF}: a removed layer is still named: {line.strip()}")
    if not re.search(rf"^LAYER {TOP_LAYER}\s*$", result, re.M):
        fail(f"{TECH_LEF}: layer {TOP_LAYER} is missing")
    return result, sorted(removed_vias)


def strip_lines(text, path, pattern, expected):
    kept = []
    hits = set()
    for line in text.splitlines(keepends=True):
        match = re.search(pattern, line)
        if match:
            hits.add(match.group(1))
            continue
        if mentions_removed(line):
            fail(f"{path}: unexpected line names a removed layer: {line.strip()}")
        kept.append(line)
    missing = set(expected) - hits
    if missing:
        fail(f"{path}: no line for {sorted(missing)}")
    return "".join(kept)


def strip_rcx_rules(text):
    lines = text.splitlines(keepends=True)

    count_lines = [i for i, line in enumerate(lines) if re.match(r"^LayerCount\s+\d+\s*$", line)]
    if len(count_lines) != 1:
        fail(f"{RCX_RULES}: expected one LayerCount line, found {len(count_lines)}")
    count = int(lines[count_lines[0]].split()[1])
    if count != RULES_LAYER_COUNT:
        fail(f"{RCX_RULES}: LayerCount is {count}, expected {RULES_LAYER_COUNT}")
    lines[count_lines[0]] = f"LayerCount {KEPT_RULES_LAYERS}\n"

    starts = [i for i, line in enumerate(lines) if line.startswith("Metal ")]
    if not starts:
        fail(f"{RCX_RULES}: no Metal tables")
    closing = [i for i, line in enumerate(lines) if line.startswith("END DensityModel")]
    if len(closing) != 1 or closing[0] < starts[-1]:
        fail(f"{RCX_RULES}: END DensityModel not found after the tables")

    head = lines[:starts[0]]
    tail = lines[closing[0]:]
    bounds = starts + [closing[0]]
    blocks = [lines[bounds[i]:bounds[i + 1]] for i in range(len(starts))]

    section = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
    table = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)\s*$")
    pair = re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)\s*$")

    kept = []
    dropped_metals = set()
    for block in blocks:
        header = block[0]
        if match := section.match(header):
            metal, kind, other = int(match.group(1)), match.group(2), None
        elif match := table.match(header):
            metal, kind, other = int(match.group(1)), None, int(match.group(3))
            if match.group(2) not in ("UNDER", "DIAGUNDER"):
                other = None
        elif match := pair.match(header):
            metal, kind, other = int(match.group(1)), None, int(match.group(3))
        else:
            fail(f"{RCX_RULES}: unexpected table header: {header.strip()}")

        if metal > KEPT_RULES_LAYERS:
            dropped_metals.add(metal)
            continue
        if other is not None and other > KEPT_RULES_LAYERS:
            continue
        kept.append((kind, block))

    if dropped_metals != set(range(KEPT_RULES_LAYERS + 1, RULES_LAYER_COUNT + 1)):
        fail(f"{RCX_RULES}: tables for metals {sorted(dropped_metals)} removed, expected 8 to 10")

    # The top layer now has nothing above it. Its UNDER and DIAGUNDER sections
    # take the empty form that the kit's own top layer had, and its OVERUNDER goes.
    out = []
    for position, (kind, block) in enumerate(kept):
        next_is_table = position + 1 < len(kept) and kept[position + 1][0] is None
        if kind in ("UNDER", "DIAGUNDER") and not next_is_table:
            if not block[1].startswith("WIDTH Table"):
                fail(f"{RCX_RULES}: no WIDTH Table after {block[0].strip()}")
            block = [block[0], "WIDTH Table 0 entries: \n"] + block[2:]
        if kind == "OVERUNDER" and not next_is_table:
            continue
        out.extend(block)

    result = "".join(head + out + tail)
    for line in result.splitlines():
        if re.match(rf"^Metal ({'|'.join(str(n) for n in range(8, 11))})\b", line):
            fail(f"{RCX_RULES}: a table of a removed layer is left: {line.strip()}")
    return result


def set_top_layer(text):
    pattern = r"^export MAX_ROUTING_LAYER[ \t]*\?=[ \t]*(\S+)[ \t]*$"
    matches = re.findall(pattern, text, re.M)
    if len(matches) != 1:
        fail(f"{CONFIG}: expected one MAX_ROUTING_LAYER line, found {len(matches)}")
    return re.sub(pattern, f"export MAX_ROUTING_LAYER       = {TOP_LAYER}", text, flags=re.M)


def derive(source, target):
    for relative in [TECH_LEF, TRACKS, SET_RC, RCX_RULES, CONFIG]:
        if not (source / relative).is_file():
            fail(f"{source / relative} not found")

    staging = target.with_name(target.name + ".tmp")
    if staging.exists():
        shutil.rmtree(staging)
    shutil.copytree(source, staging, symlinks=False)

    def rewrite(relative, function, *args):
        path = staging / relative
        result = function(path.read_text(), *args)
        path.write_text(result if isinstance(result, str) else result[0])
        return result

    _, vias = rewrite(TECH_LEF, strip_tech_lef)
    rewrite(TRACKS, strip_lines, TRACKS, r"^\s*make_tracks\s+(M8|M9|Pad)\s", ["M8", "M9", "Pad"])
    rewrite(SET_RC, strip_lines, SET_RC, r"^\s*set_layer_rc\s+-(?:via|layer)\s+(V7|V8|V9|M8|M9|Pad)\s",
            ["V7", "V8"])
    rewrite(RCX_RULES, strip_rcx_rules)
    rewrite(CONFIG, set_top_layer)

    if target.exists():
        shutil.rmtree(target)
    staging.rename(target)
    return vias


def digest(root):
    total = hashlib.sha256()
    for path in sorted(p for p in root.rglob("*") if p.is_file()):
        total.update(str(path.relative_to(root)).encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    repository = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=repository / "build/platform/asap7_7m")
    options = parser.parse_args()

    if not options.source.is_dir():
        print(f"make_platform: kit platform {options.source} not found (is FLOW_HOME set?)", file=sys.stderr)
        return 1
    options.out.parent.mkdir(parents=True, exist_ok=True)
    try:
        vias = derive(options.source.resolve(), options.out)
    except PlatformError as error:
        print(f"make_platform: {error}", file=sys.stderr)
        return 1

    print(f"make_platform: {options.out}")
    print(f"  removed layers {' '.join(REMOVED_LAYERS)}, vias and rules {' '.join(vias)}")
    print(f"  top routing layer {TOP_LAYER}, digest {digest(options.out)[:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
