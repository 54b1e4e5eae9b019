#!/usr/bin/env python3
# Seed sweep table

import argparse
import csv
import os
import re
import sys

RETRY = re.compile(r"^retry wait: longest (\d+) cycles, bound (\d+) cycles")
ERROR = re.compile(r"^BENCH ERROR (.*)")


def read_run(work, simulator, seed, test_name):
    folder = os.path.join(work, simulator, f"seed_{seed}")
    status_file = os.path.join(folder, "status")
    log_file = os.path.join(folder, f"{test_name}.log")
    row = {"seed": seed, "simulator": simulator, "verdict": "MISSING", "wait": "-", "bound": "-", "error": "-"}
    if not os.path.exists(status_file):
        return row
    with open(status_file) as handle:
        row["verdict"] = "PASS" if handle.read().strip() == "0" else "FAIL"
    errors = 0
    if os.path.exists(log_file):
        with open(log_file, errors="replace") as handle:
            for line in handle:
                match = RETRY.match(line)
                if match:
                    row["wait"], row["bound"] = match.group(1), match.group(2)
                match = ERROR.match(line)
                if match:
                    errors += 1
                    if row["error"] == "-":
                        row["error"] = match.group(1).strip()
    if row["verdict"] == "FAIL" and row["error"] == "-":
        row["error"] = "no BENCH PASS at the end of the log"
    row["errors"] = errors
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("test_name")
    parser.add_argument("first", type=int)
    parser.add_argument("last", type=int)
    parser.add_argument("simulators", nargs="+")
    args = parser.parse_args()

    rows = [read_run(args.work, simulator, seed, args.test_name)
            for seed in range(args.first, args.last + 1) for simulator in args.simulators]
    with open(os.path.join(args.work, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seed", "simulator", "verdict", "longest_retry_wait", "bound", "first_error"])
        for row in rows:
            writer.writerow([row["seed"], row["simulator"], row["verdict"], row["wait"], row["bound"], row["error"]])

    print(f"{'seed':>4}  {'simulator':<10}  {'verdict':<7}  {'retry wait':>10}  {'bound':>6}  first error")
    for row in rows:
        error = row["error"] if len(row["error"]) <= 100 else row["error"][:97] + "..."
        print(f"{row['seed']:>4}  {row['simulator']:<10}  {row['verdict']:<7}  {row['wait']:>10}  {row['bound']:>6}  {error}")
    print()
    for simulator in args.simulators:
        mine = [row for row in rows if row["simulator"] == simulator]
        passed = sum(row["verdict"] == "PASS" for row in mine)
        failed = [str(row["seed"]) for row in mine if row["verdict"] != "PASS"]
        waits = [row for row in mine if row["wait"] != "-"]
        line = f"{simulator}: {passed} of {len(mine)} seeds passed"
        if failed:
            line += f", failed seeds {' '.join(failed)}"
        if waits:
            longest = max(waits, key=lambda row: int(row["wait"]))
            line += (f", longest retry wait {longest['wait']} cycles, bound {longest['bound']} cycles (seed "
                     f"{longest['seed']})")
        else:
            line += ", no retry wait reported"
        print(line)
    return 0 if all(row["verdict"] == "PASS" for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
