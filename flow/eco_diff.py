#!/usr/bin/env python3
"""Functional ECO difference"""

import argparse
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeregfile)")
TIE = {"TIEHIx1": "1", "TIELOx1": "0"}


def fail(message):
    print(f"eco-diff: FAIL: {message}")
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bus(expr, pin, widths):
    expr = expr.strip()
    if expr.startswith("{"):
        parts = [clean(part) for part in expr[1:-1].split(",")]
        width = len(parts)
        return {f"{pin}[{width - 1 - index}]": part for index, part in enumerate(parts) if part}
    if not expr:
        return {}
    return {pin: clean(expr)}


def read_netlist(path, assigns=False):
    """Instances and ports of a flat gate-level netlist"""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[0-9:]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, expr in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections, re.S):
            pins.update(split_bus(expr, pin, None))
        instances[clean(name)] = (master, pins)
    if not assigns and re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which this difference does not follow")
    return ports, instances


def base_pin(pin):
    return pin.split("[")[0]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(base_pin(pin)) or directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("PORT", port)
        self.hashes = {}
        self.directions = directions

    def inputs_of(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if (self.directions[master].get(base_pin(pin)) or self.directions[master].get(pin)) != "OUTPUT")

    def function(self, master):
        match = re.match(r"^([A-Za-z0-9]+?)(x[0-9]+|xp[0-9]+)_ASAP7_75t_[A-Z]+$", master)
        return match.group(1) if match else master

    def is_sequential(self, master):
        return bool(SEQUENTIAL.match(master))

    def net_hash(self, net):
        """Structural hash of the logic that drives a net, down to ports and registers"""
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                fail(f"{self.path}: net {current} has no driver")
            name, pin = driver
            if name == "PORT":
                key = f"port {pin}"
            else:
                master, pins = self.instances[name]
                cell = master.split("_ASAP7")[0]
                if cell in TIE:
                    key = f"const {TIE[cell]}"
                elif self.is_sequential(master):
                    key = f"register {name} {pin}"
                else:
                    inputs = self.inputs_of(name)
                    pending = [n for _, n in inputs if n not in self.hashes]
                    if pending:
                        stack.extend(pending)
                        continue
                    key = f"gate {self.function(master)} {pin} " + " ".join(
                        f"{p}={self.hashes[n]}" for p, n in inputs)
            self.hashes[current] = hashlib.sha1(key.encode()).hexdigest()[:16]
            stack.pop()
        return self.hashes[net]

    def net_support(self, net):
        """Registers and ports that a net depends on through gates"""
        if not hasattr(self, "supports"):
            self.supports = {}
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            name, pin = self.drivers[current]
            if name == "PORT":
                support = frozenset([f"port {pin}"])
            else:
                master = self.instances[name][0]
                if master.split("_ASAP7")[0] in TIE:
                    support = frozenset()
                elif self.is_sequential(master):
                    support = frozenset([f"register {name}"])
                else:
                    inputs = [n for _, n in self.inputs_of(name)]
                    pending = [n for n in inputs if n not in self.supports]
                    if pending:
                        stack.extend(pending)
                        continue
                    support = frozenset().union(*(self.supports[n] for n in inputs))
            self.supports[current] = support
            stack.pop()
        return self.supports[net]

    def register_support(self, name):
        return {pin: self.net_support(net) for pin, net in self.inputs_of(name)}

    def register_signature(self, name):
        return " ".join(f"{pin}={self.net_hash(net)}" for pin, net in self.inputs_of(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_synth")
    parser.add_argument("eco_synth")
    parser.add_argument("routed")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--cone", action="append", default=[],
                        help="registers whose input logic is copied even where their support is unchanged")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    print(f"eco-diff: reading {args.base_synth}")
    base = Netlist(args.base_synth, directions)
    print(f"eco-diff: reading {args.eco_synth}")
    eco = Netlist(args.eco_synth, directions)
    print(f"eco-diff: reading {args.routed}")
    routed_ports, routed = read_netlist(args.routed, assigns=True)

    if base.ports != eco.ports:
        fail("the ports differ between the two synthesized netlists")

    # Registers that are new or whose inputs changed
    base_registers = {name for name, (master, _) in base.instances.items() if base.is_sequential(master)}
    eco_registers = {name for name, (master, _) in eco.instances.items() if eco.is_sequential(master)}
    removed_registers = sorted(base_registers - eco_registers)
    new_registers = sorted(eco_registers - base_registers)
    changed_registers = sorted(name for name in eco_registers & base_registers
                               if base.register_support(name) != eco.register_support(name) or
                               any(re.fullmatch(pattern, name) for pattern in args.cone))
    missing = [name for name in (base_registers & eco_registers) if name not in routed]
    if missing:
        fail(f"{len(missing)} registers of the synthesized netlist are missing from the routed one, e.g. {missing[0]}")
    if removed_registers:
        fail(f"the patched RTL removes registers, e.g. {removed_registers[0]}, which this ECO does not handle")

    # Outputs whose logic changed
    changed_outputs = sorted(port for port, direction in eco.ports.items() if direction == "output" and
                             eco.net_hash(port) != base.net_hash(port))
    if changed_outputs:
        fail(f"the logic of {len(changed_outputs)} outputs changed, e.g. {changed_outputs[0]}")

    # Nets of the base netlist by hash, where the routed block still has the
    # driver with the same inputs, down to registers and ports: the layout's
    # repair may have rebuilt logic under the same names
    kept = {}

    def unchanged(net):
        if net in kept:
            return kept[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in kept:
                stack.pop()
                continue
            name, pin = base.drivers[current]
            if name == "PORT":
                kept[current] = True
                stack.pop()
                continue
            master, pins = base.instances[name]
            if base.is_sequential(master) or master.split("_ASAP7")[0] in TIE:
                kept[current] = name in routed
                stack.pop()
                continue
            if name not in routed or base.function(routed[name][0]) != base.function(master):
                kept[current] = False
                stack.pop()
                continue
            routed_pins = routed[name][1]
            if any(routed_pins.get(p) != n for p, n in pins.items()):
                kept[current] = False
                stack.pop()
                continue
            inputs = [n for _, n in base.inputs_of(name)]
            pending = [n for n in inputs if n not in kept]
            if pending:
                stack.extend(pending)
                continue
            kept[current] = all(kept[n] for n in inputs)
            stack.pop()
        return kept[net]

    base_by_hash = {}
    for net, (name, pin) in base.drivers.items():
        if name == "PORT":
            continue
        master = base.instances[name][0]
        if base.is_sequential(master) or master.split("_ASAP7")[0] in TIE:
            continue
        if unchanged(net):
            base_by_hash.setdefault(base.net_hash(net), (name, pin))

    # Copy the cones, reusing every base gate with the same logic
    references = {}
    new_cells = []

    def reference(net):
        if net in references:
            return references[net]
        driver = eco.drivers[net]
        name, pin = driver
        if name == "PORT":
            ref = f"port {{{pin}}}"
        else:
            master, pins = eco.instances[name]
            cell = master.split("_ASAP7")[0]
            if cell in TIE:
                ref = f"const {TIE[cell]}"
            elif eco.is_sequential(master):
                ref = f"pin {{{name}}} {pin}"
            elif eco.net_hash(net) in base_by_hash:
                old_name, old_pin = base_by_hash[eco.net_hash(net)]
                ref = f"pin {{{old_name}}} {old_pin}"
            else:
                ref = f"net {{{args.prefix}{net}}}"
                outputs = [(output_pin, output_net) for output_pin, output_net in sorted(pins.items())
                           if eco.drivers.get(output_net) == (name, output_pin)]
                for output_pin, output_net in outputs:
                    references[output_net] = f"net {{{args.prefix}{output_net}}}"
                connections = [f"{input_pin} {{{reference(input_net)}}}" for input_pin, input_net in eco.inputs_of(name)]
                connections += [f"{output_pin} {{net {{{args.prefix}{output_net}}}}}" for output_pin, output_net in outputs]
                new_cells.append(f"{{{args.prefix}{name}}} {master} {{{' '.join(connections)}}}")
        references[net] = ref
        return ref

    sys.setrecursionlimit(100000)
    register_lines = []
    clock_drivers = set()
    for name in new_registers + changed_registers:
        master, pins = eco.instances[name]
        connections = []
        for pin, net in eco.inputs_of(name):
            if name in changed_registers and pin in base.instances[name][1] and \
                    base.net_hash(base.instances[name][1][pin]) == eco.net_hash(net):
                continue
            if pin == "CLK":
                gate = eco.drivers[net][0]
                clock_drivers.add(gate)
                connections.append(f"{pin} {{clock {{{gate}}}}}")
            else:
                connections.append(f"{pin} {{{reference(net)}}}")
        kind = "new" if name in new_registers else "changed"
        register_lines.append(f"{{{name}}} {master} {kind} {{{' '.join(connections)}}}")
    # Output nets of new registers are created with them
    for name in new_registers:
        master, pins = eco.instances[name]
        for pin, net in pins.items():
            if eco.drivers.get(net) == (name, pin):
                pass

    with open(args.output, "w") as out:
        out.write("# ECO edits, written by flow/eco_diff.py from the base and patched synthesized netlists\n")
        out.write(f"# base {args.base_synth}\n# patched {args.eco_synth}\n# routed {args.routed}\n")
        out.write("set eco_cells {\n")
        for line in new_cells:
            out.write(f"  {{{line}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for line in register_lines:
            out.write(f"  {{{line}}}\n")
        out.write("}\n")

    # Input logic of the changed registers in the routed block, which bounds
    # what the sweep can remove
    routed_drivers = {}
    for name, (master, pins) in routed.items():
        for pin, net in pins.items():
            direction = directions.get(master, {}).get(base_pin(pin))
            if direction == "OUTPUT":
                routed_drivers[net] = name
    cone = set()
    stack = [routed[name][1].get("D") for name in changed_registers]
    while stack:
        net = stack.pop()
        name = routed_drivers.get(net)
        if net is None or name is None or name in cone:
            continue
        master, pins = routed[name]
        if base.is_sequential(master) or master.split("_ASAP7")[0] in TIE or master not in directions:
            continue
        cone.add(name)
        stack.extend(n for p, n in pins.items() if directions[master].get(base_pin(p)) != "OUTPUT")
    nets = set(re.findall(r"\{(?:net|pin|port) \{[^}]*\}(?: [A-Z]+)?\}", "\n".join(new_cells + register_lines)))
    print(f"eco-diff: {len(new_registers)} new registers, {len(changed_registers)} registers with new inputs")
    for name in changed_registers:
        print(f"eco-diff:   changed {name}")
    for name in new_registers:
        print(f"eco-diff:   new {name}")
    print(f"eco-diff: {len(new_cells)} gates to add, {len(base_by_hash)} base nets reusable")
    print(f"eco-diff: {len(new_cells) + len(new_registers)} cells to add, {len(nets)} nets to connect")
    print(f"eco-diff: the changed registers' input logic in the routed block holds {len(cone)} cells")
    print(f"eco-diff: clock sources of the registers: {' '.join(sorted(clock_drivers))}")
    print(f"eco-diff: edits written to {args.output}")


if __name__ == "__main__":
    main()
