#!/usr/bin/env python3
"""Count the decaps of a DEF and their leakage from a Liberty file."""

import argparse
import re
import sys

# The ef decap has no Liberty view. Its transistors are those of the fd
# decap_12 (the same poly and diffusion), so its leakage is taken as that one's.
STAND_IN = {"sky130_ef_sc_hd__decap_12": "sky130_fd_sc_hd__decap_12"}


def leakage(path):
    values = {}
    cell = None
    unit = 1.0
    for line in open(path):
        match = re.match(r'\s*leakage_power_unit\s*:\s*"?1(\w+)"?', line)
        if match:
            unit = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0, "pW": 1e-9}[match.group(1)]
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'\s*cell_leakage_power\s*:\s*([\d.eE+-]+)', line)
        if match and cell:
            values[cell] = float(match.group(1)) * unit
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()
    values = leakage(args.liberty)
    counts = {}
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+\S+\s+(sky130_\w+__decap_\d+(?:_\d+)?)\s", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        print("error: no decaps in the DEF", file=sys.stderr)
        return 2
    total = 0.0
    for master in sorted(counts):
        reference = STAND_IN.get(master, master)
        if reference not in values:
            print(f"error: no leakage of {reference} in {args.liberty}", file=sys.stderr)
            return 2
        power = counts[master] * values[reference]
        total += power
        print(f"{master:30} {counts[master]:7d} {power * 1e3:10.4f} uW")
    print(f"{'decaps':30} {sum(counts.values()):7d} {total * 1e3:10.4f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
