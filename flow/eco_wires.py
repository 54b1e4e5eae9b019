#!/usr/bin/env python3
"""Nets and layers that an ECO's routing changed"""

import argparse
import re
import sys
from collections import Counter


def read_vias(lef_files):
    """Cut layer of every via that the technology LEF defines"""
    cuts = {}
    for path in lef_files:
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
            elif via and len(words) >= 2 and words[0] == "LAYER" and re.match(r"^V\d+$", words[1].rstrip(";")):
                cuts[via] = words[1].rstrip(";")
            elif via and words[:2] == ["END", via]:
                via = None
    return cuts


def read_nets(path):
    """Routing statements of every regular net, and the component lines"""
    nets = {}
    components = []
    section = None
    current = None
    for line in open(path):
        text = line.strip()
        if re.match(r"^(NETS|COMPONENTS|SPECIALNETS) \d+", text):
            section = text.split()[0]
            continue
        if text.startswith("END ") and text.split()[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            components.append(text)
        elif section == "NETS":
            if text.startswith("- "):
                current = text.split()[1]
                nets[current] = {"pins": [], "wires": []}
                text = " ".join(text.split()[2:])
            if current is None:
                continue
            for pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                nets[current]["pins"].append(pin)
            if "ROUTED" in text or "NEW" in text or nets[current]["wires"] and not text.startswith("+"):
                nets[current]["wires"].append(text.rstrip(";").strip())
            if text.endswith(";"):
                current = None
    return nets, components


def statement(wire):
    """One path statement, whether it opens the net's wiring or continues it"""
    return re.sub(r"^(\+ )?(ROUTED|NEW) ", "NEW ", wire)


def layers_of(wires, cuts):
    layers = set()
    for wire in wires:
        for token in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", wire):
            layers.add(token)
        for token in wire.replace("(", " ").replace(")", " ").split():
            if token in cuts:
                layers.add(cuts[token])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the ECO database")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the via layers")
    parser.add_argument("--changed", help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--layers", default="M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9",
                        help="every metal and via layer of the stack, bottom up")
    parser.add_argument("--config", help="sign-off configuration whose frozen layers must be unchanged")
    parser.add_argument("--added", help="cells that a functional ECO adds, as its stage lists them; fill may change too")
    parser.add_argument("--neighbours", help="nets that a functional ECO may route again beyond those it changed")
    parser.add_argument("--output", help="report file")
    args = parser.parse_args()

    cuts = read_vias(args.lef)
    if not cuts:
        print("eco-wires: FAIL: no via definitions in the LEF files")
        return 1
    start, start_components = read_nets(args.start)
    final, final_components = read_nets(args.final)
    if not start or not final:
        print("eco-wires: FAIL: a DEF has no NETS section")
        return 1
    lines = []

    # Cells: a metal-only ECO moves, adds and removes none. A functional ECO
    # adds the cells that its stage lists, and the fill around them changes.
    differ = set(start_components) ^ set(final_components)
    if args.added:
        added = {line.split("\t")[1] for line in open(args.added) if line.startswith("added\t")}
        fill = re.compile(r"^- \S+ (FILLER|DECAP)\S*_ASAP7_")
        found = {line.split()[1] for line in differ if line.split()[1] in added}
        differ = {line for line in differ if line.split()[1] not in added and not fill.match(line)}
        lines.append(f"cells added: {len(found)} of the {len(added)} listed")
        if found != added:
            differ.add("listed cells missing")
    moved = len(differ)
    lines.append(f"component lines that differ: {moved}")
    for line in sorted(differ)[:20]:
        lines.append(f"  differs: {line}")

    # Nets whose wiring differs, and the layers of the wires and vias that
    # were added or taken away, which are the masks that change
    rerouted = sorted(name for name in final if name not in start or final[name]["wires"] != start[name]["wires"])
    removed = sorted(name for name in start if name not in final)
    layers = set()
    for name in rerouted:
        old = Counter(statement(wire) for wire in start.get(name, {"wires": []})["wires"])
        new = Counter(statement(wire) for wire in final[name]["wires"])
        layers |= layers_of(list((old - new).elements()) + list((new - old).elements()), cuts)
    stack = args.layers.split()
    unknown = layers - set(stack)
    if unknown:
        print(f"eco-wires: FAIL: layers outside the stack: {sorted(unknown)}")
        return 1
    lines.append(f"nets rerouted: {len(rerouted)}, nets removed: {len(removed)}")
    lines.append("layers changed: " + " ".join(layer for layer in stack if layer in layers))
    lines.append("layers unchanged: " + " ".join(layer for layer in stack if layer not in layers))

    # Against the ECO's own list of changed nets
    status = 0
    if args.changed:
        changed = sorted(line.strip() for line in open(args.changed) if line.strip())
        allowed = set()
        if args.neighbours:
            allowed = {line.split("\t")[0] for line in open(args.neighbours) if line.strip() and not line.startswith("#")}
            lines.append(f"neighbours that may be routed again: {len(allowed)}, routed again: {len(allowed & set(rerouted))}")
        extra = sorted(set(rerouted) - set(changed) - allowed)
        missing = sorted(set(changed) - set(rerouted))
        lines.append(f"nets that the ECO changed: {len(changed)}, rerouted beyond them: {len(extra)}, "
                     f"changed but not rerouted: {len(missing)}")
        for name in extra[:20]:
            lines.append(f"  rerouted beyond the change: {name}")
        for name in missing[:20]:
            lines.append(f"  changed but not rerouted: {name}")
        if extra or moved:
            status = 1
    # Against the frozen table's layers
    if args.config:
        found = re.findall(r"^layers = \[(.*)\]$", open(args.config).read(), re.M)
        unchanged = [layer for layer in stack if layer not in layers]
        listed = re.findall(r'"([^"]+)"', found[0]) if len(found) == 1 else None
        if listed is None or not set(listed) <= set(unchanged):
            lines.append(f"the frozen layers of {args.config} are {listed}, the unchanged layers {unchanged}")
            status = 1
        else:
            lines.append(f"the frozen layers of {args.config} are unchanged")
    for name in rerouted:
        lines.append(f"rerouted {name}")
    text = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(text)
    print("\n".join(line for line in lines if not line.startswith("rerouted ")))
    print(f"eco-wires: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
