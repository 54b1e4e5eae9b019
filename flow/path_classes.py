#!/usr/bin/env python3
"""Path classes"""

import argparse
import collections
import csv
import re
import sys

# Classes in the order in which a path is put into the first that fits
CLASSES = [
    ("scan", lambda s, e: s.startswith("scan_") or e.startswith("scan_")),
    ("hub ports", lambda s, e: s.startswith("io_") or e.startswith("io_")),
    ("register port", lambda s, e: s.startswith("cfg_") or e.startswith("cfg_")),
    ("macro reads", lambda s, e: ".u_macro/" in s),
    ("macro writes", lambda s, e: ".u_macro/" in e),
    ("tracker match", lambda s, e: re.match(r"u_tracker\.(snoop_match|pred|blocked)\b", e) is not None),
    ("ring pipeline", lambda s, e: re.match(r"(ring_in_|ring_out_|phase_|u_ring_stop\.)", s) is not None
        or re.match(r"(ring_out_|phase_|u_ring_stop\.)", e) is not None),
    ("crossings", None),
    ("other logic", lambda s, e: True),
]


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    for name, test in CLASSES:
        if test is None:
            if row["launch"] != row["capture"] and row["launch"] != "none":
                return name
        elif test(start, end):
            return name
    return "other logic"


def reach_table(label, rows, reach):
    groups = collections.defaultdict(list)
    for row in rows:
        if row["check"] == "setup":
            groups[(row["capture"], classify(row), row["launch"])].append(float(row["slack"]))
    total = sum(len(slacks) for slacks in groups.values())
    reached = sum(1 for slacks in groups.values() for slack in slacks if slack >= reach)
    lines = [f"{label} setup: {reached} of {total} endpoints with at least {reach:.0f} ps",
             f"  {'capture':8} {'class':14} {'launch':>8} {'endpoints':>9} {'reached':>8} {'share':>6}"]
    for (capture, name, launch), slacks in sorted(groups.items()):
        count = sum(1 for slack in slacks if slack >= reach)
        lines.append(f"  {capture:8} {name:14} {launch:>8} {len(slacks):9d} {count:8d} {100.0 * count / len(slacks):5.1f}%")
    if total == 0:
        raise SystemExit(f"path-classes: FAIL: no setup endpoint in {label}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="MODE_CORNER.tsv files of flow/path_classes.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--reach", type=float,
                        help="count the setup endpoints with at least this slack in ps, instead of the failing ones")
    args = parser.parse_args()

    lines = []
    for path in args.tables:
        label = re.sub(r"\.tsv$", "", path.split("/")[-1])
        try:
            with open(path) as stream:
                rows = list(csv.DictReader(stream, delimiter="\t"))
        except OSError as error:
            print(f"path-classes: FAIL: {error}")
            return 1
        for row in rows:
            if None in row.values() or set(row) != {"check", "slack", "endpoint", "startpoint", "launch", "capture"}:
                print(f"path-classes: FAIL: cannot parse a row of {path}")
                return 1
        if args.reach is not None:
            lines += reach_table(label, rows, args.reach)
            continue
        for check in ("setup", "hold"):
            groups = collections.defaultdict(list)
            for row in rows:
                if row["check"] == check:
                    groups[(classify(row), row["launch"], row["capture"])].append(float(row["slack"]))
            total = sum(len(v) for v in groups.values())
            lines.append(f"{label} {check}: {total} failing endpoints")
            for (name, launch, capture), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
                lines.append(f"  {name:14} {launch:>8} -> {capture:8} {len(slacks):6d} endpoints, "
                             f"worst {min(slacks):7.1f} ps, total {sum(slacks):9.1f} ps")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
