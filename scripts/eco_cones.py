#!/usr/bin/env python3
"""Fan-in cones that a functional change alters, from two synthesized netlists."""

import argparse
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|s?dl|dl)|^sky130_sram_")
CONSTANT_CELL = "sky130_fd_sc_hd__conb_1"


def read_cells(paths):
    """Output pins of each cell and their functions, from Liberty."""
    outputs = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?(\w+)[^)]*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return outputs, functions


def is_output(outputs, kind, pin):
    return pin.split("[")[0] in outputs[kind]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, outputs, functions):
        self.functions = functions
        self.values = {}
        self.cells = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        self.outputs_of = outputs
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            names = [net_name(name) for name in match.group(5).split(",")]
            target = self.inputs if match.group(1) == "input" else self.outputs
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add(f"{name}[{bit}]")
                else:
                    target.add(name)
        cell_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
        for match in cell_pattern.finditer(body):
            kind = match.group(1)
            name = net_name(match.group(2))
            pins = {}
            for pin_match in pin_pattern.finditer(match.group(3)):
                pin, connection = pin_match.groups()
                if connection.startswith("{"):
                    bits = [net_name(bit) for bit in connection.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(connection)
            self.cells[name] = (kind, pins)
            if kind not in outputs:
                sys.exit(f"eco_cones: no Liberty cell {kind}")
            for pin, net in pins.items():
                if is_output(outputs, kind, pin):
                    self.drivers[net] = (name, pin)
        self.memo = {}

    def is_sequential(self, kind):
        return bool(SEQUENTIAL.match(kind))

    def leaf(self, net):
        """The cone's boundary behind a net, or None for a combinational gate."""
        if re.match(r"^\d+'[bh]", net):
            return ("const", "1" if net.endswith("1") else "0")
        if net not in self.drivers:
            if net in self.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = self.drivers[net]
        kind = self.cells[name][0]
        if kind == CONSTANT_CELL:
            return ("const", "1" if pin == "HI" else "0")
        if self.is_sequential(kind):
            return ("reg", f"{name}/{pin}")
        return None

    def pin_groups(self, kind, inputs):
        """Input signatures by group of interchangeable pins (A B C, A1 A2, A1_N A2_N)."""
        groups = {}
        for pin, source in inputs:
            match = re.match(r"^([A-D])(\d?)(_N)?$", pin)
            if "mux" in kind or not match:
                key = pin
            elif match.group(2):
                key = match.group(1) + "n" + (match.group(3) or "")
            else:
                key = "letter" + (match.group(3) or "")
            groups.setdefault(key, []).append(self.memo[source])
        return [(key, "+".join(sorted(groups[key]))) for key in sorted(groups)]

    def evaluate(self, net, memo, at_leaf, at_gate):
        """A value for every net of the cone behind a net, from its leaves forward."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                memo[current] = at_leaf(current, leaf)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            kind, pins = self.cells[name]
            inputs = [(input_pin, pins[input_pin]) for input_pin in sorted(pins)
                      if not is_output(self.outputs_of, kind, input_pin)]
            missing = [source for _, source in inputs if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = at_gate(kind, pin, inputs)
            stack.pop()
        return memo[net]

    def signature(self, net):
        """Structure of the cone behind a net, independent of gate and net names."""
        def at_gate(kind, pin, inputs):
            text = kind + "(" + ",".join(f"{group}={signatures}"
                                         for group, signatures in self.pin_groups(kind, inputs)) + ")"
            return hashlib.sha1(text.encode()).hexdigest()[:16]
        return self.evaluate(net, self.memo, lambda current, leaf: ":".join(leaf), at_gate)

    def value(self, net, random_value, memo=None):
        """Values of a net over random leaf values, one pattern a bit."""
        memo = self.values if memo is None else memo

        def at_leaf(current, leaf):
            if leaf[0] == "const":
                return -1 if leaf[1] == "1" else 0
            return random_value(current)

        def at_gate(kind, pin, inputs):
            if (kind, pin) not in self.functions:
                sys.exit(f"eco_cones: no function for {kind}/{pin}")
            scope = {input_pin: memo[source] for input_pin, source in inputs}
            return eval(self.functions[(kind, pin)], {}, scope)
        return self.evaluate(net, memo, at_leaf, at_gate)

    def cone_nets(self, roots):
        """Nets driven by gates in the cones behind the roots."""
        nets = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in nets or self.leaf(net):
                continue
            nets.add(net)
            name, _ = self.drivers[net]
            kind, pins = self.cells[name]
            stack.extend(source for pin, source in pins.items() if not is_output(self.outputs_of, kind, pin))
        return nets

    def sinks(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        result = {}
        for name, (kind, pins) in self.cells.items():
            if not self.is_sequential(kind):
                continue
            for pin, net in pins.items():
                if not is_output(self.outputs_of, kind, pin):
                    result[(name, pin)] = net
        for port in self.outputs:
            result[("port", port)] = port
        return result


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl edit list for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns-log2", type=int, default=16)
    parser.add_argument("--layout-nets", help="nets of the layout with their driving pins")
    parser.add_argument("--proof-leaves", type=int, default=20, help="most leaves of a reused net's cone")
    args = parser.parse_args()

    outputs, functions = read_cells(args.liberty)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)
    sys.setrecursionlimit(100000)

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    removed = sorted(key for key in old_sinks if key not in new_sinks and key[0] != "port")
    removed_registers = sorted({name for name, _ in removed if name not in new.cells})
    if any(name in new.cells for name, _ in removed):
        sys.exit("eco_cones: a register lost a pin: " + str([key for key in removed if key[0] in new.cells][:5]))

    # Changed sinks, and registers that only the new netlist has
    added_registers = sorted(name for name, (kind, _) in new.cells.items()
                             if new.is_sequential(kind) and name not in old.cells)
    # A sink whose cone differs in structure is compared by simulation too,
    # because Yosys orders cells by name and ABC then permutes the pins of
    # cones that the change never touched.
    patterns = 1 << args.patterns_log2
    mask = (1 << patterns) - 1
    leaf_values = {}

    def random_value(net):
        if net not in leaf_values:
            digest = hashlib.sha256(net.encode()).digest()
            leaf_values[net] = random.Random(digest).getrandbits(patterns)
        return leaf_values[net]

    changed = []
    restructured = 0
    for key, net in sorted(new_sinks.items()):
        if key[0] in added_registers:
            continue
        if key not in old_sinks:
            sys.exit(f"eco_cones: sink {key} is new on an existing cell")
        if new.signature(net) == old.signature(old_sinks[key]):
            continue
        if new.value(net, random_value) & mask == old.value(old_sinks[key], random_value) & mask:
            restructured += 1
            continue
        changed.append(key)

    # Nets of the released layout that a new cone can reuse: driven by the
    # same gate and pin as in the released netlist, and equal in value
    reusable = {}
    if args.layout_nets:
        layout_drivers = {}
        with open(args.layout_nets) as file:
            for line in file:
                net, driver = line.split()
                layout_drivers[net] = driver
        for net, (name, pin) in old.drivers.items():
            if old.leaf(net) or layout_drivers.get(net) != f"{name}/{pin}":
                continue
            reusable.setdefault(old.value(net, random_value) & mask, net)

    # Equal values over random patterns do not prove two nets equal: a reuse
    # that differed in 10 of 262,144 patterns broke the equivalence of one
    # register. So a net is reused only when both cones read the same leaves,
    # at most 20 of them, and agree on every combination of their values.
    proven = {}

    def support(netlist, net):
        leaves = set()
        for other in netlist.cone_nets([net]):
            name, _ = netlist.drivers[other]
            kind, pins = netlist.cells[name]
            leaves.update(source for pin, source in pins.items()
                          if not is_output(outputs, kind, pin) and netlist.leaf(source))
        return leaves

    def equal_everywhere(net, layout):
        leaves = support(new, net)
        if leaves != support(old, layout) or len(leaves) > args.proof_leaves:
            return False
        count = 1 << len(leaves)
        full = (1 << count) - 1
        table = {}
        for index, leaf in enumerate(sorted(leaves)):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            value = 0
            for start in range(0, count, 2 * block):
                value |= pattern << start
            table[leaf] = value

        def exhaustive(leaf_net):
            return table[leaf_net]
        return new.value(net, exhaustive, {}) & full == old.value(layout, exhaustive, {}) & full

    def layout_net(net):
        if new.leaf(net):
            return None
        candidate = reusable.get(new.value(net, random_value) & mask)
        if candidate is None:
            return None
        if net not in proven:
            proven[net] = equal_everywhere(net, candidate)
        return candidate if proven[net] else None

    # The new cones, gate by gate
    roots = [new_sinks[key] for key in changed]
    for name in added_registers:
        kind, pins = new.cells[name]
        roots.extend(net for pin, net in pins.items() if not is_output(outputs, kind, pin))
    cone = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.leaf(net) or layout_net(net):
            continue
        name, _ = new.drivers[net]
        if name in cone:
            continue
        cone.append(name)
        kind, pins = new.cells[name]
        stack.extend(source for pin, source in pins.items() if not is_output(outputs, kind, pin))

    # The released netlist's cones of the changed sinks, which the sweep can free
    old_cone = {old.drivers[net][0] for net in old.cone_nets([old_sinks[key] for key in changed])}
    cone_nets = set()
    for name in cone + added_registers:
        cone_nets.update(new.cells[name][1].values())

    def reference(net):
        leaf = new.leaf(net)
        if leaf:
            if leaf[0] == "undriven":
                sys.exit(f"eco_cones: undriven net {net} in a new cone")
            return f"{leaf[0]} {tcl_quote(leaf[1])}"
        if layout_net(net):
            return f"layout {tcl_quote(layout_net(net))}"
        return f"net {tcl_quote(net)}"

    with open(args.out, "w") as file:
        file.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        file.write("set eco_gates {\n")
        for name in sorted(cone):
            kind, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{tcl_quote(name)} {kind} {{{connections}}}}}\n")
        file.write("}\n")
        file.write("set eco_registers {\n")
        for name in added_registers:
            kind, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                                   if not is_output(outputs, kind, pin))
            outs = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(pins.items()) if is_output(outputs, kind, pin))
            file.write(f"  {{{tcl_quote(name)} {kind} {{{connections}}} {{{outs}}}}}\n")
        file.write("}\n")
        # Registers on the same clock and reset net, of which the nearest
        # lends the new register its clock leaf and reset net in the layout
        groups = {}
        for name in added_registers:
            kind, pins = new.cells[name]
            key = (tuple(sorted(pins)), tuple(pins.get(pin) for pin in ("CLK", "RESET_B", "SET_B")))
            groups.setdefault(key, []).append(name)
        file.write("set eco_peers {\n")
        for (pin_names, nets), names in groups.items():
            peers = []
            for other, (other_kind, other_pins) in sorted(new.cells.items()):
                if other in added_registers or other not in old.cells or tuple(sorted(other_pins)) != pin_names:
                    continue
                if tuple(other_pins.get(pin) for pin in ("CLK", "RESET_B", "SET_B")) == nets:
                    peers.append(tcl_quote(other))
            if not peers:
                sys.exit(f"eco_cones: no register shares the clock and reset of {names[0]}")
            file.write(f"  {{{{{' '.join(tcl_quote(name) for name in names)}}} {{{' '.join(peers)}}}}}\n")
        file.write("}\n")
        file.write("set eco_sinks {\n")
        for key in changed:
            file.write(f"  {{{tcl_quote(key[0])} {key[1]} {{{reference(new_sinks[key])}}}}}\n")
        file.write("}\n")

    with open(args.report, "w") as file:
        file.write(f"old netlist: {len(old.cells)} cells, new netlist: {len(new.cells)} cells\n")
        file.write(f"sinks of another structure but equal on {patterns} random patterns: {restructured}\n")
        file.write(f"changed sinks: {len(changed)}\n")
        for key in changed:
            file.write(f"  {key[0]}/{key[1]}\n")
        file.write(f"added registers: {len(added_registers)}\n")
        for name in added_registers:
            file.write(f"  {name}\n")
        file.write(f"removed registers: {len(removed_registers)}\n")
        for name in removed_registers:
            file.write(f"  {name}\n")
        file.write(f"gates in the new cones: {len(cone)}\n")
        file.write(f"nets of the new cones and registers: {len(cone_nets)}\n")
        file.write(f"gates in the released cones: {len(old_cone)}\n")
        reused = sorted({layout_net(net) for name in cone for net in new.cells[name][1].values() if layout_net(net)})
        file.write(f"layout nets that the cones reuse: {len(reused)}\n")
    print(open(args.report).read().splitlines()[0])
    print(f"changed sinks {len(changed)}, added registers {len(added_registers)}, "
          f"removed registers {len(removed_registers)}, cone gates {len(cone)}")


if __name__ == "__main__":
    main()
