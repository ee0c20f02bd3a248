"""Bin a detailed router's violation report by square tiles of the die, and count its types.

Usage: python3 scripts/drc_tiles.py REPORT [TILE_UM] [COUNT]
"""
import collections
import re
import sys


def main():
    report = sys.argv[1]
    tile = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 8
    tiles = collections.Counter()
    kinds = collections.Counter()
    kind = None
    box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    with open(report) as lines:
        for line in lines:
            found = re.match(r"\s*violation type:\s*(.*)", line)
            if found:
                kind = found.group(1).strip()
                continue
            found = box.search(line)
            if found:
                x = (float(found.group(1)) + float(found.group(3))) / 2
                y = (float(found.group(2)) + float(found.group(4))) / 2
                tiles[(int(x // tile), int(y // tile))] += 1
                kinds[(kind, found.group(5))] += 1
    if not tiles:
        sys.exit(f"{report}: no violation read")
    print(f"{sum(tiles.values())} violations")
    for (column, row), number in tiles.most_common(count):
        print(f"tile x {column * tile:5.0f}-{(column + 1) * tile:5.0f} y {row * tile:5.0f}-{(row + 1) * tile:5.0f}: {number}")
    for (name, layer), number in kinds.most_common(count):
        print(f"{name} on {layer}: {number}")


if __name__ == "__main__":
    main()
