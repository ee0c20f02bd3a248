#!/usr/bin/env python3
"""IR drop summed over the levels"""

import argparse
import json
import os
import re
import sys


class CannotRun(Exception):
    pass


def rail_drops(path):
    """Drop in percent of the supply for each rail of one level's sign-off run"""
    if not os.path.isfile(path):
        raise CannotRun(f"no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")

    # Take each rail's item, or the level's worst figure for every rail when the items are missing
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
        elif found:
            raise CannotRun(f"{path}: {item['name']} has no value ({item.get('text', '')})")
    if not drops:
        figure = report.get("figures", {}).get("ir_drop_pct")
        figure = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(figure, (int, float)):
            raise CannotRun(f"{path} gives no ir_drop_pct")
        drops["worst"] = float(figure)
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="report.json of each level")
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()
    name = "ir_drop"

    try:
        # Read each level's drops
        levels = []
        for path in arguments.report:
            level, drops = rail_drops(path)
            print(f"ir_drop: {level}: " + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items())))
            levels.append(drops)

        # Add the levels rail by rail; a level with one worst figure counts it on every rail
        rails = sorted({rail for drops in levels for rail in drops if rail != "worst"}) or ["worst"]
        sums = {}
        for rail in rails:
            sums[rail] = 0.0
            for path, drops in zip(arguments.report, levels):
                if rail not in drops and "worst" not in drops:
                    raise CannotRun(f"{path} has no drop on {rail}")
                sums[rail] += drops.get(rail, drops.get("worst"))
            print(f"ir_drop: {rail} summed over {len(levels)} levels {sums[rail]:.3f}%")

        rail, worst = max(sums.items(), key=lambda entry: entry[1])
        figure = f"{worst:.3f}% on {rail} (under {arguments.limit:g}%)"
        if worst >= arguments.limit:
            print(f"FAIL {name}: {figure}")
            return 1
        print(f"PASS {name}: {figure}")
        return 0

    except (CannotRun, ValueError, OSError) as error:
        print(f"FAIL {name}: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
