#!/usr/bin/env python3
"""Partition utilization, channels between partitions and block outline from the routed databases."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline_limits import outline_goals  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "cfr_channel"


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Fillers and decaps (CORE SPACER) are left out, taps are counted
def utilization(block):
    core = block.getCoreArea()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
            continue
        cells += master.getWidth() * master.getHeight()
    units = block.getDbUnitsPerMicron()
    return cells / units / units, core.dx() * core.dy() / units / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "channel"), default="top")
    parser.add_argument("--channel-odb", default=os.path.join(ROOT, "build/chflow/results/asap7/cfr_channel/base/6_final.odb"))
    parser.add_argument("--top-odb", default=os.path.join(ROOT, "build/topflow/results/asap7/cfr_top/base/6_final.odb"))
    parser.add_argument("--utilization", type=float, default=58.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--max-channel", type=float, default=12.0)
    args = parser.parse_args()

    databases = [args.channel_odb] + ([args.top_odb] if args.level == "top" else [])
    missing = [path for path in databases if not os.path.isfile(path)]
    if missing:
        print("measure_outline: FAIL missing " + ", ".join(missing))
        sys.exit(1)

    rows = []
    failures = []

    # Partition
    block = load(args.channel_odb)
    cells, core = utilization(block)
    used = 100.0 * cells / core
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    result = "pass" if low <= used <= high else "FAIL"
    rows.append(("partition standard cells", f"{cells:.1f} um2", "", ""))
    rows.append(("partition core", f"{core:.1f} um2", "", ""))
    rows.append(("partition utilization", f"{used:.2f} %", f"{low:g} to {high:g} %", result))
    if result == "FAIL":
        failures.append(f"partition utilization {used:.2f}% outside {low:g} to {high:g}%")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    area = die.dx() * die.dy() / units / units
    area_limit = outline_goals("cfr_channel")["die_area_um2"]["max"]
    result = "pass" if area <= area_limit else "FAIL"
    rows.append(("partition die", f"{die.dx() / units:.3f} x {die.dy() / units:.3f}", "", ""))
    rows.append(("partition die area", f"{area:.1f} um2", f"at most {area_limit:,}", result))
    if result == "FAIL":
        failures.append(f"partition die area {area:.1f} um2 over {area_limit:,}")

    # Top
    if args.level == "top":
        block = load(args.top_odb)
        units = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                            key=lambda inst: inst.getBBox().xMin())
        if len(partitions) != 4:
            failures.append(f"{len(partitions)} {PARTITION} instances in the top, expected 4")
        for west, east in zip(partitions, partitions[1:]):
            width = (east.getBBox().xMin() - west.getBBox().xMax()) / units
            result = "pass" if width <= args.max_channel else "FAIL"
            rows.append((f"channel {west.getName()} to {east.getName()}", f"{width:.3f} um",
                         f"at most {args.max_channel:g} um", result))
            if result == "FAIL":
                failures.append(f"channel {west.getName()} to {east.getName()} {width:.3f} um over {args.max_channel:g} um")
        width = die.dx() / units
        height = die.dy() / units
        rows.append(("die width", f"{width:.3f} um", "", ""))
        rows.append(("die height", f"{height:.3f} um", "", ""))
        goals = outline_goals("cfr_top")
        area_limit = goals["die_area_um2"]["max"]
        result = "pass" if width * height <= area_limit else "FAIL"
        rows.append(("die area", f"{width * height:.1f} um2", f"at most {area_limit:,}", result))
        if result == "FAIL":
            failures.append(f"block die area {width * height:.1f} um2 over {area_limit:,}")
        aspect = goals["die_aspect_ratio"]
        result = "pass" if aspect["min"] <= width / height <= aspect["max"] else "FAIL"
        rows.append(("aspect ratio", f"{width / height:.3f}:1", f"{aspect['min']} to {aspect['max']}", result))
        if result == "FAIL":
            failures.append(f"block aspect ratio {width / height:.3f} outside {aspect['min']} to {aspect['max']}")

    print(f"{'figure':<28} {'measured':>14}  {'limit':<18} result")
    for name, value, limit, result in rows:
        print(f"{name:<28} {value:>14}  {limit:<18} {result}")
    for failure in failures:
        print(f"measure_outline: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("measure_outline: PASS")


main()
