#!/usr/bin/env python3
# Congestion map picture

import argparse
import csv
import struct
import zlib


def read_cells(path):
    cells = []
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for x0, y0, x1, y1, value in rows:
            cells.append((float(x0), float(y0), float(x1), float(y1), float(value)))
    if not cells:
        raise SystemExit(f"congestion_map: no routing cells in {path}")
    return cells


def colour(value):
    # Blue at 0%, green at 50%, red at 100%, white over capacity
    if value is None:
        return (0, 0, 0)
    if value >= 100.0:
        return (255, 255, 255)
    share = value / 100.0
    return (int(255 * min(1.0, 2 * share)), int(255 * (1.0 - abs(2 * share - 1.0))), int(255 * max(0.0, 1.0 - 2 * share)))


def panel(cells, scale):
    width = int(max(cell[2] for cell in cells) * scale) + 1
    height = int(max(cell[3] for cell in cells) * scale) + 1
    grid = [[None] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        for y in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                row = grid[height - 1 - y]
                row[x] = value if row[x] is None else max(row[x], value)
    return grid


def write_png(path, rows, width):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Stack per-layer congestion maps into one picture")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("maps", nargs="+", help="congestion CSV files, drawn top to bottom")
    args = parser.parse_args()

    # Stack the panels with a grey gap between them
    panels = []
    for path in args.maps:
        print(f"congestion_map: drawing {path}")
        panels.append(panel(read_cells(path), args.scale))
    width = max(len(grid[0]) for grid in panels)
    grey = [60, 60, 60]
    rows = []
    for index, grid in enumerate(panels):
        if index:
            rows.extend([grey * width for _ in range(8)])
        for line in grid:
            row = []
            for value in line:
                row.extend(colour(value))
            rows.append(row + grey * (width - len(line)))
    write_png(args.out, rows, width)
    print(f"congestion_map: wrote {args.out}, {width} x {len(rows)} pixels")


if __name__ == "__main__":
    main()
