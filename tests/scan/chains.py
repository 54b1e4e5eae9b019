#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"ERROR: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    cells = {}
    drivers = {}
    aliases = {}
    for statement in body.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return cells, drivers, aliases


def trace_chain(chain, cells, drivers, aliases, scan_in, scan_out):
    """Walk back from a scan output to its scan input: flip-flops, inversions and the reason of a stop."""
    start = f"{scan_in}[{chain}]"
    net = aliases.get(f"{scan_out}[{chain}]", f"{scan_out}[{chain}]")
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == start:
            return list(reversed(flops)), inversions, ""
        if net.startswith(scan_in + "["):
            return list(reversed(flops)), inversions, f"reaches {net}"
        name = drivers.get(net)
        if name is None:
            return list(reversed(flops)), inversions, f"net {net or '(open)'} has no driver"
        master, pins = cells[name]
        if master.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif master.startswith(("INV", "CKINVDC")):
            inversions += 1
            net = pins.get("A", "")
        else:
            return list(reversed(flops)), inversions, f"driven by {name} ({master})"
    return list(reversed(flops)), inversions, "loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--top", default="buller_ioc")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--count", type=int, required=True, help="number of chains")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    # Read the chain list
    listed = defaultdict(list)
    try:
        with open(args.chains) as chain_file:
            header = chain_file.readline().split()
            if header[:4] != ["chain", "domain", "position", "instance"]:
                sys.exit(f"ERROR: {args.chains} is not a chain list")
            for line in chain_file:
                chain, domain, position, instance = line.rstrip("\n").split("\t")
                listed[int(chain)].append((int(position), plain(instance), domain))
    except FileNotFoundError:
        sys.exit(f"ERROR: missing chain list {args.chains}")
    if sorted(listed) != list(range(args.count)):
        sys.exit(f"ERROR: the chain list holds chains {sorted(listed)}, not 0 to {args.count - 1}")

    # Read the netlist
    try:
        cells, drivers, aliases = read_netlist(args.netlist, args.top)
    except FileNotFoundError:
        sys.exit(f"ERROR: missing netlist {args.netlist}")
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    plain_flops = {name for name, (master, _) in cells.items() if master.startswith("DFF")}
    spare_flops = {name for name in plain_flops | scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    print(f"Netlist: {len(cells)} cells, {len(scan_flops)} scan flip-flops, "
          f"{len(spare_flops)} spare flip-flops outside the chains")

    # Compare the chain list with the netlist
    faults = []
    listed_names = set()
    for chain in range(args.count):
        for position, name, _ in listed[chain]:
            listed_names.add(name)
            if name not in scan_flops:
                faults.append(f"chain {chain} position {position}: {name} is no scan flip-flop of the netlist")
    if listed_names != scan_flops:
        faults.append(f"{len(scan_flops - listed_names)} scan flip-flops of the netlist are in no chain")
    if plain_flops - spare_flops:
        faults.append(f"{len(plain_flops - spare_flops)} flip-flops without scan are no spare cells")

    # Trace every chain and write its length and polarity
    lengths = []
    parities = []
    print("chain  domain  listed  traced  inversions  trace")
    for chain in range(args.count):
        order = [name for _, name, _ in sorted(listed[chain])]
        domain = listed[chain][0][2]
        flops, inversions, stop = trace_chain(chain, cells, drivers, aliases, args.scan_in, args.scan_out)
        if stop:
            verdict = f"stops: {stop}"
            faults.append(f"chain {chain}: trace from {args.scan_out}[{chain}] {verdict} after {len(flops)} flip-flops")
            parity = -1
        elif flops != order:
            verdict = "differs from the chain list"
            faults.append(f"chain {chain}: the netlist's order differs from the chain list")
            parity = inversions % 2
        else:
            verdict = "complete"
            parity = inversions % 2
        print(f"{chain:5d}  {domain:6s}  {len(order):6d}  {len(flops):6d}  {inversions:10d}  {verdict}")
        lengths.append(len(order))
        parities.append(parity)

    # Write the testbench's parameters
    with open(args.include, "w") as include:
        include.write("// Scan chains of the netlist, written by tests/scan/chains.py\n")
        include.write(f"localparam int CHAINS = {args.count};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam int CHAIN_PARITY [CHAINS] = '{" + ", ".join(map(str, parities)) + "};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
    print(f"Chains: {sum(lengths)} flip-flops in {args.count} chains, longest {max(lengths)}")

    # Report the static faults; the simulation still runs and judges the chains
    for fault in faults:
        print(f"Netlist fault: {fault}")
    print(f"Static trace: {len(faults)} faults")


if __name__ == "__main__":
    main()
