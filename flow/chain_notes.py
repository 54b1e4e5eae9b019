#!/usr/bin/env python3
"""Scan chains against the integration notes"""

import argparse
import collections
import hashlib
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


def read_grade_table(path, section=""):
    """Rows of the notes' first table of whole chains after a section title,
    as lists of cells"""
    text = open(path).read()
    start = text.find(section)
    if start >= 0:
        start = text.find("Order (SHA-256 of the list", start)
    if start < 0:
        raise ValueError(f"{path} has no table of whole scan chains after '{section}'")
    end = text.find("\n\n", start)
    return [[cell.strip().strip("`") for cell in re.split(r"\n     - ", block)]
            for block in re.split(r"\n   \* - ", text[start:end])[1:]]


def order_digest(names):
    return hashlib.sha256("\n".join(names).encode()).hexdigest()[:12]


def whole_chain_rows(listing):
    """Cells of each chain's row in a table of whole chains: tree, length,
    output, ends and order"""
    chains = read_chains(listing)
    domains = {}
    with open(listing) as stream:
        next(stream)
        for line in stream:
            domains[int(line.split("\t")[0])] = line.split("\t")[1]
    rows = {}
    for chain, found in chains.items():
        names = [name.split("$")[0] for name in found]
        rows[chain] = [str(chain), domains[chain], str(len(names)), polarity(len(names)), names[0], names[-1],
                       order_digest(names)]
    return rows


def print_rows(listing):
    """The table's rows for a chain list, as the notes write them"""
    try:
        rows = whole_chain_rows(listing)
    except (OSError, ValueError) as error:
        print(f"chain-notes: FAIL: {error}")
        return 1
    for chain in sorted(rows):
        cells = rows[chain]
        print(f"   * - {cells[0]}")
        for index, cell in enumerate(cells[1:], start=1):
            print(f"     - ``{cell}``" if index >= 4 else f"     - {cell}")
    return 0


def check_grade(listing, notes, section=""):
    """Each chain of the grade against its row: domain, length, output, ends and order"""
    try:
        found_rows = whole_chain_rows(listing)
        rows = read_grade_table(notes, section)
    except (OSError, ValueError) as error:
        print(f"chain-notes: FAIL: {error}")
        return 1
    failures = 0
    if len(rows) != len(found_rows):
        print(f"chain-notes: FAIL: the notes give {len(rows)} chains, the list holds {len(found_rows)}")
        failures += 1
    for cells in rows:
        chain = int(cells[0])
        if chain not in found_rows:
            print(f"chain-notes: FAIL: chain {chain} is not in the list")
            failures += 1
            continue
        found = found_rows[chain]
        if cells != found:
            print(f"chain-notes: FAIL: chain {chain} is {found}, the notes say {cells}")
            failures += 1
        else:
            print(f"chain-notes: chain {chain}: {found[2]} flip-flops, {found[3]}, as the notes say")
    if failures:
        print(f"chain-notes: FAIL: {failures} differences")
        return 1
    print(f"chain-notes: PASS: {len(found_rows)} chains of the {'grade' if not section else 'level'} as the notes give them")
    return 0


def polarity(length):
    return "inverted" if length % 2 else "direct"


def check_held(base_listing, eco_listing, notes):
    """Release 1.6's chains against its table: the chain that takes the held
    request, its lengths, outputs, the request's position and the new order"""
    try:
        base = read_chains(base_listing)
        eco = read_chains(eco_listing)
        text = open(notes).read()
        start = text.find("Held request (position from ``scan_in``")
        if start < 0:
            raise ValueError(f"{notes} has no table of the chain that takes the held request")
        end = text.find("\n\n", text.find("* - Others", start))
        rows = [[cell.strip().strip("`") for cell in re.split(r"\n     - ", block)]
                for block in re.split(r"\n   \* - ", text[start:end])[1:]]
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
        old = len(base[chain])
        names = [name.split("$")[0] for name in eco[chain]]
        held = [index for index, name in enumerate(names) if name == "u_clock_reset.cfg_pending"]
        found = [str(chain), cells[1], f"{old}, {polarity(old)}", f"{len(names)}, {polarity(len(names))}",
                 str(held[0]) if held else "none", order_digest(names)]
        if cells != found:
            print(f"chain-notes: FAIL: chain {chain} is {found}, the notes say {cells}")
            failures += 1
        else:
            print(f"chain-notes: chain {chain}: {len(names)} flip-flops, the held request at {held[0]}, as the notes say")
    for chain in sorted(set(base) | set(eco)):
        if chain not in listed and base[chain] != eco[chain]:
            print(f"chain-notes: FAIL: chain {chain} changed, and the notes list it as unchanged")
            failures += 1
    if failures:
        print(f"chain-notes: FAIL: {failures} differences")
        return 1
    print(f"chain-notes: PASS: {len(eco)} chains as the notes give them")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", nargs="?", help="release 1.1's chain list")
    parser.add_argument("eco", help="the ECO's chain list, or the grade's with --grade")
    parser.add_argument("notes", nargs="?", help="the integration notes")
    parser.add_argument("--grade", action="store_true", help="check the grade's table of whole chains")
    parser.add_argument("--held", action="store_true", help="check release 1.6's table of the chain that takes "
                        "the held register reset request, against release 1.2's chain list")
    parser.add_argument("--rows", action="store_true", help="print the rows of a table of whole chains for the "
                        "chain list, as the notes write them")
    parser.add_argument("--section", default="", help="with --grade, the title of the notes' section whose table "
                        "to check")
    args = parser.parse_intermixed_args()
    if args.rows:
        return print_rows(args.eco)
    if args.notes is None and args.base is not None:
        args.base, args.eco, args.notes = None, args.base, args.eco
    if args.notes is None:
        parser.error("the integration notes are needed")
    if args.grade:
        return check_grade(args.eco, args.notes, args.section)
    if args.held:
        return check_held(args.base, args.eco, args.notes)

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
