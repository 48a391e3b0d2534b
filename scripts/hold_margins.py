"""Hold slack differences behind the tile's hold repair margins"""

import argparse
import csv
import math
import os
import sys

TILES = 8
WORST = 500


def die(message):
    print(f"hold margins: FAIL, {message}", flush=True)
    sys.exit(1)


def read_table(path):
    if not os.path.exists(path):
        die(f"{path} not found")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        die(f"{path} holds no endpoint")
    table = {}
    for row in rows:
        for key in ("slack", "arrival", "required", "launch_latency", "capture_latency"):
            row[key] = None if row[key] == "NA" else float(row[key])
        table[row["endpoint"]] = row
    return table


def inside(row, prefix=""):
    """Register-to-register path of the tile: neither end is a tile port"""
    endpoint = row["endpoint"][len(prefix):]
    startpoint = row["startpoint"]
    if prefix:
        if not startpoint.startswith(prefix):
            return False
        startpoint = startpoint[len(prefix):]
    return "/" in endpoint and "/" in startpoint


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def summary(values):
    return (len(values), min(values), percentile(values, 0.01), percentile(values, 0.5),
            percentile(values, 0.99), max(values))


HEADER = f"{'':<24} {'endpoints':>9} {'worst':>8} {'1%':>8} {'median':>8} {'99%':>8} {'largest':>8}"


def line(name, values):
    return f"{name:<24} {summary(values)[0]:>9d}" + "".join(f" {value:>8.2f}" for value in summary(values)[1:])


def decompose(first, second):
    """Change of slack split into capture clock, launch clock and data delay, second minus first"""
    capture = second["capture_latency"] - first["capture_latency"]
    if first["launch_latency"] is None or second["launch_latency"] is None:
        return capture, math.nan, math.nan, math.nan
    launch = second["launch_latency"] - first["launch_latency"]
    data = (second["arrival"] - second["launch_latency"]) - (first["arrival"] - first["launch_latency"])
    rest = (second["slack"] - first["slack"]) - (launch + data - capture)
    return capture, launch, data, rest


def skew_line(first, second):
    """Change of slack, data delay, clock skew and the rest, second minus first"""
    capture, launch, data, _ = decompose(first, second)
    skew = capture - launch
    change = second["slack"] - first["slack"]
    return f"{change:>7.3f} {data:>7.3f} {skew:>8.3f} {change - data + skew:>8.3f}"


def flat_against_alone(directory, mode, out):
    flat = read_table(os.path.join(directory, f"flat.{mode}.tsv"))
    alone = read_table(os.path.join(directory, f"alone.sta.{mode}.tsv"))
    alone_inside = {name: row for name, row in alone.items() if inside(row)}
    if not alone_inside:
        die(f"no register-to-register endpoint in the tile alone in {mode}")
    out.append(f"Flat against alone, {mode}: flat slack minus the tile's own, register-to-register endpoints (ps)")
    out.append(f"tile alone: {len(alone)} endpoints, {len(alone_inside)} with both ends inside, "
               f"worst {min(row['slack'] for row in alone_inside.values()):.2f} ps")
    out.append(HEADER)
    every = []
    worst_rows = []
    for tile in range(TILES):
        prefix = f"u_tile_{tile}/"
        differences = []
        for name, row in flat.items():
            if not name.startswith(prefix) or not inside(row, prefix):
                continue
            local = name[len(prefix):]
            own = alone_inside.get(local)
            if own is None or own["startpoint"] != row["startpoint"][len(prefix):]:
                continue
            differences.append(row["slack"] - own["slack"])
            worst_rows.append((row["slack"], tile, local, row, own))
        if not differences:
            die(f"no endpoint of u_tile_{tile} matched in {mode}")
        every += differences
        out.append(line(f"u_tile_{tile}", differences))
    out.append(line("all tiles", every))
    out.append("")
    out.append(f"Worst flat endpoints, {mode}: slack flat and alone, and the change split into data delay, "
               "clock skew (capture late minus launch early) and the rest, mainly pessimism removal (flat minus alone, ps)")
    out.append(f"{'tile':<5} {'endpoint':<62} {'flat':>7} {'alone':>7} {'change':>7} {'data':>7} {'skew':>8} {'rest':>8}")
    worst_rows.sort(key=lambda item: item[0])
    for slack, tile, local, row, own in worst_rows[:16]:
        out.append(f"{tile:<5} {local:<62} {slack:>7.2f} {own['slack']:>7.2f} {skew_line(own, row)}")
    out.append("")
    slack, tile, local, row, own = min(worst_rows, key=lambda item: item[0] - item[4]["slack"])
    out.append(f"Largest loss, {mode}: u_tile_{tile}/{local} from {row['startpoint']}, flat {slack:.3f}, alone "
               f"{own['slack']:.3f} ps, change, data, skew and rest {skew_line(own, row)}")
    out.append("")
    return every


