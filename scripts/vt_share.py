#!/usr/bin/env python3
"""Threshold-voltage flavour share of the standard cells in a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="limit in percent of cells")
    arguments = parser.parse_args()

    failed = False
    for netlist in arguments.netlists:
        path = Path(netlist)
        if not path.is_file():
            print(f"vt_share: FAIL missing {path}")
            failed = True
            continue
        flavours = Counter()
        for line in path.read_text().splitlines():
            match = CELL.match(line)
            if match and not match.group(1).startswith(PHYSICAL):
                flavours[match.group(2)] += 1
        total = sum(flavours.values())
        if not total:
            print(f"vt_share: FAIL no standard cells found in {path}")
            failed = True
            continue
        share = 100.0 * flavours["SL"] / total
        verdict = "PASS" if share <= arguments.max_slvt else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{path}: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} "
              f"({share:.1f}%, at most {arguments.max_slvt:g}%) {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
