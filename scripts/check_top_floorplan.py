#!/usr/bin/env python3
"""Holds the placed top and its flow settings to the top's floorplan targets."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline_limits import outline_goals  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PARTITION = "cfr_channel"
KEEPOUT_UM = 40.0
MAX_CHANNEL_UM = 12.0


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("  ok   " if condition else "  FAIL ") + message)
        if not condition:
            self.failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def pin_boxes(bterm):
    return [(box.getTechLayer().getName(),) + box_of(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_top(block, settings, checks):
    units = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    print("outline")
    goals = outline_goals("cfr_top")
    aspect = goals["die_aspect_ratio"]
    checks.expect(aspect["min"] <= width / height <= aspect["max"],
                  f"block {width:.3f} x {height:.3f} um, {width / height:.2f}:1, from {aspect['min']} to {aspect['max']}")
    area_limit = goals["die_area_um2"]["max"]
    checks.expect(width * height <= area_limit, f"die area {width * height:,.1f} um2, at most {area_limit:,}")

    print("partitions")
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getBBox().xMin())
    checks.expect(len(partitions) == 4, f"{len(partitions)} partitions, wanted 4")
    checks.expect(all(inst.getOrient() == "R0" for inst in partitions), "every partition R0")
    checks.expect(len({inst.getBBox().yMin() for inst in partitions}) == 1, "partitions in one row")
    names = [inst.getName() for inst in partitions]
    checks.expect(names == sorted(names, key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]),
                  "partitions in order from west to east: " + " ".join(names))
    channels = []
    for west, east in zip(partitions, partitions[1:]):
        channels.append((east.getBBox().xMin() - west.getBBox().xMax()) / units)
    checks.expect(channels and max(channels) <= MAX_CHANNEL_UM,
                  "channels between partitions " + ", ".join(f"{c:.3f}" for c in channels) + f" um, at most {MAX_CHANNEL_UM}")

    print("pulse SRAMs")
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram7_")]
    checks.expect(len(srams) == 8, f"{len(srams)} SRAMs, wanted 8")
    checks.expect(all(inst.getOrient() == "R0" for inst in srams), "every SRAM R0, pins facing west")
    spans = []
    for index, inst in enumerate(partitions):
        box = inst.getBBox()
        east_edge = partitions[index + 1].getBBox().xMin() if index + 1 < len(partitions) else box.xMax() + round(MAX_CHANNEL_UM * units)
        spans.append((inst, box.xMax(), east_edge))
    outside = []
    per_channel = {inst.getName(): 0 for inst in partitions}
    for sram in srams:
        box = sram.getBBox()
        home = [inst for inst, x0, x1 in spans if box.xMin() >= x0 and box.xMax() <= x1]
        if home:
            per_channel[home[0].getName()] += 1
        else:
            outside.append(sram.getName())
    checks.expect(not outside, "every SRAM in the channel east of a partition" + (": " + ", ".join(outside) if outside else ""))
    checks.expect(len(set(per_channel.values())) == 1, "SRAMs per channel " + ", ".join(f"{k} {v}" for k, v in per_channel.items()))

    print("macros")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    inside = all(box_of(m.getBBox())[0] >= die[0] and box_of(m.getBBox())[2] <= die[2] and
                 box_of(m.getBBox())[1] >= die[1] and box_of(m.getBBox())[3] <= die[3] for m in macros)
    checks.expect(inside, "every macro inside the die")
    clashes = [f"{a.getName()}/{b.getName()}" for i, a in enumerate(macros) for b in macros[i + 1:]
               if overlaps(box_of(a.getBBox()), box_of(b.getBBox()))]
    checks.expect(not clashes, "no macros overlap" + (": " + ", ".join(clashes[:4]) if clashes else ""))
    checks.expect(all(m.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for m in macros), "every macro fixed")

    print("PLL keep-out")
    keepout = (die[2] - round(KEEPOUT_UM * units), die[1], die[2], die[1] + round(KEEPOUT_UM * units))
    blockages = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    checks.expect(any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3] for b in blockages),
                  "hard placement blockage over the 40 x 40 um south-east corner")
    routing_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box_of(box)[0] <= keepout[0] and box_of(box)[1] <= keepout[1] and box_of(box)[2] >= keepout[2] and box_of(box)[3] >= keepout[3]:
            blocked.add(box.getTechLayer().getName())
    missing = [layer for layer in routing_layers if layer not in blocked]
    checks.expect(not missing, "routing obstruction on every layer" + (": missing " + ", ".join(missing) if missing else ""))
    intruders = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), keepout)]
    checks.expect(not intruders, "no cell in the keep-out" + (": " + ", ".join(intruders[:5]) if intruders else ""))
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keepout)]
    checks.expect(not rows, "no row in the keep-out")
    wires = sum(1 for net in block.getNets() for swire in net.getSWires() for wire in swire.getWires()
                if overlaps(box_of(wire), keepout))
    checks.expect(wires == 0, f"{wires} supply wires in the keep-out")

    print("pins")
    partition_span = {}
    for inst in partitions:
        index = re.search(r"(\d+)$", inst.getName())
        if index:
            partition_span[int(index.group(1))] = (inst.getBBox().xMin(), inst.getBBox().xMax())
    south_top = min(inst.getBBox().yMin() for inst in partitions) if partitions else die[3]
    centre = (partitions[1].getBBox().xMax(), partitions[2].getBBox().xMin()) if len(partitions) == 4 else (0, 0)
    misplaced = []
    signal_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            misplaced.append(f"{name} (unplaced)")
            continue
        for layer, x0, y0, x1, y1 in boxes:
            signal_layers.add(layer)
            link = re.match(r"rx(?:clk)?(\d)", name)
            interpolator = re.match(r"tx(\d)_", name)
            if link:
                span = partition_span.get(int(link.group(1)), (0, 0))
                good = y1 == die[3] and x0 >= span[0] and x1 <= span[1]
            elif interpolator:
                span = partition_span.get(int(interpolator.group(1)), (0, 0))
                good = y0 == die[1] and x0 >= span[0] and x1 <= span[1]
            elif name in ("coreclk", "core_rst_n", "sysref"):
                good = y0 == die[1] and x0 >= centre[0] and x1 <= centre[1]
            elif re.match(r"(regclk|reg_|scan_)", name):
                good = x0 == die[0] and y1 <= south_top
            else:
                good = False
            if not good:
                misplaced.append(name)
    checks.expect(not misplaced, "rx over, tx under their partition; coreclk, core_rst_n, sysref south centre; "
                  "register and scan ports west in the south strip" + (": " + ", ".join(misplaced[:8]) if misplaced else ""))

    print("layers")
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    checks.expect(top_layer == "M7", f"MAX_ROUTING_LAYER is {top_layer or 'unset'}, wanted M7")
    highest = max((LAYER_ORDER.index(layer) for layer in signal_layers), default=0)
    checks.expect(highest <= LAYER_ORDER.index("M7"), f"signal pins on {', '.join(sorted(signal_layers))}, none above M7")
    supply_pins = set()
    supply_above = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            supply_pins.update(box[0] for box in pin_boxes(bterm))
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and LAYER_ORDER.index(wire.getTechLayer().getName()) > LAYER_ORDER.index("M7"):
                    supply_above.add(wire.getTechLayer().getName())
    checks.expect(supply_pins == {"M7"}, f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}, wanted M7 only")
    checks.expect(not supply_above, "no supply wire above M7" + (": " + ", ".join(sorted(supply_above)) if supply_above else ""))

    print("utilisation")
    core = block.getCoreArea()
    free = core.dx() * core.dy() - sum(m.getBBox().getDX() * m.getBBox().getDY() for m in macros)
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().isFiller())
    print(f"  note standard cells {cells / units / units:.0f} um2, {100.0 * cells / free:.1f}% of the core outside the macros")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the top's ORFS config.mk")
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.exists(path):
            print(f"check_top_floorplan: FAIL {path} does not exist")
            sys.exit(1)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    checks = Checks()
    print(f"check_top_floorplan: {args.odb}")
    check_top(block, flow_settings(args.config), checks)

    if checks.failures:
        print(f"check_top_floorplan: FAIL, {len(checks.failures)} of the targets missed")
        sys.exit(1)
    print("check_top_floorplan: PASS")


main()
