#!/usr/bin/env python3
"""Hand-off SDC with the delays of one port left out"""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", default="proc_rx_valid[0]")
args = parser.parse_args()

# Drop every port delay of the port, and nothing else
with open(args.source) as handle:
    lines = handle.readlines()
target = f"[get_ports {{{args.port}}}]"
kept = [line for line in lines if not (line.startswith(("set_input_delay", "set_output_delay")) and target in line)]
if len(kept) == len(lines):
    raise SystemExit(f"no delay of {args.port} in {args.source}")
with open(args.target, "w") as handle:
    handle.writelines(kept)
print(f"dropped {len(lines) - len(kept)} delays of {args.port}, wrote {args.target}")
