#!/usr/bin/env python3
# RTL copy with one reset removed

import argparse
import os
import sys

# Each cut removes exactly one line of one file
CUTS = {
    "cold-valid": ("ring_stop.sv", "request_out.valid = 1'b0;",
                   "the cold reset no longer empties the request slot (ring_out_req[95])"),
    "cold-kind": ("ring_stop.sv", "data_out.kind = KIND_EMPTY;",
                  "the cold reset no longer empties the data slot (ring_out_data[303:302])"),
    "io-valid": ("read_return.sv", "io_rsp_valid <= 1'b0;",
                 "the I/O reset no longer clears io_rsp_valid"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output_dir")
    parser.add_argument("files", nargs="+", help="RTL files")
    parser.add_argument("--cut", choices=sorted(CUTS), default="cold-valid")
    args = parser.parse_args()

    target_name, line_text, meaning = CUTS[args.cut]
    os.makedirs(args.output_dir, exist_ok=True)
    removed = 0
    for path in args.files:
        with open(path) as source:
            lines = source.readlines()
        if os.path.basename(path) == target_name:
            for number, line in enumerate(lines):
                if line.strip() == line_text:
                    print(f"Damage: {path} line {number + 1} removed, {meaning}")
                    del lines[number]
                    removed += 1
                    break
        with open(os.path.join(args.output_dir, os.path.basename(path)), "w") as target:
            target.writelines(lines)
    if removed != 1:
        sys.exit(f"ERROR: the line '{line_text}' of {target_name} was not found")


if __name__ == "__main__":
    main()
