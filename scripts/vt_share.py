#!/usr/bin/env python3
"""Cells by threshold voltage"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOOL = "vt share"
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(\w+))\s+(\\\S+\s|\S+)\s*\(", re.M)


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def count(masters):
    """Cells of each flavour, physical-only cells left out"""
    counts = {name: 0 for name in FLAVORS.values()}
    other = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavor = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else None
        if flavor in FLAVORS:
            counts[FLAVORS[flavor]] += 1
        else:
            other += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="databases or netlists of the tile and the column")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--netlists", default="build/checks/netlists", help="directory for netlists of databases")
    args = parser.parse_args()

    groups = []
    for design in args.designs:
        path, supplies = netlist.from_database(TOOL, design, args.netlists)
        label = os.path.basename(design).split(".")[0]
        try:
            text = netlist.read_text(path)
        except OSError as error:
            netlist.die(TOOL, f"cannot read {path}: {error}")
        cells = [(match.group(1), netlist.clean(match.group(3))) for match in CELL.finditer(text)]
        if not cells:
            netlist.die(TOOL, f"{path} holds no kit cells")
        say(f"read {len(cells)} kit cells from {path}")

        # Split the column by supply where the database tells it
        table = netlist.read_supplies(supplies)
        powers = {}
        if table is not None:
            for master, instance in cells:
                power = table.get(instance, {}).get("power", "unknown")
                powers.setdefault(power, []).append(master)
        if len(powers) > 1:
            for power, masters in sorted(powers.items()):
                name = "head" if power == "VDD" else f"channels ({power})"
                groups.append((f"{label} {name}", masters, power == "VDD"))
            groups.append((f"{label} total", [master for master, _ in cells], False))
        else:
            groups.append((label, [master for master, _ in cells], True))

    # Count and judge each group
    say(f"{'group':28s} {'cells':>7s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'SLVT %':>7s}")
    failures = []
    for name, masters, judged in groups:
        counts, other = count(masters)
        total = sum(counts.values()) + other
        if total == 0:
            failures.append(f"{name} has no cells")
            continue
        share = 100.0 * counts["SLVT"] / total
        say(f"{name:28s} {total:7d} {counts['LVT']:7d} {counts['RVT']:7d} {counts['SLVT']:7d} {share:6.1f}%"
            f"{'' if judged else '  (not judged)'}")
        if other:
            say(f"{name}: {other} cells of no known flavour")
        if judged and share > args.limit:
            failures.append(f"{name} is {share:.1f}% SLVT, over {args.limit:g}%")

    for failure in failures:
        say(f"error: {failure}")
    if failures:
        say(f"FAIL, {len(failures)} groups over the limit")
        sys.exit(1)
    say(f"PASS, every judged group at most {args.limit:g}% SLVT")


if __name__ == "__main__":
    main()
