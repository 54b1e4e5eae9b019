#!/usr/bin/env python3
"""Setup and hold slack of the registers that a fix reaches"""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="MODE_CORNER.tsv files of every endpoint's worst path")
    parser.add_argument("--registers", required=True, help="regular expression of the registers' names")
    parser.add_argument("--count", type=int, required=True, help="number of registers that must match")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pattern = re.compile(args.registers)
    table = {}
    columns = []
    for path in args.paths:
        name = re.sub(r"\.tsv$", "", path.split("/")[-1])
        for check in ("setup", "hold"):
            columns.append(f"{check} {name.replace('_', ' ')}")
        found = 0
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                register = re.sub(r"/[A-Z]+$", "", row["endpoint"])
                if not pattern.search(register):
                    continue
                found += 1
                key = f"{row['check']} {name.replace('_', ' ')}"
                entry = table.setdefault(register, {})
                entry[key] = min(float(row["slack"]), entry.get(key, float("inf")))
                entry.setdefault("clocks", set()).add(f"{row['launch']} to {row['capture']}")
        if found == 0:
            print(f"fix-slack: FAIL: no register of the fix in {path}")
            return 1
    if len(table) != args.count:
        print(f"fix-slack: FAIL: {len(table)} registers match, {args.count} expected")
        return 1

    lines = ["register\tworst path clocks\t" + "\t".join(columns)]
    worst = {column: None for column in columns}
    for register in sorted(table):
        entry = table[register]
        cells = []
        for column in columns:
            value = entry.get(column)
            cells.append("-" if value is None else f"{value:.1f}")
            if value is not None and (worst[column] is None or value < worst[column]):
                worst[column] = value
        lines.append(f"{register}\t{', '.join(sorted(entry['clocks']))}\t" + "\t".join(cells))
    lines.append("worst\t\t" + "\t".join("-" if worst[c] is None else f"{worst[c]:.1f}" for c in columns))
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"fix-slack: {len(table)} registers, worst in ps: " +
          ", ".join(f"{column} {worst[column]:.1f}" for column in columns if worst[column] is not None))
    return 0


if __name__ == "__main__":
    sys.exit(main())
