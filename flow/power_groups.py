#!/usr/bin/env python3
"""Standard-cell power by group"""

import argparse
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"power-groups: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# Masters of the LEFs: size and class
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


# Cells of the Liberty files: pin directions, output functions, and whether
# the cell holds state or gates a clock
def read_liberties(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing Liberty {path}")
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            depth = 1
            position = match.end()
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if not brace:
                    break
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", tail, re.S)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1).replace(" ", "") if function else "",
                    "clock_in": bool(re.match(r"[^{}]*?clock_gate_clock_pin\s*:\s*true", tail, re.S)),
                    "clock_out": bool(re.match(r"[^{}]*?clock_gate_out_pin\s*:\s*true", tail, re.S)),
                }
            cells[match.group(1)] = {
                "pins": pins,
                "state": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
                "gate": "clock_gating_integrated_cell" in body,
            }
    return cells


# Instances of the netlist with their pin connections, escaped names stripped
# of the backslashes as in the power table
def read_netlist(path):
    if not Path(path).is_file():
        fail(f"missing netlist {path}")
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "inout", "wire", "endmodule")):
            continue
        if statement.startswith("endmodule"):
            continue
        assign = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if assign:
            aliases[assign.group(1).replace("\\", "")] = assign.group(2).replace("\\", "")
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"cannot parse the netlist statement '{statement[:80]}'")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)", instance.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).replace("\\", "")
        instances[instance.group(2).replace("\\", "")] = {"cell": instance.group(1), "pins": pins}
    return instances, aliases


