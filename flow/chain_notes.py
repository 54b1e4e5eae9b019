#!/usr/bin/env python3
"""Scan chains against the integration notes"""

import argparse
import collections
import re
import sys


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as listing:
        header = listing.readline().split("\t")
        if header[:3] != ["chain", "domain", "position"]:
            raise ValueError(f"{path} has no chain list header")
        for line in listing:
            chain, domain, position, name = line.rstrip("\n").split("\t")
            if int(position) != len(chains[int(chain)]):
                raise ValueError(f"{path}: chain {chain} skips position {len(chains[int(chain)])}")
            chains[int(chain)].append(name.replace("\\[", "[").replace("\\]", "]"))
    return chains


def read_table(path):
    """Rows of the notes' table of changed chains, as lists of cells"""
    text = open(path).read()
    start = text.find("New flip-flops (position from ``scan_in``")
    if start < 0:
        raise ValueError(f"{path} has no table of changed scan chains")
    end = text.find("\n\n", text.find("* - Others", start))
    rows = []
    for block in re.split(r"\n   \* - ", text[start:end])[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", block)]
        rows.append(cells)
    return rows


def expected_positions(cell):
    """Flip-flop name of each position that a row's last cell gives"""
    positions = {}
    for bits, first, last in re.findall(r"([0-9][0-9, ]*) at ([0-9]+) to ([0-9]+)", cell):
        numbers = [int(bit) for bit in bits.split(",")]
        if len(numbers) != int(last) - int(first) + 1:
            raise ValueError(f"'{bits} at {first} to {last}' does not fit its positions")
        for offset, bit in enumerate(numbers):
            positions[int(first) + offset] = f"u_reg_port.hub_stalls[{bit}]"
    for position in re.findall(r"the stall flag at ([0-9]+)", cell):
        positions[int(position)] = "u_ingress.hub_stall"
    return positions


def polarity(length):
    return "inverted" if length % 2 else "direct"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="release 1.1's chain list")
    parser.add_argument("eco", help="the ECO's chain list")
    parser.add_argument("notes", help="the integration notes")
    args = parser.parse_args()

    try:
        base = read_chains(args.base)
        eco = read_chains(args.eco)
        rows = read_table(args.notes)
    except (OSError, ValueError) as error:
        print(f"chain-notes: FAIL: {error}")
        return 1

    failures = 0
    listed = set()
    for cells in rows:
        if cells[0] == "Others":
            continue
        chain = int(cells[0])
        listed.add(chain)
        for cell, chains, name in ((cells[2], base, "release 1.1"), (cells[3], eco, "release 1.2")):
            length = len(chains[chain])
            stated = f"{length}, {polarity(length)}"
            if cell != stated:
                print(f"chain-notes: FAIL: chain {chain} of {name} has {stated}, the notes say {cell}")
                failures += 1
        positions = expected_positions(cells[4])
        new = {index: name.split("$")[0] for index, name in enumerate(eco[chain]) if name not in set(base[chain])}
        if positions != new:
            print(f"chain-notes: FAIL: chain {chain} holds its new flip-flops at {sorted(new.items())[:4]}...,"
                  f" the notes give {sorted(positions.items())[:4]}...")
            failures += 1
        else:
            print(f"chain-notes: chain {chain}: {len(eco[chain])} flip-flops, {len(new)} new, as the notes say")
    for chain in sorted(set(base) | set(eco)):
        if chain not in listed and base[chain] != eco[chain]:
            print(f"chain-notes: FAIL: chain {chain} changed, and the notes list it as unchanged")
            failures += 1
    if failures:
        print(f"chain-notes: FAIL: {failures} differences")
        return 1
    print(f"chain-notes: PASS: {len(eco)} chains as the notes give them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
