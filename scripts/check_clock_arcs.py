"""Clock tree arcs of the column's Liberty views against flat timing"""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "reg_clk")
EDGES = ("rise", "fall")


def view_arcs(path):
    """{(clock, edge, side): ps} of the min and max clock tree path arcs in a Liberty view"""
    arcs = {}
    pin = kind = edge = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, kind = match.group(1), None
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*cell_(rise|fall)\(scalar\)", line)
        if match:
            edge = match.group(1)
        match = re.match(r'\s*values\("([-0-9.eE+]+)"\);', line)
        if match and pin in CLOCKS and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs[(pin, edge, kind[:3])] = float(match.group(1))
    return arcs


def flat_range(path, corner):
    """{(clock, edge, side): ps} of the earliest and latest register arrivals in a flat timing log"""
    pattern = re.compile(rf"^flat timing \({corner}\): clock tree of (\w+), (rise|fall): "
                         r"earliest (-?[0-9.]+) ps, latest (-?[0-9.]+) ps, (\d+) registers$")
    found = {}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            clock, edge = match.group(1), match.group(2)
            found[(clock, edge, "min")] = float(match.group(3))
            found[(clock, edge, "max")] = float(match.group(4))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of xeq_column.CORNER.lib")
    parser.add_argument("--flat", type=Path, required=True, help="folder of flat timing's CORNER.log")
    parser.add_argument("--limit", type=float, required=True, help="largest difference from flat timing, ps")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    failures = 0
    for corner in args.corners:
        tag = f"clock tree arcs ({corner})"
        lib = args.views / f"xeq_column.{corner}.lib"
        log = args.flat / f"{corner}.log"
        missing = [str(path) for path in (lib, log) if not path.is_file()]
        if missing:
            print(f"{tag}: FAIL, {' and '.join(missing)} not found")
            failures += 1
            continue
        arcs = view_arcs(lib)
        flat = flat_range(log, corner)
        print(f"{tag}: {lib} against {log}")
        for clock in CLOCKS:
            for edge in EDGES:
                keys = [(clock, edge, side) for side in ("min", "max")]
                absent = [f"{key[2]} in the view" for key in keys if key not in arcs]
                absent += [f"{key[2]} in flat timing" for key in keys if key not in flat]
                if absent:
                    print(f"{tag}: {clock} {edge}: FAIL, not found: {', '.join(absent)}")
                    failures += 1
                    continue
                low, high = (arcs[key] for key in keys)
                early, late = (flat[key] for key in keys)
                problems = []
                if low > high:
                    problems.append(f"min above max by {low - high:.1f} ps")
                for side, view, timed in (("min", low, early), ("max", high, late)):
                    if abs(view - timed) > args.limit:
                        problems.append(f"{side} {view - timed:+.1f} ps from flat timing")
                verdict = "FAIL, " + ", ".join(problems) if problems else "PASS"
                print(f"{tag}: {clock:<7} {edge}  min {low:6.1f} ps (flat {early:6.1f})"
                      f"  max {high:6.1f} ps (flat {late:6.1f})  {verdict}")
                failures += bool(problems)

    if failures:
        print(f"clock tree arcs: FAIL, {failures} items (at most {args.limit:g} ps from flat timing, min not above max)")
        sys.exit(1)
    print(f"clock tree arcs: PASS at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
