#!/usr/bin/env python3
"""Hand-off power intent against the netlist with supply pins"""

import argparse
import collections
import os
import re
import sys
import tkinter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SUPPLY_PINS = ("VDD", "VSS")


class PowerIntent:
    """What a UPF file declares, read by a Tcl interpreter with a recorder for each command"""

    COMMANDS = ("upf_version", "create_power_domain", "create_supply_port", "create_supply_net",
                "create_supply_set", "connect_supply_net", "set_domain_supply_net", "set_port_attributes",
                "add_port_state", "create_pst", "add_pst_state", "set_isolation")

    def __init__(self, path):
        self.domains = {}
        self.supply_ports = []
        self.supply_nets = []
        self.supply_sets = {}
        self.port_nets = {}
        self.port_attributes = []
        self.switched = set()
        self.isolations = {}
        self.interpreter = tkinter.Tcl()
        self.error = None
        for command in self.COMMANDS:
            self.interpreter.createcommand(command, self.recorder(command))
        try:
            self.interpreter.eval(f"source {{{path}}}")
        except tkinter.TclError as error:
            where = self.interpreter.eval("set errorInfo").splitlines()
            raise ValueError(f"{self.error or error} ({where[-3].strip() if len(where) > 2 else ''})")

    def recorder(self, command):
        def record(*words):
            try:
                if words and words[0].startswith("-"):
                    words = ("",) + words
                getattr(self, command)(words[0] if words else "", self.options(words[1:]))
            except (ValueError, KeyError, IndexError) as error:
                self.error = f"{command}: {error!r}"
                raise
            return ""
        return record

    def options(self, words):
        options = {}
        index = 0
        while index < len(words):
            word = words[index]
            if not word.startswith("-"):
                raise ValueError(f"unexpected word {word}")
            if word == "-include_scope":
                options[word] = True
                index += 1
                continue
            if index + 1 >= len(words):
                raise ValueError(f"{word} has no value")
            options.setdefault(word, []).append(words[index + 1])
            index += 2
        return options

    def names(self, value):
        return list(self.interpreter.splitlist(value))

    def upf_version(self, version, options):
        self.version = version

    def create_power_domain(self, name, options):
        self.domains[name] = {
            "scope": "-include_scope" in options or "." in sum((self.names(v) for v in options.get("-elements", [])), []),
            "elements": sum((self.names(v) for v in options.get("-elements", [])), []),
            "power": None,
        }

    def create_supply_port(self, name, options):
        self.supply_ports.append(name)

    def create_supply_net(self, name, options):
        self.supply_nets.append(name)

    def create_supply_set(self, name, options):
        functions = dict(self.names(value) for value in options.get("-function", []))
        self.supply_sets[name] = functions.get("power")

    def connect_supply_net(self, name, options):
        for ports in options.get("-ports", []):
            for port in self.names(ports):
                self.port_nets[port] = name

    def set_domain_supply_net(self, name, options):
        if name not in self.domains:
            raise ValueError(f"set_domain_supply_net names domain {name}, which is never created")
        self.domains[name]["power"] = options["-primary_power_net"][0]

    def set_port_attributes(self, name, options):
        if name:
            raise ValueError(f"set_port_attributes takes no name ({name})")
        self.port_attributes.append(options)

    def add_port_state(self, name, options):
        for state in options.get("-state", []):
            words = self.names(state)
            if len(words) == 2 and words[1] == "off":
                self.switched.add(self.port_nets.get(name, name))

    def create_pst(self, name, options):
        pass

    def add_pst_state(self, name, options):
        pass

    def set_isolation(self, name, options):
        self.isolations[name] = options

    def supply_of_set(self, reference):
        """Power net of a supply set or of a domain's primary handle"""
        if reference.endswith(".primary") and reference[:-8] in self.domains:
            return self.domains[reference[:-8]]["power"]
        if reference in self.supply_sets:
            return self.supply_sets[reference]
        raise ValueError(f"supply set {reference} is never created")

    def top_supply(self):
        scoped = [name for name, domain in self.domains.items() if domain["scope"]]
        if len(scoped) != 1:
            raise ValueError(f"{len(scoped)} domains hold the top scope")
        return self.domains[scoped[0]]["power"]


