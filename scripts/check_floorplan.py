#!/usr/bin/env python3
"""Holds a placed database and its flow settings to the floorplan targets of its level."""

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


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pin_box(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def edge_of(box, die):
    layer, x0, y0, x1, y1 = box
    if y1 == die.yMax():
        return "north"
    if y0 == die.yMin():
        return "south"
    if x1 == die.xMax():
        return "east"
    if x0 == die.xMin():
        return "west"
    return "inside"


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("  ok   " if condition else "  FAIL ") + message)
        if not condition:
            self.failures.append(message)


def utilisation(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight()
    return 100.0 * cell_area / core_area


def check_channel(block, settings, checks, args):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / units
    height = die.dy() / units

    print("outline")
    checks.expect(2.0 <= height / width <= 2.6, f"partition is tall: {width:.3f} x {height:.3f} um, 1:{height / width:.2f}")
    area_limit = outline_goals("cfr_channel")["die_area_um2"]["max"]
    checks.expect(width * height <= area_limit, f"die area {width * height:,.1f} um2, at most {area_limit:,}")
    used = utilisation(block)
    checks.expect(used <= args.max_utilisation,
                  f"utilisation {used:.1f}% of the core, at most {args.max_utilisation:.0f}%")

    print("pins")
    sides = {
        "north": [r"rx_.*", r"rxclk", r"rx_rst_n"],
        "south": [r"tx_.*", r"coreclk", r"core_rst_n", r"align_.*", r"cfg_.*", r"stat_.*", r"scan_.*"],
        "east": [r"pm_.*"],
    }
    misplaced = []
    signal_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in sides.items() if any(re.fullmatch(p + r"(\[\d+\])?", name) for p in patterns)]
        boxes = pin_box(bterm)
        if not wanted or not boxes:
            misplaced.append(f"{name} (no side)")
            continue
        for box in boxes:
            signal_layers.add(box[0])
            if edge_of(box, die) != wanted[0]:
                misplaced.append(f"{name} on {edge_of(box, die)}, wanted {wanted[0]}")
    checks.expect(not misplaced, "every port on its edge" + (": " + ", ".join(misplaced[:8]) if misplaced else ""))

    generators = len([b for b in block.getBTerms() if re.fullmatch(r"pm_read\[\d+\]", b.getName())])
    stage1 = (generators + 1) // 2
    wrong_half = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"pm_(data|addr|read)\[(\d+)\]", bterm.getName())
        if not match:
            continue
        width_of = {"data": 21, "addr": 6, "read": 1}[match.group(1)]
        generator = int(match.group(2)) // width_of
        for box in pin_box(bterm):
            centre = (box[2] + box[4]) / 2 / units
            upper = centre > height / 2
            if upper != (generator < stage1):
                wrong_half.append(bterm.getName())
    checks.expect(not wrong_half, f"stage 1 generators' pins in the upper half, stage 2's in the lower ({generators} generators)"
                  + (": " + ", ".join(wrong_half[:8]) if wrong_half else ""))

    print("layers")
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    checks.expect(top_layer == args.top_layer, f"MAX_ROUTING_LAYER is {top_layer or 'unset'}, wanted {args.top_layer}")
    highest = max((LAYER_ORDER.index(layer) for layer in signal_layers), default=0)
    checks.expect(highest <= LAYER_ORDER.index(args.top_layer),
                  f"signal pins on {', '.join(sorted(signal_layers))}, none above {args.top_layer}")

    supply_layers = set()
    strap_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for box in pin_box(bterm):
                supply_layers.add(box[0])
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    strap_layers.add(wire.getTechLayer().getName())
    checks.expect(supply_layers == {args.supply_layer},
                  f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}, wanted {args.supply_layer} only")
    checks.expect(strap_layers and max(LAYER_ORDER.index(layer) for layer in strap_layers) <= LAYER_ORDER.index(args.top_layer),
                  f"power grid on {', '.join(sorted(strap_layers)) or 'nothing'}, none above {args.top_layer}")

    print("macros")
    macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    checks.expect(not macros, "no macro inside the partition" + (": " + ", ".join(macros) if macros else ""))

    if args.scan:
        print("scan")
        plain = []
        scan = 0
        for inst in block.getInsts():
            master = inst.getMaster().getName()
            if re.match(r"DFF", master):
                plain.append(inst.getName())
            elif re.match(r"SDF", master):
                scan += 1
        checks.expect(not plain, f"{scan} scan flops, {len(plain)} plain flops left"
                      + (": " + ", ".join(plain[:5]) if plain else ""))


LEVELS = {"channel": check_channel}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--max-utilisation", type=float, default=58.0)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--supply-layer", default="M6")
    parser.add_argument("--scan", action="store_true", help="every flop must be a scan flop")
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL {path} does not exist")
            sys.exit(1)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    checks = Checks()
    print(f"check_floorplan: {args.level} {args.odb}")
    LEVELS[args.level](block, flow_settings(args.config), checks, args)

    if checks.failures:
        print(f"check_floorplan: FAIL, {len(checks.failures)} of the targets missed")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
