"""Picture of the top's routing congestion east of ch2, from congestion.tcl's gcell dump."""

import csv
import struct
import sys
import zlib
from pathlib import Path

SCALE = 2
MASKED = (60, 60, 60)
OVERFLOW = (255, 0, 255)
OUTLINE = {"partition": (255, 255, 255), "sram": (0, 255, 255), "keepout": (255, 0, 0)}


def colour(ratio):
    # blue at 0, green at 50%, yellow at 75%, red at 100%
    stops = [(0.0, (0, 0, 160)), (0.5, (0, 180, 0)), (0.75, (230, 230, 0)), (1.0, (230, 0, 0))]
    ratio = max(0.0, min(1.0, ratio))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def render(cells, outlines, layers, window, scale, path):
    x_low, y_low, x_high, y_high = window
    cells = [c for c in cells if x_low <= float(c["x0"]) < x_high and y_low <= float(c["y0"]) < y_high]
    xs = sorted({float(cell["x0"]) for cell in cells})
    ys = sorted({float(cell["y0"]) for cell in cells})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    width, height = len(xs) * scale, len(ys) * scale
    pixels = [[MASKED] * width for _ in range(height)]
    x_min, y_max = xs[0], max(float(cell["y1"]) for cell in cells)
    x_max = max(float(cell["x1"]) for cell in cells)
    pitch = float(cells[0]["x1"]) - float(cells[0]["x0"])

    # Partitions and the keep-out are blocked below M7, so they stay grey
    masks = [o for o in outlines if o["kind"] in ("partition", "keepout")]

    def masked(x, y):
        return any(float(o["x0"]) <= x < float(o["x1"]) and float(o["y0"]) <= y < float(o["y1"]) for o in masks)

    for cell in cells:
        x0, y0 = float(cell["x0"]), float(cell["y0"])
        cx, cy = (x0 + float(cell["x1"])) / 2, (y0 + float(cell["y1"])) / 2
        if masked(cx, cy):
            continue
        usage = sum(float(cell[f"{layer}_usage"]) for layer in layers)
        capacity = sum(float(cell[f"{layer}_capacity"]) for layer in layers)
        over = any(float(cell[f"{layer}_usage"]) > float(cell[f"{layer}_capacity"]) for layer in layers)
        rgb = OVERFLOW if over else colour(usage / capacity if capacity else 1.0)
        i, j = column[x0], len(ys) - 1 - row[y0]
        for dy in range(scale):
            for dx in range(scale):
                pixels[j * scale + dy][i * scale + dx] = rgb

    def to_pixel(x, y):
        return (min(width - 1, max(0, round((x - x_min) / pitch * scale))),
                min(height - 1, max(0, round((y_max - y) / pitch * scale))))

    for outline in outlines:
        rgb = OUTLINE.get(outline["kind"])
        if rgb is None:
            continue
        x0, y0, x1, y1 = (float(outline[k]) for k in ("x0", "y0", "x1", "y1"))
        if x1 <= x_min or x0 >= x_max or y1 <= y_low or y0 >= y_max:
            continue
        left, top = to_pixel(max(x0, x_min), min(y1, y_max))
        right, bottom = to_pixel(min(x1, x_max), max(y0, y_low))
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = rgb
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = rgb

    write_png(path, width, height, pixels)
    print(f"{path}: {width} x {height} px, {scale} px per {pitch:.3f} um gcell, "
          f"x {x_min:.1f}-{x_max:.1f} um, y {y_low:.1f}-{y_max:.1f} um")


def main():
    reports = Path(sys.argv[1])
    with open(reports / "congestion_east.csv") as handle:
        cells = list(csv.DictReader(handle))
    with open(reports / "congestion_outlines.csv") as handle:
        outlines = list(csv.DictReader(handle))
    if not cells:
        sys.exit("congestion_image.py: no gcell in congestion_east.csv")
    layers = [key[:-6] for key in cells[0] if key.endswith("_usage")]
    channel = next((o for o in outlines if o["name"] == "ch3_channel"), None)
    if channel is None:
        sys.exit("congestion_image.py: no ch3_channel region in congestion_outlines.csv")

    # East half, then ch3's channel and the keep-out close up
    render(cells, outlines, layers, (0.0, 0.0, 1e9, 1e9), 2, reports / "congestion_east.png")
    render(cells, outlines, layers, (float(channel["x0"]) - 6.0, 0.0, 1e9, 90.0), 8,
           reports / "congestion_keepout.png")


if __name__ == "__main__":
    main()