def flat_name(path):
    """Instance or net name of the flat netlist for a UPF path"""
    return path.replace("/", ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--cells", required=True, help="cell table of the kit")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside")
    args = parser.parse_args()
    tool = f"handoff ({args.design} upf)"

    def say(message):
        print(f"{tool}: {message}", flush=True)

    # Read the power intent
    for path in [args.upf, args.netlist, args.cells] + args.block:
        if not os.path.exists(path):
            netlist.die(tool, f"{path} not found")
    try:
        intent = PowerIntent(args.upf)
        top_supply = intent.top_supply()
    except (tkinter.TclError, ValueError, KeyError) as error:
        netlist.die(tool, f"cannot read {args.upf}: {error}")
    say(f"read {args.upf}: domains {', '.join(intent.domains)}, top scope on {top_supply}, "
        f"switched {', '.join(sorted(intent.switched)) or 'none'}, {len(intent.port_attributes)} port attribute rules, "
        f"{len(intent.isolations)} isolation strategies")

    # Read the netlist, its hardened blocks and the kit's cells
    try:
        module = netlist.parse(args.netlist)[args.design]
        blocks = {}
        for path in args.block:
            blocks.update(netlist.parse(path))
        cells = netlist.load_cells(args.cells)
    except (KeyError, ValueError, OSError) as error:
        netlist.die(tool, f"cannot read the netlists: {error}")

    problems = []

    # Give each instance its supply net in the power intent's terms
    def rail(net):
        if net in intent.port_nets:
            return intent.port_nets[net]
        if net in intent.supply_nets:
            return net
        return None

    supply = {}
    for name, (cell, pins) in module.instances.items():
        power = pins.get("VDD")
        if not power or len(power) != 1 or rail(power[0]) is None:
            problems.append(f"{name} ({cell}) has power {power}, which is no supply of {args.upf}")
            continue
        supply[name] = rail(power[0])

    # Connect the signal pins
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    pin_nets = {}
    for name, (cell, pins) in module.instances.items():
        signal_pins = {pin: bits for pin, bits in pins.items() if pin not in SUPPLY_PINS}
        if not signal_pins:
            continue
        if cell in blocks:
            block = blocks[cell]
            for pin, bits in signal_pins.items():
                names = block.bits(pin) if pin in block.widths else [pin]
                if len(names) != len(bits) or pin not in block.ports:
                    problems.append(f"{name} pin {pin} does not match block {cell}")
                    continue
                for bit_name, net in zip(names, bits):
                    pin_nets[(name, bit_name)] = net
                    (drivers if block.ports[pin] == "output" else loads)[net].append((name, bit_name))
            continue
        entry = cells.get(cell)
        if entry is None:
            problems.append(f"{name} ({cell}) has signal pins but no model")
            continue
        for pin, bits in signal_pins.items():
            if len(bits) != 1:
                problems.append(f"{name} pin {pin} has {len(bits)} bits")
                continue
            (drivers if pin in entry["outputs"] else loads)[bits[0]].append((name, pin))
    for left, right in module.assigns:
        for target, source in zip(left, right):
            loads[source] += loads[target]
            drivers[target] += drivers[source]

    # Give each port bit its supply in the power intent
    port_supply = {}
    explicit = 0
    for bit in module.port_bits():
        port_supply[bit] = top_supply
    for rule in intent.port_attributes:
        ports = sum((intent.names(value) for value in rule.get("-ports", [])), [])
        elements = sum((intent.names(value) for value in rule.get("-elements", [])), [])
        applies = rule.get("-applies_to", ["both"])[0]
        bits = []
        for port in ports:
            if port not in module.ports and port not in port_supply:
                problems.append(f"set_port_attributes names port {port}, which {args.netlist} does not have")
                continue
            bits += module.bits(port) if port in module.ports else [port]
        if elements:
            if elements != ["."]:
                problems.append(f"set_port_attributes -elements {elements} is not read by this check")
            for direction in ("input", "output"):
                if applies in ("both", direction + "s"):
                    bits += module.port_bits(direction)
        for bit in bits:
            direction = module.ports.get(re.sub(r"\[\d+\]$", "", bit))
            option = "-driver_supply" if direction == "input" else "-receiver_supply"
            if option in rule:
                try:
                    port_supply[bit] = intent.supply_of_set(rule[option][0])
                except ValueError as error:
                    netlist.die(tool, f"cannot read {args.upf}: {error}")
                explicit += 1

    # Hold each port to the supply of the cells that receive or drive it
    mismatched = collections.Counter()
    examples = {}
    checked = 0
    unconnected = []
    for bit, expected in port_supply.items():
        if bit in intent.supply_ports:
            continue
        port = re.sub(r"\[\d+\]$", "", bit)
        direction = module.ports[port]
        cells_on_port = loads[bit] if direction == "input" else drivers[bit]
        if not cells_on_port:
            unconnected.append(bit)
            continue
        checked += 1
        for name, pin in cells_on_port:
            found = supply.get(name)
            if found != expected:
                key = (port, expected, found)
                mismatched[key] += 1
                examples.setdefault(key, f"{name}/{pin}")
    for (port, expected, found), count in sorted(mismatched.items()):
        problems.append(f"port {port} is on {expected} in the power intent, but {count} of its cells are on "
                        f"{found} (for example {examples[(port, expected, found)]})")
    say(f"{checked} port bits against their cells, {explicit} of them given a supply by set_port_attributes")
    if unconnected:
        say(f"{len(unconnected)} port bits reach no cell and have no supply to compare "
            f"({', '.join(unconnected[:4])}{' ...' if len(unconnected) > 4 else ''})")

    # Read the isolation cells that the power intent names
    named = {}
    for strategy, options in intent.isolations.items():
        pairs = sum((intent.names(value) for value in options.get("-instance", [])), [])
        if not pairs:
            problems.append(f"isolation {strategy} names no existing cell with -instance")
            continue
        power = options.get("-isolation_power_net", [None])[0]
        clamp = options.get("-clamp_value", [None])[0]
        sense = options.get("-isolation_sense", [None])[0]
        signal = flat_name(options.get("-isolation_signal", [""])[0])
        elements = sum((intent.names(value) for value in options.get("-elements", [])), [])
        covered = set()
        sources = collections.Counter()
        for pair in pairs:
            instance_path, port_path = intent.names(pair)
            instance = flat_name(instance_path)
            block, _, pin = port_path.partition("/")
            if instance not in module.instances:
                problems.append(f"isolation {strategy}: {instance} is not in {args.netlist}")
                continue
            cell, pins = module.instances[instance]
            entry = cells.get(cell, {})
            function = entry.get("function", {}).get(entry.get("outputs", ["?"])[0], "")
            function = function.replace(" ", "").replace("(", "").replace(")", "").replace("&", "*")
            if not (clamp == "0" and sense == "low" and function in ("A*B", "B*A")):
                problems.append(f"isolation {strategy}: {instance} ({cell}) computes {function!r}, "
                                f"no clamp to {clamp} while the signal is {sense}")
                continue
            if supply.get(instance) != power:
                problems.append(f"isolation {strategy}: {instance} is on {supply.get(instance)}, not {power}")
            net = pin_nets.get((block, pin))
            if net is None or (block, pin) not in drivers[net]:
                problems.append(f"isolation {strategy}: {port_path} drives no net")
                continue
            if loads[net] != [(instance, loads[net][0][1])]:
                problems.append(f"isolation {strategy}: {port_path} reaches {len(loads[net])} cells, "
                                f"not {instance} alone")
                continue
            data_pin = loads[net][0][1]
            enable_pins = [other for other in entry["inputs"] if other != data_pin]
            enable_net = pins[enable_pins[0]][0]
            sources[trace(enable_net, drivers, module, cells)] += 1
            covered.add(port_path)
            named[net] = instance
        for element in elements:
            block, _, pin = element.partition("/")
            if block not in module.instances:
                problems.append(f"isolation {strategy}: element {element} is not in {args.netlist}")
                continue
            block_module = blocks.get(module.instances[block][0])
            bits = block_module.bits(pin) if block_module and pin in block_module.widths else [pin]
            missing = [bit for bit in bits if f"{block}/{bit}" not in covered]
            if missing:
                problems.append(f"isolation {strategy}: {len(missing)} bits of {element} have no clamp "
                                f"(for example {block}/{missing[0]})")
        if len(sources) != 1:
            problems.append(f"isolation {strategy}: the clamps' enables come from {len(sources)} sources")
        else:
            source_net = next(iter(sources))
            if source_net != signal:
                problems.append(f"isolation {strategy}: the clamps' enables come from {source_net}, "
                                f"not the isolation signal {signal}")
        say(f"isolation {strategy}: {len(pairs)} clamps named, {len(covered)} of them in front of their "
            f"signals on {power}, enables from {', '.join(sorted(map(str, sources)))}")

    # Stop on a signal from a switched rail into a live one without a named clamp
    crossings = collections.Counter()
    for net, driver_list in drivers.items():
        for name, _ in driver_list:
            if supply.get(name) not in intent.switched:
                continue
            for load, pin in loads[net]:
                if supply.get(load) in intent.switched or supply.get(load) is None:
                    continue
                if named.get(net) == load:
                    continue
                crossings[(supply[name], supply[load])] += 1
                if crossings[(supply[name], supply[load])] == 1:
                    problems.append(f"{name} on {supply[name]} drives {load}/{pin} on {supply[load]} "
                                    f"without a clamp named in {args.upf}")
    for (source, target), count in crossings.items():
        problems.append(f"{count} loads on {target} are driven from {source} without a named clamp")
    say(f"{len(named)} signals from a switched rail to a live one, each through a named clamp")

    for problem in problems[:30]:
        say(problem)
    if problems:
        netlist.die(tool, f"{len(problems)} problems between {args.upf} and {args.netlist}")
    say("PASS")


def trace(net, drivers, module, cells):
    """Net at the first driver that is not a buffer"""
    for _ in range(64):
        found = drivers.get(net, [])
        if len(found) != 1:
            return net
        name, pin = found[0]
        cell, pins = module.instances[name]
        entry = cells.get(cell)
        if entry is None or entry["kind"] != "combinational" or len(entry["inputs"]) != 1:
            return net
        function = entry["function"][entry["outputs"][0]].replace(" ", "").strip("()")
        if function != entry["inputs"][0]:
            return net
        net = pins[entry["inputs"][0]][0]
    return net


if __name__ == "__main__":
    main()