def fed_from_outside(directory, mode, out):
    """Endpoints of a tile fed from outside it: a neighbour or the head flat, an input port alone"""
    flat = read_table(os.path.join(directory, f"flat.{mode}.tsv"))
    alone = read_table(os.path.join(directory, f"alone.sta.{mode}.tsv"))
    out.append(f"Flat against alone, {mode}: endpoints fed from outside the tile, flat slack minus the tile's own (ps)")
    out.append(HEADER)
    worst_rows = []
    for tile in range(TILES):
        prefix = f"u_tile_{tile}/"
        differences = []
        for name, row in flat.items():
            if not name.startswith(prefix) or row["startpoint"].startswith(prefix):
                continue
            own = alone.get(name[len(prefix):])
            if own is None or "/" in own["startpoint"]:
                continue
            differences.append(row["slack"] - own["slack"])
            worst_rows.append((row["slack"], tile, name[len(prefix):], row, own))
        if differences:
            out.append(line(f"u_tile_{tile}", differences))
    if not worst_rows:
        die(f"no endpoint fed from outside a tile matched in {mode}")
    out.append("")
    out.append(f"Worst flat endpoints fed from outside, {mode}")
    out.append(f"{'tile':<5} {'endpoint':<48} {'flat':>7} {'alone':>7} {'startpoint flat':<40} {'alone':<20}")
    for slack, tile, local, row, own in sorted(worst_rows, key=lambda item: item[0])[:8]:
        out.append(f"{tile:<5} {local:<48} {slack:>7.2f} {own['slack']:>7.2f} {row['startpoint']:<40} {own['startpoint']:<20}")
    out.append("")


def extracted_against_estimate(directory, mode, out):
    estimate = read_table(os.path.join(directory, f"global.{mode}.tsv"))
    extracted = read_table(os.path.join(directory, f"final.{mode}.tsv"))
    common = [name for name in estimate if name in extracted]
    if not common:
        die(f"no endpoint of the global-route estimate matched the extracted tile in {mode}")
    worst = sorted(common, key=lambda name: estimate[name]["slack"])[:WORST]
    out.append(f"Extracted against the global-route estimate, {mode}: extracted slack minus estimate (ps)")
    out.append(f"estimate {len(estimate)} endpoints, worst {min(r['slack'] for r in estimate.values()):.2f} ps; "
               f"extracted {len(extracted)}, worst {min(r['slack'] for r in extracted.values()):.2f} ps; "
               f"{len(common)} in both")
    out.append(HEADER)
    groups = [("every endpoint", common), (f"worst {WORST} estimated", worst),
              (f"worst {WORST}, reg to reg", [name for name in worst if inside(estimate[name]) and inside(extracted[name])]),
              (f"worst {WORST}, port fed", [name for name in worst if not inside(estimate[name])]),
              ("register to register", [name for name in common if inside(estimate[name]) and inside(extracted[name])]),
              ("from or to a port", [name for name in common if not inside(estimate[name])])]
    for title, names in groups:
        if names:
            out.append(line(title, [extracted[name]["slack"] - estimate[name]["slack"] for name in names]))
    out.append("")
    out.append(f"worst {WORST} estimated: estimate {estimate[worst[0]]['slack']:.2f} to {estimate[worst[-1]]['slack']:.2f} ps")
    out.append("")
    losses = sorted(worst, key=lambda name: extracted[name]["slack"] - estimate[name]["slack"])
    lowest = sorted(common, key=lambda name: extracted[name]["slack"])
    for title, names in ((f"Largest losses among the worst {WORST} estimated", losses[:8]),
                         ("Worst extracted endpoints", lowest[:8])):
        out.append(f"{title}, {mode}: slack estimated and extracted, and the change split into capture clock, "
                   "launch clock and data delay (extracted minus estimate, ps)")
        out.append(f"{'endpoint':<48} {'estimate':>8} {'extract':>8} {'change':>7} {'capture':>8} {'launch':>7} {'data':>6}"
                   "  startpoint")
        for name in names:
            first, second = estimate[name], extracted[name]
            capture, launch, data, _ = decompose(first, second)
            out.append(f"{name:<48} {first['slack']:>8.2f} {second['slack']:>8.2f} {second['slack'] - first['slack']:>7.2f} "
                       f"{capture:>8.2f} {launch:>7.2f} {data:>6.2f}  {second['startpoint']}")
        out.append("")
    return [extracted[name]["slack"] - estimate[name]["slack"] for name in worst]


def tools_against(directory, out):
    """Same tile and SPEF in sta and in openroad, so that the two parts can be set side by side"""
    first = read_table(os.path.join(directory, "alone.sta.func.tsv"))
    second = read_table(os.path.join(directory, "final.func.tsv"))
    common = [name for name in first if name in second]
    if not common:
        die("no endpoint matched between the sta and openroad readings of the extracted tile")
    out.append("Extracted tile in openroad minus sta, func (ps)")
    out.append(HEADER)
    out.append(line("every endpoint", [second[name]["slack"] - first[name]["slack"] for name in common]))
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--part", choices=("flat", "extraction", "both"), default="both")
    arguments = parser.parse_args()
    out = []
    if arguments.part in ("flat", "both"):
        for mode in ("func", "scan_free"):
            flat_against_alone(arguments.directory, mode, out)
            fed_from_outside(arguments.directory, mode, out)
    if arguments.part in ("extraction", "both"):
        for mode in ("func", "scan_free"):
            extracted_against_estimate(arguments.directory, mode, out)
        tools_against(arguments.directory, out)
    report = os.path.join(arguments.directory, f"hold_margins.{arguments.part}.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out), flush=True)
    print(f"hold margins: tables in {report}", flush=True)


if __name__ == "__main__":
    main()
