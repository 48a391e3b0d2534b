#!/usr/bin/env python3
"""Netlist with a given share of its cells moved to SLVT"""

import argparse
import re

import netlist_edit
from netlist_edit import netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--share", type=float, default=40.0, help="percent of the cells to move")
args = parser.parse_args()

# Move every cell whose running share falls behind the target, taps and fill left alone
moved = 0
seen = 0


def move(match):
    global moved, seen
    name, flavor = match.group(1), match.group(2)
    if re.match(r"(TAPCELL|FILLER|DECAP)", name):
        return match.group(0)
    seen += 1
    if moved < seen * args.share / 100.0:
        moved += 1
        return f"{match.group(0)[:match.start(2) - match.start(0)]}SL"
    return match.group(0)


text = netlist.read_text(args.source)
text = re.sub(r"(?m)(?<=^ )([A-Za-z]\w*_ASAP7_75t_)(L|R|SL)(?=\s)", move, text)
print(f"moved {moved} of {seen} cells to SLVT")
netlist_edit.write(args.source, args.target, text)
