#!/usr/bin/env python3
"""Scan chain structure of the column"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOOL = "scan chains"
HEAD_CHAINS = 8
TILE_CHAINS = 18
TILES = 8
REGISTER_CHAIN = 7
MAX_LENGTH = 400


def say(message):
    print(f"{TOOL}: {message}", flush=True)


class ChainError(Exception):
    pass


def is_scan_flop(graph, instance):
    entry = graph.cells.get(graph.cell(instance))
    return entry is not None and entry["kind"] == "flop" and "SI" in entry["inputs"]


def next_stops(graph, net, is_end):
    """Scan elements reached from a net through buffers and inverters"""
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance == "=":
                pending.append((pin, inverted))
            elif instance == "":
                if is_end(pin):
                    stops.append(("port", pin, inverted))
            elif graph.kind(instance) == "block":
                if pin.startswith("scan_in["):
                    stops.append((instance, pin, inverted))
            elif pin == "SI" and is_scan_flop(graph, instance):
                stops.append((instance, pin, inverted))
            else:
                step = graph.follower(instance)
                if step is not None and step[0] == pin:
                    pending.append((graph.net(instance, step[1]), inverted ^ step[2]))
    return stops


def walk(graph, start, is_end, enter_block=None, limit=100000):
    """Flops of one chain from its input port net to its output port"""
    flops = []
    blocks = []
    inversions = []
    inverted = False
    net = start
    for _ in range(limit):
        stops = next_stops(graph, net, is_end)
        if not stops:
            raise ChainError(f"cut after {len(flops)} flops: net {net} reaches no scan input or scan output")
        if len(stops) > 1:
            names = ", ".join(f"{stop[0]}/{stop[1]}" for stop in stops[:4])
            raise ChainError(f"forks after {len(flops)} flops: net {net} reaches {names}")
        instance, pin, polarity = stops[0]
        inverted ^= polarity
        if instance == "port":
            return flops, blocks, inverted, pin, inversions
        if graph.kind(instance) == "block":
            if enter_block is None:
                raise ChainError(f"enters block {instance} at {pin}")
            length, block_inverted, exit_pin = enter_block(instance, pin)
            blocks.append((instance, pin, exit_pin, length, inverted))
            inverted ^= block_inverted
            net = graph.net(instance, exit_pin)
            if net is None:
                raise ChainError(f"{instance}/{exit_pin} is left open")
            continue
        flops.append(instance)
        inverted ^= True
        inversions.append(inverted)
        net = graph.net(instance, "QN")
        if net is None:
            raise ChainError(f"{instance} has no QN net")
    raise ChainError("does not end")


def clock_root(graph, instance, pin="CLK", limit=16):
    """Clock port that a clock pin comes from, through buffers and clock gates"""
    net = graph.net(instance, pin)
    for _ in range(limit):
        if net is None:
            return None
        driver, driver_pin, _ = graph.source(net)
        if driver == "":
            return driver_pin
        if driver is None:
            return None
        if graph.kind(driver) != "clock_gate":
            return f"{driver}/{driver_pin}"
        net = graph.net(driver, "CLK")
    return None


def clock_path(graph, instance, pin="CLK", limit=16):
    """Clock gates in front of a clock pin, nearest first, with the port or cell at the root"""
    gates = []
    net = graph.net(instance, pin)
    inverted = False
    for _ in range(limit):
        if net is None:
            return gates, None, inverted
        driver, driver_pin, flipped = graph.source(net)
        inverted ^= flipped
        if driver == "":
            return gates, driver_pin, inverted
        if driver is None:
            return gates, None, inverted
        if graph.kind(driver) != "clock_gate":
            return gates, f"{driver}/{driver_pin}", inverted
        gates.append(driver)
        net = graph.net(driver, "CLK")
    return gates, None, inverted


def evaluate(expression, values):
    """Value of a Liberty expression of single pins"""
    text = expression
    for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
        text = text.replace(old, new)
    if "'" in text or "^" in text:
        raise ValueError(f"cannot evaluate '{expression}'")
    return bool(eval(text, {"__builtins__": {}}, values))


def load_polarity(entry):
    """1 when a scan flop's output shows its D inverted after a functional load, 0 when not, else None"""
    if entry.get("clocked_on", "").strip() != "CLK" or "D" not in entry["inputs"] or len(entry["outputs"]) != 1:
        return None
    output = entry["outputs"][0]
    found = set()
    try:
        for data in (False, True):
            for scan_in in (False, True):
                values = {pin: False for pin in entry["inputs"]}
                values.update(D=data, SI=scan_in, SE=False)
                values[entry["state"]] = evaluate(entry["next_state"], values)
                found.add(evaluate(entry["function"][output], values) != data)
    except (KeyError, ValueError, SyntaxError, NameError):
        return None
    return int(found.pop()) if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", required=True, help="column database or netlist")
    parser.add_argument("--tile", required=True, help="tile database or netlist")
    parser.add_argument("--cells", required=True, help="cell table of the cell models")
    parser.add_argument("--out", required=True, help="directory for the testbench include")
    parser.add_argument("--netlists", default="build/checks/netlists", help="directory for netlists of databases")
    args = parser.parse_args()

    column_file, column_supplies = netlist.from_database(TOOL, args.column, args.netlists)
    tile_file, _ = netlist.from_database(TOOL, args.tile, args.netlists)
    if column_supplies is None:
        say("no supply table beside the column netlist, so every column flop counts as a head flop")
    cells = netlist.load_cells(args.cells)
    try:
        say(f"reading {tile_file}")
        tile = netlist.parse(tile_file)["xeq_tile"]
        say(f"reading {column_file}")
        column = netlist.parse(column_file)["xeq_column"]
        tile_graph = netlist.Graph(tile, cells)
        column_graph = netlist.Graph(column, cells, {"xeq_tile": tile})
    except (KeyError, ValueError, OSError) as error:
        netlist.die(TOOL, f"cannot read the netlists: {error}")
    supplies = netlist.read_supplies(column_supplies)
    failures = []

    def fail(message):
        failures.append(message)
        say(f"error: {message}")

    # Trace the tile's own chains
    tile_chains = {}
    tile_members = {}
    tile_flops = set()
    for chain in range(TILE_CHAINS):
        try:
            flops, _, inverted, end, inversions = walk(tile_graph, f"scan_in[{chain}]",
                                                       lambda pin: pin.startswith("scan_out["))
        except ChainError as error:
            fail(f"tile chain {chain} {error}")
            continue
        if end != f"scan_out[{chain}]":
            fail(f"tile chain {chain} ends at {end}")
        roots = {clock_root(tile_graph, flop) for flop in flops}
        if roots != {"clk"}:
            fail(f"tile chain {chain} is clocked from {sorted(map(str, roots))}")
        repeated = tile_flops.intersection(flops)
        if repeated:
            fail(f"tile chain {chain} shares {len(repeated)} flops with another chain")
        tile_flops.update(flops)
        tile_chains[f"scan_in[{chain}]"] = (len(flops), inverted, end)
        tile_members[f"scan_in[{chain}]"] = list(zip(flops, inversions))
        say(f"tile chain {chain:2d}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'}, clock clk")
    unchained = [name for name in tile.instances
                 if tile_graph.kind(name) in ("flop", "latch") and name not in tile_flops]
    if unchained:
        fail(f"{len(unchained)} tile flops are on no chain, for example {unchained[0]}")

    # Trace the head chains in the column
    def in_head(instance):
        if supplies is None:
            return True
        return instance in supplies and supplies[instance]["power"] == "VDD"

    head_lengths = {}
    head_inverted = {}
    members = {}
    head_flops = set()
    for chain in range(HEAD_CHAINS):
        try:
            flops, _, inverted, end, inversions = walk(column_graph, f"scan_head_in[{chain}]",
                                                       lambda pin: pin.startswith("scan_head_out["))
        except ChainError as error:
            fail(f"head chain {chain} {error}")
            continue
        if end != f"scan_head_out[{chain}]":
            fail(f"head chain {chain} ends at {end}")
        if flops and flops[-1].endswith("first_stage_reg"):
            fail(f"head chain {chain} ends on the synchronizer stage {flops[-1]}")
        roots = {clock_root(column_graph, flop) for flop in flops}
        expected = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        if roots != {expected}:
            fail(f"head chain {chain} is clocked from {sorted(map(str, roots))}, expected {expected} alone")
        outside = [flop for flop in flops if not in_head(flop)]
        if outside:
            fail(f"head chain {chain} holds {len(outside)} flops outside the head, for example {outside[0]}")
        repeated = head_flops.intersection(flops)
        if repeated:
            fail(f"head chain {chain} shares {len(repeated)} flops with another chain")
        head_flops.update(flops)
        head_lengths[chain] = len(flops)
        head_inverted[chain] = inverted
        members[chain] = [("", flop, inversion ^ inverted) for flop, inversion in zip(flops, inversions)]
        say(f"head chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'}, "
            f"clock {expected}, {'VDD' if not outside else 'mixed supplies'}")
    unchained = [name for name in column.instances
                 if column_graph.kind(name) in ("flop", "latch") and name not in head_flops]
    if unchained:
        fail(f"{len(unchained)} column flops are on no chain, for example {unchained[0]}")

    # Trace each tile chain through the column
    def enter_tile(instance, pin):
        if pin not in tile_chains:
            raise ChainError(f"enters {instance}/{pin}, whose chain is broken")
        length, inverted, end = tile_chains[pin]
        return length, inverted, end

    tile_lengths = {}
    tile_inverted = {}
    for chain in range(TILES * TILE_CHAINS):
        try:
            flops, blocks, inverted, end, _ = walk(column_graph, f"scan_tile_in[{chain}]",
                                                   lambda pin: pin.startswith("scan_tile_out["), enter_tile)
        except ChainError as error:
            fail(f"column chain {chain} {error}")
            continue
        tile_index, local = divmod(chain, TILE_CHAINS)
        if end != f"scan_tile_out[{chain}]":
            fail(f"column chain {chain} ends at {end}")
        if flops:
            fail(f"column chain {chain} passes {len(flops)} column flops, for example {flops[0]}")
        if [block[:3] for block in blocks] != [(f"u_tile_{tile_index}", f"scan_in[{local}]", f"scan_out[{local}]")]:
            fail(f"column chain {chain} runs through {[block[:3] for block in blocks]}, "
                 f"expected u_tile_{tile_index} chain {local}")
        root = clock_root(column_graph, f"u_tile_{tile_index}", "clk")
        if root != "clk":
            fail(f"u_tile_{tile_index} is clocked from {root}")
        tile_lengths[chain] = sum(block[3] for block in blocks) + len(flops)
        tile_inverted[chain] = inverted
        members[HEAD_CHAINS + chain] = [(block[0], flop, block[4] ^ inversion ^ inverted)
                                        for block in blocks for flop, inversion in tile_members[block[1]]]
    say(f"column chains: {len(tile_lengths)} of {TILES * TILE_CHAINS} traced through their own tile")

    # Check the lengths
    for chain, length in head_lengths.items():
        if length > MAX_LENGTH:
            fail(f"head chain {chain} has {length} flops, over {MAX_LENGTH}")
    for chain, (length, _, _) in sorted(tile_chains.items()):
        if length > MAX_LENGTH:
            fail(f"tile chain {chain} has {length} flops, over {MAX_LENGTH}")
    if head_lengths:
        say(f"head: {sum(head_lengths.values())} flops in {len(head_lengths)} chains, "
            f"{min(head_lengths.values())} to {max(head_lengths.values())} a chain")
    if tile_chains:
        lengths = [entry[0] for entry in tile_chains.values()]
        say(f"tile: {sum(lengths)} flops in {len(lengths)} chains, {min(lengths)} to {max(lengths)} a chain")

    # Find the clamp enables, the second input of the first cell on each tile 0 output
    probes = {"pwr_col_enable": "pwr_col_enable"}
    clamp_nets = set()
    for pin, net in column_graph.pin_net.items():
        instance, name = pin
        if instance != "u_tile_0" or not (name.startswith("up_out_") or name == "sync_up_out"):
            continue
        loads = column_graph.loads.get(net, [])
        if len(loads) != 1 or loads[0][0] in ("", "="):
            fail(f"tile 0 output {name} (net {net}) does not meet exactly one clamp")
            continue
        clamp = loads[0][0]
        others = [other for other in column.instances[clamp][1] if other != loads[0][1]
                  and column_graph.direction(column_graph.cell(clamp), other) == "input"]
        for other in others:
            clamp_nets.add(column_graph.net(clamp, other))
    for net in sorted(clamp_nets):
        probes[f"clamp enable {net}"] = net

    # Find the force-zero enables, on each gate into tile 0 the input that most of the gates share
    # Inputs are counted by their driver through buffers, since repair splits an enable net into
    # a buffer tree and a gate can sit on any branch of it (R31: _6225_ alone on the tree's root)
    gates = []
    for pin, net in column_graph.pin_net.items():
        instance, name = pin
        if instance != "u_tile_0" or column_graph.direction("xeq_tile", name.split("[")[0]) != "input":
            continue
        if not (name.startswith("down_in_") or name in ("sync_down_in", "rst_n") or name.startswith("column_offset[")):
            continue
        driver, _, _ = column_graph.source(net)
        if not driver:
            fail(f"tile 0 input {name} has no single driving gate")
            continue
        gates.append((name, driver))
    def root(net):
        driver, pin, _ = column_graph.source(net)
        return (driver, pin) if driver else ("", net)
    uses = {}
    for _, gate in gates:
        for pin in column_graph.cells[column_graph.cell(gate)]["inputs"]:
            key = root(column_graph.net(gate, pin))
            uses[key] = uses.get(key, 0) + 1
    force_nets = set()
    for name, gate in gates:
        inputs = [column_graph.net(gate, pin) for pin in column_graph.cells[column_graph.cell(gate)]["inputs"]]
        ranked = sorted(inputs, key=lambda net: -uses[root(net)])
        if len(ranked) < 2 or uses[root(ranked[0])] == uses[root(ranked[1])]:
            fail(f"cannot tell the force-zero enable of {gate}, which drives tile 0 input {name}")
            continue
        force_nets.add(ranked[0])
    for net in sorted(force_nets):
        probes[f"force-zero enable {net}"] = net
    say(f"probes: {len(clamp_nets)} clamp enable nets, {len(force_nets)} force-zero enable nets "
        f"on {len(gates)} tile 0 inputs")

    # Add the enable of the tile clock gate and the scan enable of each tile
    driver, _, _ = column_graph.source(column_graph.net("u_tile_0", "clk"))
    if driver and column_graph.kind(driver) == "clock_gate":
        probes[f"tile clock gate enable {driver}/ENA"] = column_graph.net(driver, "ENA")
    else:
        fail("the tile clock does not come from a clock gate")
    for index in range(TILES):
        probes[f"u_tile_{index} scan_enable"] = column_graph.net(f"u_tile_{index}", "scan_enable")

    # Find the clock gates in front of every tile flop
    tile_gates = []
    tile_gate_of = {}
    for flop in sorted(tile_flops):
        gates, root, inverted = clock_path(tile_graph, flop)
        if root != "clk" or inverted:
            fail(f"tile flop {flop} is clocked from {'inverted ' if inverted else ''}{root}")
        if len(gates) > 1:
            fail(f"tile flop {flop} is behind {len(gates)} clock gates, {', '.join(gates)}")
        if not gates:
            tile_gate_of[flop] = -1
            continue
        if gates[0] not in tile_gates:
            source, port, inverted = tile_graph.source(tile_graph.net(gates[0], "SE"))
            if source != "" or port != "scan_enable" or inverted:
                fail(f"offset-line clock gate {gates[0]} takes its test enable from {source}/{port}, not scan_enable")
            tile_gates.append(gates[0])
        tile_gate_of[flop] = tile_gates.index(gates[0])
    say(f"capture: {len(tile_gates)} offset-line clock gates in the tile, in front of "
        f"{sum(1 for index in tile_gate_of.values() if index >= 0)} of {len(tile_flops)} flops")

    # Allow in the column only the tile clock gate, which scan mode holds enabled
    tile_clock_gate = driver if driver and column_graph.kind(driver) == "clock_gate" else None
    for index in range(TILES):
        gates, root, inverted = clock_path(column_graph, f"u_tile_{index}", "clk")
        if gates != [tile_clock_gate] or root != "clk" or inverted:
            fail(f"u_tile_{index} clock passes {gates} from {root}, expected the tile clock gate alone")
    behind = 0
    for flop in sorted(head_flops):
        gates, root, inverted = clock_path(column_graph, flop)
        if inverted:
            fail(f"head flop {flop} is clocked on the falling edge of {root}")
        for gate in gates:
            if gate != tile_clock_gate:
                fail(f"head flop {flop} is behind clock gate {gate}, which is not the tile clock gate")
        behind += tile_clock_gate in gates
    say(f"capture: {behind} head flops behind the tile clock gate, which scan mode holds enabled")

    # List the flops in chain order, with what each loads in capture
    polarities = {}
    for cell in sorted({graph.cell(flop) for graph, flops in ((tile_graph, tile_flops), (column_graph, head_flops))
                        for flop in flops}):
        polarities[cell] = load_polarity(cells[cell])
        if polarities[cell] is None:
            fail(f"cannot tell what scan flop {cell} loads from its D")
    rows = []
    for chain in range(HEAD_CHAINS + TILES * TILE_CHAINS):
        if chain not in members:
            fail(f"no flop list for chain {chain}")
            continue
        for position, (block, flop, out_inverted) in enumerate(members[chain]):
            if block:
                graph, tile_index = tile_graph, int(block.split("_")[-1])
                path = f"dut.{netlist.render(block, column.escaped)}.{netlist.render(flop, tile.escaped)}"
                gate = tile_gate_of.get(flop, -1)
                gate = gate if gate < 0 else tile_index * len(tile_gates) + gate
            else:
                graph, gate = column_graph, -1
                path = f"dut.{netlist.render(flop, column.escaped)}"
            cell = graph.cell(flop)
            rows.append((chain, position, gate, polarities.get(cell) or 0, int(out_inverted),
                         f"{block}/{flop}" if block else flop, path, cells[cell]["outputs"][0]))
    gate_paths = [f"dut.u_tile_{index}.{netlist.render(gate, tile.escaped)}"
                  for index in range(TILES) for gate in tile_gates]
    say(f"capture: {len(rows)} flops in chain order, {len(gate_paths)} clock gate enables")

    # Write the flop table and the tasks that sample the flops and gates
    os.makedirs(args.out, exist_ok=True)
    table = os.path.abspath(os.path.join(args.out, "scan_flops.txt"))
    with open(table, "w") as handle:
        for chain, position, gate, polarity, out_inverted, name, _, _ in rows:
            handle.write(f"{chain} {position} {gate} {polarity} {out_inverted} {name}\n")
    samples = os.path.join(args.out, "scan_flops.vh")
    with open(samples, "w") as handle:
        handle.write("// Data and state of every scan flop, and the enable of every offset-line clock gate\n")
        handle.write("task read_flops;\n")
        for index, row in enumerate(rows):
            handle.write(f"  flop_d[{index}] = {row[6]}.D; flop_q[{index}] = {row[6]}.{row[7]};\n")
        handle.write("endtask\ntask read_gates;\n")
        for index, path in enumerate(gate_paths):
            handle.write(f"  gate_enable[{index}] = {path}.ENA;\n")
        handle.write("endtask\n")
    say(f"wrote {table} and {samples}")

    # Write the testbench include
    include = os.path.join(args.out, "scan_chains.vh")
    with open(include, "w") as handle:
        handle.write("// Chains, flops and held enables of the column netlist\n")
        for name, values in (("head_length", head_lengths), ("head_inverted", head_inverted),
                             ("tile_length", tile_lengths), ("tile_inverted", tile_inverted)):
            handle.write(f"function automatic integer {name}(input integer chain);\n  case (chain)\n")
            for chain, value in sorted(values.items()):
                handle.write(f"    {chain}: {name} = {int(value)};\n")
            handle.write(f"    default: {name} = -1;\n  endcase\nendfunction\n")
        handle.write(f"localparam integer FLOPS = {len(rows)};\n")
        handle.write(f"localparam integer GATES = {len(gate_paths)};\n")
        handle.write(f"localparam FLOP_TABLE = \"{table}\";\n")
        references = [f"dut.{netlist.render(net, column.escaped)}" for net in probes.values()]
        handle.write(f"localparam integer PROBES = {len(references)};\n")
        handle.write(f"wire [PROBES-1:0] probes = {{{', '.join(reversed(references))}}};\n")
        followers = "".join("1" if name.endswith(" scan_enable") else "0" for name in reversed(list(probes)))
        handle.write(f"localparam [PROBES-1:0] FOLLOWERS = {len(probes)}'b{followers};\n")
        handle.write("task show_probe(input integer index);\n  case (index)\n")
        for index, name in enumerate(probes):
            handle.write(f"    {index}: $write(\"{name}\");\n")
        handle.write("  endcase\nendtask\n")
    say(f"wrote {include} with {len(probes)} probes")

    if failures:
        say(f"FAIL, {len(failures)} errors")
        sys.exit(1)
    say(f"PASS, {len(head_lengths)} head and {len(tile_lengths)} tile chains, at most "
        f"{max(list(head_lengths.values()) + [entry[0] for entry in tile_chains.values()])} flops")


if __name__ == "__main__":
    main()