def read_power(path):
    if not Path(path).is_file():
        fail(f"missing power table {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is not {' '.join(expected)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(field) for field in fields[2:])))
            except ValueError:
                fail(f"{path} line {number}: cannot parse '{line.strip()[:80]}'")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def is_follower(cell):
    """A buffer or an inverter: one input, one output that is it or its negation."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = outputs[0]["function"].strip("()")
    return function in (inputs[0], "!" + inputs[0], "!(" + inputs[0] + ")")


# Nets of the clock network: from the clock ports through buffers, inverters
# and the clock pin of each clock gate
def clock_network(instances, aliases, cells, ports):
    def net_of(name):
        while name in aliases:
            name = aliases[name]
        return name

    loads = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            loads.setdefault(net_of(net), []).append((name, pin))
    nets = set()
    members = set()
    pending = [net_of(port) for port in ports]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads.get(net, []):
            instance = instances[name]
            cell = cells.get(instance["cell"])
            if not cell or cell["pins"].get(pin, {}).get("direction") != "input":
                continue
            if cell["gate"] and cell["pins"][pin]["clock_in"]:
                outputs = [output for output, item in cell["pins"].items() if item["clock_out"]]
            elif is_follower(cell):
                outputs = [output for output, item in cell["pins"].items() if item["direction"] == "output"]
            else:
                continue
            members.add(name)
            pending.extend(net_of(instance["pins"][output]) for output in outputs if output in instance["pins"])
    return members, nets


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the sign-off run by group")
    parser.add_argument("power", help="per-instance power table of the sign-off run (instances.tsv)")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for sizes and classes")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells, for their function")
    parser.add_argument("--clock-port", action="append", default=[], help="clock input port")
    parser.add_argument("--output", help="table file to write")
    arguments = parser.parse_args()

    print(f"power-groups: reading {arguments.power}")
    rows = read_power(arguments.power)
    print(f"power-groups: reading {arguments.netlist}")
    instances, aliases = read_netlist(arguments.netlist)
    print(f"power-groups: reading {len(arguments.lef)} LEFs and {len(arguments.liberty)} Liberty files")
    masters = read_lefs(arguments.lef)
    cells = read_liberties(arguments.liberty)
    if not arguments.clock_port:
        fail("no clock port given")
    for port in arguments.clock_port:
        if not any(port in instance["pins"].values() for instance in instances.values()):
            fail(f"clock port {port} drives nothing in the netlist")
    clock_cells, clock_nets = clock_network(instances, aliases, cells, arguments.clock_port)
    print(f"power-groups: {len(clock_nets)} clock nets, {len(clock_cells)} cells on them")

    # Sort every instance of the table into its group
    groups = ["Clock network", "Registers", "Combinational logic", "Hold buffers", "Fill, decap and tap cells",
              "Macros"]
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in groups}
    unclassified = []
    for name, master, internal, switching, leakage, total in rows:
        if master not in masters or masters[master]["area"] is None:
            fail(f"cell {master} of {name} is in no LEF")
        kind = masters[master]["class"]
        cell = cells.get(master)
        if kind.startswith("BLOCK"):
            group = "Macros"
        elif kind in ("CORE SPACER", "CORE WELLTAP"):
            group = "Fill, decap and tap cells"
        elif name not in instances:
            fail(f"instance {name} ({master}) of the power table is not in the netlist")
        elif cell is None:
            unclassified.append(f"{name} ({master}, no Liberty)")
            continue
        elif cell["gate"] or name in clock_cells:
            group = "Clock network"
        elif re.fullmatch(r"hold\d+", name) and is_follower(cell):
            group = "Hold buffers"
        elif cell["state"]:
            group = "Registers"
        elif any(pin["direction"] == "output" and pin["function"] for pin in cell["pins"].values()):
            group = "Combinational logic"
        else:
            unclassified.append(f"{name} ({master})")
            continue
        entry = totals[group]
        entry[0] += 1
        entry[1] += masters[master]["area"]
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += total
    if unclassified:
        fail(f"{len(unclassified)} standard cells fit no group: {', '.join(unclassified[:10])}")
    missing = set(instances) - {row[0] for row in rows}
    if missing:
        fail(f"{len(missing)} netlist instances have no row in the power table: {', '.join(sorted(missing)[:10])}")

    # Write the table in milliwatts
    standard = [sum(totals[group][index] for group in groups[:5]) for index in range(6)]
    grand = [standard[index] + totals["Macros"][index] for index in range(6)]
    lines = [
        f"Standard-cell power of buller_ioc by group, written by flow/power_groups.py (make power-groups)",
        f"from {arguments.power} and {arguments.netlist}",
        "Power of the sign-off run's own table: typical corner with the workload's activity.",
        "The power of each group is its dynamic power (internal plus switching), and the leakage of all",
        "standard cells has a row of its own. Clock network cells are the clock gates and the buffers and",
        f"inverters driven from the clock port{'s' if len(arguments.clock_port) > 1 else ''} "
        f"{', '.join(arguments.clock_port)} through them.",
        "",
    ]
    header = f"{'Group':<28}{'Cells':>8}{'Area um2':>12}{'Internal mW':>13}{'Switching mW':>14}" \
             f"{'Leakage mW':>12}{'Power mW':>11}{'Share':>8}"
    lines += [header, "-" * len(header)]

    def line(label, entry, power):
        texts = [f"{entry[0]:,}", f"{entry[1]:,.1f}", f"{entry[2] * 1e3:.3f}", f"{entry[3] * 1e3:.3f}",
                 f"{entry[4] * 1e3:.4f}"]
        if entry[0] == 0:
            texts = ["", "", "", "", texts[4]]
        return f"{label:<28}{texts[0]:>8}{texts[1]:>12}{texts[2]:>13}{texts[3]:>14}{texts[4]:>12}" \
               f"{power * 1e3:>11.3f}{100 * power / grand[5]:>7.1f}%"

    for group in groups[:5]:
        entry = totals[group]
        lines.append(line(group, entry, entry[2] + entry[3]))
    lines.append(line("Leakage, standard cells", [0, 0.0, 0.0, 0.0, standard[4]], standard[4]))
    lines.append(line("Standard cells", standard, standard[5]))
    lines.append(line("Macros", totals["Macros"], totals["Macros"][5]))
    lines.append(line("Total", grand, grand[5]))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(report)
        print(f"power-groups: table written to {arguments.output}")


if __name__ == "__main__":
    main()
