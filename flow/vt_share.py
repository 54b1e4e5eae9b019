#!/usr/bin/env python3
# Threshold share of the standard cells

import argparse
import gzip
import re
import sys
from collections import Counter

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"ERROR: {path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters.append(words[2])
    if len(masters) != int(section.group(1)):
        sys.exit(f"ERROR: {path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--vt", default="SL", choices=sorted(VT_NAMES), help="master suffix to limit")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
    except FileNotFoundError:
        sys.exit(f"ERROR: missing layout {args.def_file}")

    # Sort the instances: standard cells by threshold, physical-only cells and macros apart
    by_vt = Counter()
    skipped = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            skipped["macros and other blocks"] += 1
        elif match.group("base").startswith(PHYSICAL_ONLY):
            skipped["taps, fill and decap"] += 1
        else:
            by_vt[match.group("vt")] += 1
    cells = sum(by_vt.values())
    if cells == 0:
        sys.exit(f"ERROR: {args.def_file} holds no standard cells")

    # Report and judge the share
    print(f"Layout: {args.def_file}, {len(masters)} instances")
    for reason, count in sorted(skipped.items()):
        print(f"  not counted: {count} {reason}")
    for vt in ("R", "L", "SL"):
        print(f"  {VT_NAMES[vt]:5s} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / cells:5.1f}%")
    share = 100.0 * by_vt[args.vt] / cells
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"{verdict}: {VT_NAMES[args.vt]} cells are {by_vt[args.vt]} of {cells} standard cells "
          f"({share:.2f}%), limit {args.max_percent:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
