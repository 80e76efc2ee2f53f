#!/usr/bin/env python3
"""Run-time inputs of the finished GDS: the kit's ef decap cells alone, and a technology file that streams fill."""

import argparse
import re
import sys

# fill purpose of each routing layer, as the kit's Magic technology file streams it
FILL_LAYERS = {"li1": "56/28", "met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}


def cells(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.kit_gds)
    keep = set()
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None:
            print(f"error: {args.kit_gds} has no cell {name}", file=sys.stderr)
            return 2
        keep.add(cell.cell_index())
        keep.update(cell.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    layout.write(args.out)
    print(f"{args.out}: {', '.join(sorted(layout.cell(index).name for index in keep))}")
    return 0


def technology(args):
    text = open(args.tech).read()
    maps = list(re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S))
    filled = [match for match in maps if match.group(1).strip()]
    if len(filled) != 1:
        print(f"error: {args.tech} has {len(filled)} non-empty layer maps, expected one", file=sys.stderr)
        return 2
    match = filled[0]
    entries = ";".join(f"'{layer}.FILL : {number}'" for layer, number in FILL_LAYERS.items())
    text = text[:match.start(1)] + match.group(1) + ";" + entries + text[match.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: fill streamed to " + ", ".join(f"{k} {v}" for k, v in FILL_LAYERS.items()))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("cells")
    one.add_argument("--kit-gds", required=True)
    one.add_argument("--cells", nargs="+", required=True)
    one.add_argument("--out", required=True)
    two = sub.add_parser("technology")
    two.add_argument("--tech", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    return cells(args) if args.command == "cells" else technology(args)


if __name__ == "__main__":
    sys.exit(main())
