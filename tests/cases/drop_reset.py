#!/usr/bin/env python3
# RTL copy with one reset removed, or one other part damaged

import argparse
import os
import sys

# Each cut edits the first line of one file that matches each of its texts.
# A line with no replacement is removed.
CUTS = {
    "cold-valid": ("ring_stop.sv", [("request_out.valid = 1'b0;", None)],
                   "the cold reset no longer empties the request slot (ring_out_req[95])"),
    "cold-kind": ("ring_stop.sv", [("data_out.kind = KIND_EMPTY;", None)],
                  "the cold reset no longer empties the data slot (ring_out_data[303:302])"),
    "cold-slots": ("ring_stop.sv", [("request_out.valid = 1'b0;", None),
                                    ("request_out.req_mark = 1'b0;", None),
                                    ("request_out.data_mark = 1'b0;", None),
                                    ("data_out.kind = KIND_EMPTY;", None)],
                   "the cold reset no longer empties the slots or clears their marks"),
    "ring-inject": ("ring_stop.sv", [("inject_request_r3 <= request_take & ~ring_reset;",
                                      "inject_request_r3 <= request_take;")],
                    "the ring reset no longer holds back the injection of requests"),
    "io-valid": ("read_return.sv", [("io_rsp_valid <= 1'b0;", None)],
                 "the I/O reset no longer clears io_rsp_valid"),
    "retry-hold": ("txn_tracker.sv", [("delay[i] <= delay[i] - 8'd1;", "delay[i] <= delay[i] - {7'd0, io_edge};")],
                   "a retried entry's wait counter holds in every cycle without an io_clk edge, so that its "
                   "request is held back about RETRY_DELAY cycles past its time"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output_dir")
    parser.add_argument("files", nargs="+", help="RTL files")
    parser.add_argument("--cut", choices=sorted(CUTS), default="cold-valid")
    args = parser.parse_args()

    target_name, edits, meaning = CUTS[args.cut]
    os.makedirs(args.output_dir, exist_ok=True)
    found = {old: 0 for old, _ in edits}
    for path in args.files:
        with open(path) as source:
            lines = source.readlines()
        if os.path.basename(path) == target_name:
            kept = []
            for number, line in enumerate(lines):
                for old, new in edits:
                    if line.strip() == old and found[old] == 0:
                        found[old] += 1
                        print(f"Damage: {path} line {number + 1} {'removed' if new is None else 'changed'}")
                        line = None if new is None else line.replace(old, new)
                        break
                if line is not None:
                    kept.append(line)
            lines = kept
            print(f"Damage: {meaning}")
        with open(os.path.join(args.output_dir, os.path.basename(path)), "w") as target:
            target.writelines(lines)
    for old, count in found.items():
        if count == 0:
            sys.exit(f"ERROR: the line '{old}' of {target_name} was not found")


if __name__ == "__main__":
    main()
