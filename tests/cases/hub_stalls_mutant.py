#!/usr/bin/env python3
# HUB_STALLS mutants of the patched register port

import argparse
import os
import sys

READ_LINE = "ADDR_HUB_STALLS: read_value = hub_stalls;"
STEP_LINE = "hub_stalls <= hub_stalls + 32'd1;"

# Each mutant replaces one line of reg_port.sv
MUTANTS = {
    "read-bit13": (READ_LINE, "ADDR_HUB_STALLS: read_value = hub_stalls & ~32'h0000_2000;",
                   "bit 13 of the HUB_STALLS read value stuck at 0"),
    "read-bit25": (READ_LINE, "ADDR_HUB_STALLS: read_value = hub_stalls & ~32'h0200_0000;",
                   "bit 25 of the HUB_STALLS read value stuck at 0"),
    "wrap-saturate": (STEP_LINE, "hub_stalls <= (hub_stalls == 32'hFFFF_FFFF) ? hub_stalls : hub_stalls + 32'd1;",
                      "the counter saturates at 0xFFFF_FFFF instead of wrapping to 0"),
    "wrap-one": (STEP_LINE, "hub_stalls <= (hub_stalls == 32'hFFFF_FFFF) ? 32'd1 : hub_stalls + 32'd1;",
                 "the counter wraps from 0xFFFF_FFFF to 1"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output_dir")
    parser.add_argument("files", nargs="+", help="RTL files, reg_port.sv among them")
    args = parser.parse_args()

    old, new, meaning = MUTANTS[args.mutant]
    os.makedirs(args.output_dir, exist_ok=True)
    changed = 0
    for path in args.files:
        with open(path) as source:
            lines = source.readlines()

        # Change the one matching line of the register port
        if os.path.basename(path) == "reg_port.sv":
            for number, line in enumerate(lines):
                if line.strip() == old:
                    lines[number] = line.replace(old, new)
                    changed += 1
                    print(f"Mutant {args.mutant}: {path} line {number + 1}, {meaning}")

        with open(os.path.join(args.output_dir, os.path.basename(path)), "w") as target:
            target.writelines(lines)

    if changed != 1:
        sys.exit(f"ERROR: expected one line '{old}' in reg_port.sv, found {changed}")


if __name__ == "__main__":
    main()
