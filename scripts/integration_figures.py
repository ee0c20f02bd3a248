#!/usr/bin/env python3
"""Figures for the integration guide, read from the top's hand-off views.

Reads a views folder (as written by ``make views``): the abstract (outline, obstruction layers,
supply straps), the pin table (pin spans by group and edge) and the slow and fast timing models
(clock-tree paths by clock, setup and hold at the input groups, clock to output at the output
groups at a 2 fF load). Prints one line a figure. It judges nothing.

Usage: scripts/integration_figures.py build/views/wlp_top
"""

import csv
import re
import sys
from pathlib import Path

LOAD_FF = 2.0


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    layers = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", obs.group(1)))) if obs else []
    supplies = {}
    for name in ("VDD", "VSS"):
        block = re.search(rf"^\s*PIN\s+{name}\b(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not block:
            fail(f"no supply pin {name} in {path}")
        rects = []
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and layer == "M7":
                x0, y0, x1, y1 = map(float, found.groups())
                rects.append((x0, y0, x1, y1))
        # Straps: M7 shapes that run the outline's height
        height = float(size.group(2))
        straps = sorted({(x0, x1) for x0, y0, x1, y1 in rects if y1 - y0 >= 0.5 * height})
        supplies[name] = straps
    return float(size.group(1)), float(size.group(2)), layers, supplies


def read_pins(path):
    groups = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            if row["use"] != "SIGNAL":
                continue
            name = row["pin"]
            base = re.sub(r"\[\d+\]$", "", name)
            if base.startswith("batch"):
                key = ("record-batch port " + re.match(r"batch(\d+)", base).group(1), row["side"], row["layer"])
            elif base.startswith("se_clk") or base.startswith("se_rst_n"):
                key = ("record-batch port " + re.search(r"\[(\d+)\]", name).group(1), row["side"], row["layer"])
            elif base.startswith("launch"):
                key = ("launch port", row["side"], row["layer"])
            elif base in ("scan_in", "scan_out"):
                key = ("scan " + row["side"], row["side"], row["layer"])
            else:
                key = ("AXI, clocks and control", row["side"], row["layer"])
            x, y = float(row["x_um"]), float(row["y_um"])
            groups.setdefault(key, []).append((x, y))
    return groups


def read_lib(path):
    """Pins with their timing arcs: {pin: [(related, type, [values], index)]}"""
    text = path.read_text()
    pins = {}
    for found in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        start = found.end()
        depth = 1
        at = start
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        body = text[start:at]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            tables = []
            for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(\w+\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = re.search(r'values\("([^"]+)"\)', table.group(2))
                if not values:
                    fail(f"{path}: a table without values at pin {found.group(1)}")
                numbers = [float(v) for v in values.group(1).split(",")]
                loads = [float(v) for v in index.group(1).split(",")] if index else None
                tables.append((table.group(1), numbers, loads))
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[found.group(1)] = (direction.group(1) if direction else None, arcs)
    if not pins:
        fail(f"no pin in {path}")
    return pins


def at_load(numbers, loads):
    if loads is None or len(numbers) == 1:
        return numbers[0]
    for i in range(len(loads) - 1):
        if loads[i] <= LOAD_FF <= loads[i + 1]:
            share = (LOAD_FF - loads[i]) / (loads[i + 1] - loads[i])
            return numbers[i] + share * (numbers[i + 1] - numbers[i])
    return numbers[0]


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("batch") and base.endswith("_ready"):
        return "batchI_ready"
    if base.startswith("batch"):
        return "batchI_* inputs"
    if base == "launch_ready":
        return "launch_ready"
    if base.startswith("launch"):
        return "launch_* outputs"
    if base.startswith("axi"):
        return "axi_*"
    return None


def timing_figures(pins, corner):
    clocks = {}
    figures = {}
    for name, (direction, arcs) in pins.items():
        for related, kind, tables in arcs:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [t[1][0] for t in tables]
                clock = re.sub(r"\[\d+\]$", "[i]", name)
                entry = clocks.setdefault(clock, [float("inf"), float("-inf")])
                if kind == "min_clock_tree_path":
                    entry[0] = min(entry[0], min(values))
                else:
                    entry[1] = max(entry[1], max(values))
                continue
            group = pin_group(name)
            if group is None or related is None or related == "scan_clk":
                continue
            if kind in ("setup_rising", "hold_rising"):
                values = [v for t in tables for v in t[1]]
                label = (group, direction, kind.split("_")[0])
            elif kind == "rising_edge":
                values = [at_load(t[1], t[2]) for t in tables if t[0] in ("cell_rise", "cell_fall")]
                label = (group, direction, "clock to output")
            else:
                continue
            entry = figures.setdefault(label, [float("inf"), float("-inf")])
            entry[0] = min(entry[0], min(values))
            entry[1] = max(entry[1], max(values))
    for clock, (low, high) in sorted(clocks.items()):
        print(f"{corner} clock-tree paths {clock}: {low:.1f} to {high:.1f} ps")
    for (group, direction, kind), (low, high) in sorted(figures.items()):
        print(f"{corner} {group} ({direction}) {kind}: {low:.1f} to {high:.1f} ps")


def main():
    if len(sys.argv) != 2:
        fail("usage: integration_figures.py VIEWS_DIR")
    views = Path(sys.argv[1])
    for name in ("wlp_top.lef", "wlp_top_pins.csv", "wlp_top_slow.lib", "wlp_top_fast.lib"):
        if not (views / name).is_file():
            fail(f"missing {views / name}")
    width, height, layers, supplies = read_lef(views / "wlp_top.lef")
    print(f"outline: {width:.3f} x {height:.3f} um, {width * height:,.0f} um2, aspect {width / height:.3f}:1")
    print(f"obstruction layers: {' '.join(layers)}")
    for name, straps in supplies.items():
        if not straps:
            fail(f"no M7 strap in supply pin {name}")
        widths = sorted({round(x1 - x0, 3) for x0, x1 in straps})
        pitch = (straps[-1][0] - straps[0][0]) / (len(straps) - 1) if len(straps) > 1 else 0
        print(f"supply {name}: {len(straps)} M7 straps, width {widths} um, first at x {straps[0][0]:.3f}, pitch {pitch:.3f} um")
    for (group, side, layer), points in sorted(read_pins(views / "wlp_top_pins.csv").items()):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        print(f"pins {group}: {len(points)} on {side} {layer}, x {min(xs):.3f} to {max(xs):.3f}, y {min(ys):.3f} to {max(ys):.3f}")
    timing_figures(read_lib(views / "wlp_top_slow.lib"), "SS")
    timing_figures(read_lib(views / "wlp_top_fast.lib"), "FF")


if __name__ == "__main__":
    main()
