#!/usr/bin/env python3
"""Hold buffers spared by a promised minimum input delay"""

import argparse
import sys
from pathlib import Path

INTERFACES = {
    "io": ("I/O hub (io_*)", "io_clk"),
    "cfg": ("Register master (cfg_*)", "cfg_clk"),
}


def fail(message):
    print(f"hold-promise: FAIL: {message}")
    sys.exit(1)


# Read the paths and buffers of each session, named mode_corner by its file
def read_sessions(paths):
    bits = {}
    others = {}
    worst = {}
    untimed = {}
    sources = set()
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing {path}")
        session = Path(path).stem
        for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
            if line.startswith("# from "):
                sources.add(line[len("# from "):])
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                if fields[0] == "path" and len(fields) == 6:
                    interface, port, slack = fields[1], fields[2], float(fields[3])
                    delays = {}
                    for item in filter(None, fields[5].split(",")):
                        cell, delay = item.split("=")
                        delays[cell] = float(delay)
                    bits.setdefault((interface, port), {})[session] = (slack, delays)
                    worst[(interface, session)] = min(slack, worst.get((interface, session), slack))
                elif fields[0] == "untimed" and len(fields) == 3:
                    untimed[(fields[1], session)] = untimed.get((fields[1], session), 0) + 1
                elif fields[0] == "buffer" and len(fields) == 5:
                    slack = None if fields[3] == "none" else float(fields[3])
                    others[(fields[1], session, fields[2])] = (slack, float(fields[4]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    return bits, others, worst, untimed, sources


# Remove buffers greedily, largest first, while every input's worst path
# keeps its slack plus the promise at or above 0 in every session, and the
# worst path from other starts through each buffer keeps its own slack. Such
# a path is taken to run through every buffer that shares a worst path with
# the buffer in that session.
def removable(interface, promise, bits, others, sessions):
    mine = {port: paths for (owner, port), paths in bits.items() if owner == interface}
    largest = {}
    owners = {}
    for port, paths in mine.items():
        for slack, delays in paths.values():
            for cell, delay in delays.items():
                largest[cell] = max(delay, largest.get(cell, delay))
                owners.setdefault(cell, set()).add(port)

    # A buffer that is off an input's worst path in a session is taken to
    # cost that path its largest delay, to stay on the safe side
    def cost(port, session, cell):
        paths = mine[port]
        if session in paths and cell in paths[session][1]:
            return paths[session][1][cell]
        return largest[cell]

    remaining = {(port, session): paths[session][0] + promise
                 for port, paths in mine.items() for session in paths}
    spare = {(session, cell): others[(interface, session, cell)][0]
             for session in sessions for cell in largest
             if (interface, session, cell) in others and others[(interface, session, cell)][0] is not None}
    removed = []
    for cell in sorted(largest, key=lambda name: (-largest[name], name)):
        keys = [(port, session) for port in owners[cell] for session in mine[port]]
        if any(remaining[key] - cost(key[0], key[1], cell) < 0 for key in keys):
            continue
        shared = [(session, cell) for session in sessions if (session, cell) in spare]
        if any(spare[key] - others[(interface, key[0], cell)][1] < 0 for key in shared):
            continue
        for key in keys:
            remaining[key] -= cost(key[0], key[1], cell)
        for session in sessions:
            chains = [mine[port][session][1] for port in owners[cell]
                      if session in mine[port] and cell in mine[port][session][1]]
            for other in {name for chain in chains for name in chain}:
                if (session, other) in spare:
                    spare[(session, other)] -= max(chain[cell] for chain in chains)
        removed.append(cell)
    return len(removed), len(largest)


def main():
    parser = argparse.ArgumentParser(description="Hold buffers spared by a promised minimum input delay")
    parser.add_argument("sessions", nargs="+", help="path files of the sessions, named mode_corner.tsv")
    parser.add_argument("--promise", nargs="+", type=float, required=True, help="promised minimum delays, ps")
    parser.add_argument("--output", help="table file to write")
    arguments = parser.parse_args()

    bits, others, worst, untimed, sources = read_sessions(arguments.sessions)
    sessions = [Path(path).stem for path in arguments.sessions]
    promises = [0.0] + arguments.promise
    for interface in INTERFACES:
        for session in sessions:
            if (interface, session) not in worst:
                fail(f"no input of the {interface} interface has a hold path in {session}")
    lines = [
        "Hold buffers that a promised minimum input delay would spare, written by flow/hold_promise.py "
        "(make hold-promise)",
        f"from the views in {', '.join(sorted(sources))}, through {', '.join(arguments.sessions)}",
        "An estimate from the timing report of the hand-off views, not a new hold repair. Inputs counts the",
        "inputs with a hold path, Buffers the hold buffers on their worst paths, and each delay column the",
        "buffers that could go with that minimum input delay promised against the clock's mean arrival.",
        "",
    ]
    header = f"{'Interface':<26}{'Clock':<9}{'Inputs':>7}{'Buffers':>9}" + \
             "".join(f"{f'{promise:g} ps':>9}" for promise in promises)
    lines += [header, "-" * len(header)]
    sums = [0] * len(promises)
    for interface, (label, clock) in INTERFACES.items():
        counts = []
        for promise in promises:
            count, candidates = removable(interface, promise, bits, others, sessions)
            counts.append(count)
        inputs = sum(1 for owner, port in bits if owner == interface)
        sums = [total + count for total, count in zip(sums, counts)]
        lines.append(f"{label:<26}{clock:<9}{inputs:>7}{candidates:>9,}" +
                     "".join(f"{count:>9,}" for count in counts))
    lines.append(f"{'Both':<26}{'':<9}{'':>7}{'':>9}" + "".join(f"{count:>9,}" for count in sums))
    lines += ["", f"{'Worst hold slack of the inputs, ps':<42}" + "".join(f"{session:>10}" for session in sessions)]
    for interface, (label, clock) in INTERFACES.items():
        lines.append(f"  {label:<40}" + "".join(f"{worst[(interface, session)]:>+10.1f}" for session in sessions))
    lines += ["", f"{'Inputs without a hold path':<42}" + "".join(f"{session:>10}" for session in sessions)]
    for interface, (label, clock) in INTERFACES.items():
        lines.append(f"  {label:<40}" + "".join(f"{untimed.get((interface, session), 0):>10}" for session in sessions))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.output:
        Path(arguments.output).write_text(report)
        print(f"hold-promise: table written to {arguments.output}")


if __name__ == "__main__":
    main()
