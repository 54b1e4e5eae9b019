#!/usr/bin/env python3
# Damaged copy of a scan netlist

import argparse
import re
import sys


def find_instance(text, name):
    """Return the span of an instance statement, from its name to its semicolon."""
    for written in ("\\" + name + " ", name + " "):
        start = text.find(" " + written)
        if start >= 0:
            end = text.index(";", start)
            return start, end
    sys.exit(f"ERROR: instance {name} not found")


def si_net(statement):
    match = re.search(r"\.SI\(\s*([^()]*?)\s*\)", statement)
    if not match:
        sys.exit("ERROR: the instance has no SI connection")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list of the stitch step")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=["cut", "skip"], default="cut",
                        help="cut: leave one scan input open; skip: bypass one flip-flop")
    args = parser.parse_args()

    # Pick the flip-flop in the middle of the chain
    members = []
    with open(args.chains) as chain_file:
        chain_file.readline()
        for line in chain_file:
            chain, _, position, instance = line.rstrip("\n").split("\t")
            if int(chain) == args.chain:
                members.append((int(position), instance.replace("\\", "")))
    members.sort()
    if len(members) < 3:
        sys.exit(f"ERROR: chain {args.chain} is too short to damage")
    middle = len(members) // 2
    victim = members[middle][1]
    follower = members[middle + 1][1]
    with open(args.netlist) as source:
        text = source.read()

    # Open the scan input of the middle flip-flop
    if args.mode == "cut":
        start, end = find_instance(text, victim)
        match = si_net(text[start:end])
        text = text[:start + match.start()] + ".SI()" + text[start + match.end():]
        print(f"Damage: chain {args.chain} cut at position {middle}, {victim} has its SI open "
              f"(was {match.group(1)})")

    # Feed the next flip-flop from the net ahead of the middle one, so that the
    # chain is one flip-flop short
    else:
        start, end = find_instance(text, victim)
        before = si_net(text[start:end]).group(1)
        start, end = find_instance(text, follower)
        match = si_net(text[start:end])
        text = text[:start + match.start()] + f".SI({before})" + text[start + match.end():]
        print(f"Damage: chain {args.chain} skips position {middle} ({victim}), "
              f"{follower} now shifts from {before}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
