"""Hold the placed Alewife-RDC and the flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py [--placed DB] [--floorplan DB]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent

# Targets of the specification (plan: Floorplan, Power grid, Clocks and resets)
ASPECT = 1.6
START_UTILIZATION = 0.50
START_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.65
CHANNEL = 16.0
EAST_BAND = 16.0
FLUSH_TOLERANCE = 0.1
HALO_X = 1.0
HALO_Y = 0.54
STRAP_SHARE_MAX = 0.20
CHAIN_MAX = 600
TOP_LAYER = "M7"
STRAP_LAYERS = {"M1", "M2", "M6", "M7"}
LANDING_PAD_MAX = 1.0
MACRO = "fakeregfile_64x64"

# Lanes by row, and each macro's orientation by row and place in its pair
ROW_OF_LANE = {0: "south", 1: "south", 2: "north", 3: "north"}
ORIENT = {("south", "west"): "R180", ("south", "east"): "MX",
          ("north", "west"): "MY", ("north", "east"): "R0"}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


PIN_SIDES = {
    "west": (["clk", "rst_n", "afe_valid"] + bus("afe_sample", 24) + bus("afe_vga_code", 8)
             + bus("afe_offset_code", 6), "M4"),
    "east": (["det_valid"] + bus("det_sample", 40) + bus("det_bit", 4), "M4"),
    "north": (["hclk", "hresetn", "hsel", "hwrite", "hready", "hreadyout", "hresp"] + bus("haddr", 16)
              + bus("htrans", 2) + bus("hsize", 3) + bus("hburst", 3) + bus("hprot", 4)
              + bus("hwdata", 32) + bus("hrdata", 32), "M5"),
    "south": (["scan_en", "test_mode"] + bus("scan_in", 16) + bus("scan_out", 16), "M5"),
}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(f"{'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            self.failures.append(message)


def load(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block):
    core = box(block, block.getCoreArea())
    used = sum(area(block, inst) for inst in block.getInsts())
    return used / ((core[2] - core[0]) * (core[3] - core[1]))


def flow_settings():
    settings = {}
    for script in ["flow/common.tcl", "flow/floorplan.tcl", "flow/macros.tcl"]:
        for line in (PROJECT / script).read_text().splitlines():
            match = re.match(r"^set (\w+) ([\w.]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    config = (PROJECT / "build/platform/asap7_7m/config.mk").read_text()
    match = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    settings["platform_max_routing_layer"] = match.group(1) if match else None
    return settings


def check_settings(report):
    settings = flow_settings()
    expected = {"channel": CHANNEL, "east_band": EAST_BAND}
    for name, value in expected.items():
        report.check(name in settings and abs(float(settings[name]) - value) < 1e-9,
                     f"flow setting {name} = {settings.get(name)} (target {value})")
    for name in ["max_routing_layer", "platform_max_routing_layer"]:
        report.check(settings.get(name) == TOP_LAYER,
                     f"flow setting {name} = {settings.get(name)} (target {TOP_LAYER})")
    limits = (PROJECT / "signoff/alewife_rdc.limits.toml").read_text()
    for key in ["top_layer", "top_supply_layer"]:
        match = re.search(rf'^{key}\s*=\s*"(\w+)"', limits, re.M)
        report.check(match is not None and match.group(1) == TOP_LAYER,
                     f"specification's {key} is {match.group(1) if match else 'missing'}")


def check_outline(report, block):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(width > height and abs(width / height - ASPECT) / ASPECT < 0.001,
                 f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.4f} (target {ASPECT}, long side east-west)")
    area = (die[2] - die[0]) * (die[3] - die[1])
    limits = (PROJECT / "signoff/alewife_rdc.limits.toml").read_text()
    match = re.search(r'figure = "die_area_um2"\s*\nmax = ([\d.]+)', limits)
    report.check(match is not None and area <= float(match.group(1)),
                 f"die area {area:.1f} um2 (at most {match.group(1) if match else 'missing'})")


def macro_layout(block):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        match = re.search(r"lane\D*(\d+)\D.*lag\D*(\d+)", inst.getName())
        if not match:
            raise SystemExit(f"check_floorplan: no lane and lag in {inst.getName()}")
        found.append((int(match.group(1)), int(match.group(2)), inst))
    return found


def check_macros(report, block):
    core = box(block, block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    macros = macro_layout(block)
    report.check(len(macros) == 16, f"{len(macros)} table macros (target 16)")
    boxes = {}
    for lane, lag, inst in macros:
        shape = box(block, inst.getBBox())
        boxes[(lane, lag)] = shape
        row = ROW_OF_LANE[lane]
        side = "west" if lag % 2 == 0 else "east"
        name = f"lane {lane} lag {lag}"
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} is fixed ({inst.getPlacementStatus()})")
        report.check(core[0] <= shape[0] and shape[2] <= core[2] and core[1] <= shape[1] and shape[3] <= core[3],
                     f"{name} inside the core")
        inside_row = shape[1] < middle if row == "south" else shape[3] > middle
        flush = shape[1] - core[1] if row == "south" else core[3] - shape[3]
        report.check(inside_row and 0 <= flush <= FLUSH_TOLERANCE,
                     f"{name} in the {row} row, {flush:.3f} um from the core edge")
        report.check(inst.getOrient() == ORIENT[(row, side)],
                     f"{name} orientation {inst.getOrient()} (target {ORIENT[(row, side)]})")

        # Pins face the channel, read data the middle band
        pins = {term.getMTerm().getName(): box(block, term.getBBox()) for term in inst.getITerms()
                if term.getMTerm().getSigType() not in ("POWER", "GROUND")}
        centre_x = (shape[0] + shape[2]) / 2
        pin_x = pins["rdata_out[0]"][0]
        report.check((pin_x > centre_x) == (side == "west"), f"{name} pins face the channel")
        data_y, clock_y = pins["rdata_out[0]"][1], pins["wclk"][1]
        report.check(abs(data_y - middle) < abs(clock_y - middle), f"{name} read data faces the middle band")

    # Channels, abutting backs, east band
    for lane in range(4):
        for first in (0, 2):
            west, east = boxes.get((lane, first)), boxes.get((lane, first + 1))
            if west and east:
                gap = east[0] - west[2]
                report.check(abs(gap - CHANNEL) < 0.01, f"lane {lane} lags {first}/{first + 1} channel {gap:.3f} um")
    for lane in range(4):
        west, east = boxes.get((lane, 1)), boxes.get((lane, 2))
        if west and east:
            report.check(abs(east[0] - west[2]) < 0.01, f"lane {lane} pairs abut back to back")
    for row_lanes in ((0, 1), (2, 3)):
        east_edge = max(boxes[(lane, lag)][2] for lane in row_lanes for lag in range(4) if (lane, lag) in boxes)
        report.check(abs(core[2] - east_edge - EAST_BAND) < 0.05,
                     f"row of lanes {row_lanes} ends {core[2] - east_edge:.3f} um short of the east edge")
    return boxes


def check_keepouts(report, block, boxes):
    halos = [(b[0] - HALO_X, b[1] - HALO_Y, b[2] + HALO_X, b[3] + HALO_Y) for b in boxes.values()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box(block, inst.getBBox())
        for halo in halos:
            if cell[0] < halo[2] - 1e-6 and cell[2] > halo[0] + 1e-6 and cell[1] < halo[3] - 1e-6 and cell[3] > halo[1] + 1e-6:
                intruders.append(inst.getName())
                break
    report.check(not intruders, f"no cell inside a macro halo ({len(intruders)} found: {intruders[:5]})")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not: {unplaced[:5]})")


def check_pins(report, block, boxes):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    row_start = {"north": min(b[0] for b in boxes.values() if b[1] > middle),
                 "south": min(b[0] for b in boxes.values() if b[3] < middle)}
    expected = {}
    for side, (names, layer) in PIN_SIDES.items():
        for name in names:
            expected[name] = (side, layer)
    wrong = []
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in term.getBPins() for shape in pin.getBoxes()}
            if layers != {TOP_LAYER}:
                wrong.append(f"supply {name} has pins on {sorted(layers)}, plan: {TOP_LAYER}")
            continue
        if name not in expected:
            wrong.append(f"{name} has no side in the plan")
            continue
        side, layer = expected[name]
        pins = term.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                b = box(block, shape)
                on_edge = {"west": b[0] <= die[0] + 1e-6, "east": b[2] >= die[2] - 1e-6,
                           "south": b[1] <= die[1] + 1e-6, "north": b[3] >= die[3] - 1e-6}[side]
                if shape.getTechLayer().getName() != layer or not on_edge:
                    wrong.append(f"{name} on {shape.getTechLayer().getName()} at {b[0]:.2f} {b[1]:.2f}, plan: {side} {layer}")
                elif side in row_start and b[2] > row_start[side]:
                    wrong.append(f"{name} at x {b[0]:.2f}, east of the {side} macro row")
    missing = set(expected) - {term.getName() for term in block.getBTerms()}
    report.check(not missing, f"every planned port exists ({sorted(missing)[:5]} missing)")
    report.check(not wrong, f"pins on their planned edge and layer ({len(wrong)} off: {wrong[:5]})")


def check_layers(report, database, block):
    tech = database.getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    report.check(routing and routing[-1] == TOP_LAYER and not {"M8", "M9", "Pad"} & set(routing),
                 f"technology routing layers {routing[0]} to {routing[-1]}")
    # The via stacks leave short landing pads on M3 to M5; a strap is longer.
    off_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() in STRAP_LAYERS:
                    continue
                if microns(block, max(shape.getDX(), shape.getDY())) > LANDING_PAD_MAX:
                    off_layers.add(shape.getTechLayer().getName())
    report.check(not off_layers, f"supply straps only on {sorted(STRAP_LAYERS)} ({sorted(off_layers)} found)")


def check_macro_straps(report, block, boxes):
    straps = {"VDD": [], "VSS": []}
    for name in straps:
        for wire in block.findNet(name).getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == TOP_LAYER:
                    straps[name].append(box(block, shape))
    bare = []
    for (lane, lag), macro in boxes.items():
        for name, shapes in straps.items():
            if not any(s[0] >= macro[0] and s[2] <= macro[2] and s[1] <= macro[1] and s[3] >= macro[3] for s in shapes):
                bare.append(f"lane {lane} lag {lag} {name}")
    report.check(not bare, f"a VDD and a VSS {TOP_LAYER} strap cross every macro ({bare[:4]} missing)")


def strap_share(block, layer_name):
    """Fraction of the layer's track length that the supply straps cover or keep clear by spacing."""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    core = box(block, block.getCoreArea())
    vertical = layer.getDirection() == "VERTICAL"
    if vertical:
        origin, count, step = grid.getGridPatternX(0)
        span = core[3] - core[1]
    else:
        origin, count, step = grid.getGridPatternY(0)
        span = core[2] - core[0]
    origin, step = microns(block, origin), microns(block, step)
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    tracks = [origin + i * step for i in range(count) if low <= origin + i * step <= high]
    keepout = microns(block, layer.getSpacing()) + microns(block, layer.getWidth()) / 2
    covered = {}
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != layer_name:
                    continue
                b = box(block, shape)
                across = (b[0], b[2]) if vertical else (b[1], b[3])
                along = (b[3] - b[1]) if vertical else (b[2] - b[0])
                for index, track in enumerate(tracks):
                    if across[0] - keepout < track < across[1] + keepout:
                        covered[index] = min(span, covered.get(index, 0.0) + along)
    return sum(covered.values()) / (len(tracks) * span)


