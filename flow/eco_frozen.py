#!/usr/bin/env python3
"""Frozen table exceptions of the ECO"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing", help="removed cells and new clock sinks, as the ECO stage writes them")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    parser.add_argument("--write", action="store_true", help="rewrite the except line instead of checking it")
    args = parser.parse_args()

    names = []
    try:
        for line in open(args.listing):
            kind, name = line.rstrip("\n").split("\t")
            if kind not in ("removed", "sink"):
                raise ValueError(line)
            names.append(name)
    except (OSError, ValueError) as error:
        print(f"eco-frozen: FAIL: cannot read {args.listing}: {error}")
        return 1
    if not names:
        print(f"eco-frozen: FAIL: {args.listing} lists nothing")
        return 1

    line = "except = " + json.dumps(names)
    text = open(args.config).read()
    current = re.findall(r"^except = .*$", text, re.M)
    if len(current) != 1:
        print(f"eco-frozen: FAIL: {args.config} needs exactly one except line, has {len(current)}")
        return 1
    if current[0] == line:
        print(f"eco-frozen: {args.config} lists the {len(names)} cells of {args.listing}")
        return 0
    if not args.write:
        print(f"eco-frozen: FAIL: the except line of {args.config} differs from {args.listing}; run make eco-frozen")
        return 1
    open(args.config, "w").write(text.replace(current[0], line))
    print(f"eco-frozen: wrote {len(names)} cells into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
