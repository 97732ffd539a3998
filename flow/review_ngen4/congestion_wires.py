"""Wire demand by region and the nets across the cuts beside the PLL keep-out, from the route guides."""

import csv
import re
import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict
from pathlib import Path

VERTICAL = {"M3", "M5", "M7"}
HORIZONTAL = {"M2", "M4", "M6"}
DBU = 1000


def read_guides(path):
    guides = defaultdict(list)
    net = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line == "(":
            continue
        if line == ")":
            net = None
            continue
        fields = line.split()
        if net is None:
            net = line
        elif len(fields) == 5 and re.fullmatch(r"M\d+", fields[4]):
            guides[net].append((*(int(v) / DBU for v in fields[:4]), fields[4]))
        else:
            sys.exit(f"congestion_wires.py: unreadable guide line in {path}: {line}")
    return guides


def main():
    reports = Path(sys.argv[1])
    guides = read_guides(reports / "congestion_review.guide")
    if not guides:
        sys.exit("congestion_wires.py: no net in congestion_review.guide")
    with open(reports / "congestion_east.csv") as handle:
        cells = list(csv.DictReader(handle))
    with open(reports / "congestion_outlines.csv") as handle:
        regions = {o["name"]: tuple(float(o[k]) for k in ("x0", "y0", "x1", "y1"))
                   for o in csv.DictReader(handle) if o["kind"] == "region"}
    if not cells or not regions:
        sys.exit("congestion_wires.py: empty gcell or region table")
    layers = [key[:-6] for key in cells[0] if key.endswith("_usage")]
    dbu = DBU

    # Gcells by lower-left corner, in integer nanometres to avoid float keys
    def key(value):
        return round(value * dbu)

    xs = sorted({key(float(c["x0"])) for c in cells})
    ys = sorted({key(float(c["y0"])) for c in cells})
    gcell = key(float(cells[0]["x1"])) - key(float(cells[0]["x0"]))
    table = {(key(float(c["x0"])), key(float(c["y0"]))): c for c in cells}

    def region_of(x, y):
        return [name for name, (x0, y0, x1, y1) in regions.items()
                if key(x0) <= x + gcell // 2 < key(x1) and key(y0) <= y + gcell // 2 < key(y1)]

    # Guides lie on the gcell grid, so a corner off the grid means the units are wrong
    grid_x, grid_y = set(xs), set(ys)
    for boxes in guides.values():
        for x0, y0, x1, y1, layer in boxes:
            if key(x0) >= xs[0] and (key(x0) not in grid_x or key(y0) not in grid_y):
                sys.exit(f"congestion_wires.py: guide corner ({x0}, {y0}) is off the gcell grid")

    # Wire demand: one track for each net guide that covers a gcell on a layer
    wires = defaultdict(int)
    for boxes in guides.values():
        for x0, y0, x1, y1, layer in boxes:
            if layer not in layers:
                continue
            for x in xs[bisect_left(xs, key(x0)):bisect_left(xs, key(x1))]:
                for y in ys[bisect_left(ys, key(y0)):bisect_left(ys, key(y1))]:
                    for name in region_of(x, y):
                        wires[name, layer] += 1

    totals = defaultdict(lambda: [0.0, 0.0])
    for (x, y), cell in table.items():
        for name in region_of(x, y):
            for layer in layers:
                totals[name, layer][0] += float(cell[f"{layer}_usage"])
                totals[name, layer][1] += float(cell[f"{layer}_capacity"])

    lines = ["Wire demand by region: wires are guide tracks of routed nets, blocked is usage less wires",
             f"{'region':30s} {'layer':5s} {'capacity':>9s} {'wires':>7s} {'wire%':>6s} {'blocked%':>8s} {'free%':>6s}"]
    for name in regions:
        for layer in layers:
            usage, capacity = totals[name, layer]
            if capacity == 0:
                continue
            wire = wires[name, layer]
            lines.append(f"{name:30s} {layer:5s} {capacity:9.0f} {wire:7d} {100 * wire / capacity:6.1f} "
                         f"{100 * (usage - wire) / capacity:8.1f} {100 * (capacity - usage) / capacity:6.1f}")

    # Cuts on gcell boundaries. A net crosses when one of its guides on a layer of the
    # crossing direction spans the line inside the cut's extent.
    def boundary(values, value):
        return min(values, key=lambda v: abs(v - key(value)))

    channel = regions["ch3_channel"]
    column = regions["column_above_keepout"]
    cuts = [
        ("into ch3's channel from the south strip", "y", channel[1], channel[0], channel[2]),
        ("north past the keep-out in ch3's channel", "y", column[1], channel[0], channel[2]),
        ("east into the column above the keep-out", "x", column[0], column[1], column[3]),
    ]
    lines += ["", "Nets across cuts: tracks are the crossing layers' capacity along the cut, and by layer",
              "the nets across and the tracks left free after routing",
              f"{'cut':42s} {'at um':>8s} {'from':>8s} {'to':>8s} {'nets':>5s} {'tracks':>7s} {'use%':>6s}  nets/free"]
    for label, axis, at, start, end in cuts:
        line = boundary(ys if axis == "y" else xs, at)
        crossing = VERTICAL if axis == "y" else HORIZONTAL
        per_layer = defaultdict(int)
        nets = 0
        for boxes in guides.values():
            hit = set()
            for x0, y0, x1, y1, layer in boxes:
                if layer not in crossing:
                    continue
                low, high, lo_span, hi_span = (y0, y1, x0, x1) if axis == "y" else (x0, x1, y0, y1)
                if key(low) < line < key(high) and key(lo_span) < key(end) and key(hi_span) > key(start):
                    hit.add(layer)
            for layer in hit:
                per_layer[layer] += 1
            nets += bool(hit)
        tracks = defaultdict(float)
        usage = defaultdict(float)
        span = [v for v in (xs if axis == "y" else ys) if key(start) <= v + gcell // 2 < key(end)]
        for v in span:
            cell = table.get((v, line) if axis == "y" else (line, v))
            if cell is None:
                sys.exit(f"congestion_wires.py: no gcell at the cut '{label}'")
            for layer in crossing:
                tracks[layer] += float(cell[f"{layer}_capacity"])
                usage[layer] += float(cell[f"{layer}_usage"])
        total = sum(tracks.values())
        layers_text = " ".join(f"{layer}:{per_layer[layer]}/{tracks[layer] - usage[layer]:.0f}"
                               for layer in sorted(crossing))
        lines.append(f"{label:42s} {line / dbu:8.3f} {start:8.3f} {end:8.3f} {nets:5d} {total:7.0f} "
                     f"{100 * sum(usage.values()) / total if total else 0:6.1f}  {layers_text}")

    out = reports / "congestion_wires.txt"
    out.write_text("\n".join(lines) + "\n")
    print(out.read_text(), end="")


if __name__ == "__main__":
    main()