def check_straps(report, block):
    for layer in ("M6", "M7"):
        share = strap_share(block, layer)
        report.check(share <= STRAP_SHARE_MAX, f"straps take {100 * share:.1f}% of the {layer} tracks (limit {100 * STRAP_SHARE_MAX:.0f}%)")


def check_chains(report, block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
    report.check(scan_flops and not plain, f"{len(scan_flops)} scan flops, {len(plain)} flops without scan")
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print("note the chains are not stitched yet, so their lengths are not checked")
        return
    # Walk each chain from its scan input through SI pins, counting flops.
    longest = 0
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in"):
            continue
        net, length, seen = term.getNet(), 0, set()
        while net is not None:
            nexts = [it.getInst() for it in net.getITerms() if it.getMTerm().getName() == "SI"]
            if not nexts:
                buffers = [it.getInst() for it in net.getITerms() if it.isInputSignal()
                           and not it.getInst().getMaster().getName().startswith("SDF")]
                if len(buffers) != 1:
                    break
                out = [it for it in buffers[0].getITerms() if it.isOutputSignal()]
                net = out[0].getNet() if out else None
                continue
            flop = nexts[0]
            if flop.getName() in seen:
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        longest = max(longest, length)
    report.check(0 < longest <= CHAIN_MAX, f"longest chain {longest} flops (limit {CHAIN_MAX})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", default=str(PROJECT / "build/flow/3_4_detail_place.odb"))
    parser.add_argument("--floorplan", default=str(PROJECT / "build/flow/2_2_scan.odb"))
    options = parser.parse_args()
    report = Report()

    check_settings(report)

    _, start = load(options.floorplan)
    start_utilization = utilization(start)
    report.check(abs(start_utilization - START_UTILIZATION) <= START_TOLERANCE,
                 f"starting utilization {100 * start_utilization:.1f}% (target {100 * START_UTILIZATION:.0f}%)")

    database, block = load(options.placed)
    check_outline(report, block)
    placed_utilization = utilization(block)
    report.check(placed_utilization <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {100 * placed_utilization:.1f}% (at most {100 * PLACED_UTILIZATION_MAX:.0f}%)")
    boxes = check_macros(report, block)
    check_keepouts(report, block, boxes)
    check_pins(report, block, boxes)
    check_layers(report, database, block)
    check_straps(report, block)
    check_macro_straps(report, block, boxes)
    check_chains(report, block)

    if report.failures:
        print(f"check_floorplan: FAIL, {len(report.failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
