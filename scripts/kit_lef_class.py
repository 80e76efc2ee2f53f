#!/usr/bin/env python3
"""The platform's merged cell LEF with the kit's own header for each cell that it calls a block.

The platform's merged LEF gives the kit's ef decap (sky130_ef_sc_hd__decap_12)
the class BLOCK and neither symmetry nor site, where the kit's own LEF of the
ef cells gives it CORE SPACER, SYMMETRY X Y R90 and SITE unithd: a row cell.
The sign-off reads the layout with the cell LEF that it is given; this copy,
written into the build folder at run time, changes nothing but the header of
each cell that the platform calls BLOCK and the kit's LEF a core cell. The
header (CLASS, FOREIGN, ORIGIN, SIZE, SYMMETRY, SITE) becomes the kit's; the
pins and obstructions stay the platform's, and so does every other cell.

Usage: kit_lef_class.py --platform MERGED.lef --kit KIT_EF.lef --out OUT.lef
Exit 1 when the kit's LEF names no cell of the platform's LEF, or when the two
give such a cell different sizes.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^MACRO (\S+)\s*\n(.*?)(?=^\s*(?:PIN|OBS)\b)", re.M | re.S)


def headers(text):
    """{cell: (header text, class, size)} of each MACRO."""
    found = {}
    for match in HEADER.finditer(text):
        body = match.group(2)
        kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        found[match.group(1)] = (body, kind[1] if kind else "", (float(size[1]), float(size[2])) if size else None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = open(args.platform).read()
    kit = headers(open(args.kit).read())
    given = headers(platform)
    if not kit or not set(kit) & set(given):
        print(f"kit_lef_class: {args.kit} names no cell of {args.platform}", file=sys.stderr)
        return 1
    changed, faults = [], []

    def swap(match):
        name, body = match.group(1), match.group(2)
        _, kind, size = given[name]
        if name not in kit or not (kind.startswith("BLOCK") and kit[name][1].startswith("CORE")):
            return match.group(0)
        if kit[name][2] != size:
            faults.append(f"{name}: size {size} here, {kit[name][2]} in the kit's LEF")
            return match.group(0)
        changed.append(f"{name}: CLASS {kind} -> {kit[name][1]}, with the kit's symmetry and site")
        return f"MACRO {name}\n{kit[name][0]}"

    text = HEADER.sub(swap, platform)
    if faults:
        print("kit_lef_class: " + "; ".join(faults), file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"kit_lef_class: {len(changed)} cells changed" + "".join(f"\n  {line}" for line in changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
