#!/usr/bin/env python3
"""Hold the li1 and met1 to met5 fill of a GDS to the sky130 width, area and spacing rules and to a keep-off
from the outline.

Exits 0 when the fill is clean, 1 on any violation, and 2 when the GDS can't be checked or a layer that must be
filled holds no fill.
"""

import argparse
import heapq
import math
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("error: no klayout module, run with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

# name, fill layer, drawn and pin layers, then (rule, value) for width, area (um2), spacing and spacing to
# metal wider than 3 um, from the periphery rules of the kit's KLayout deck
LAYERS = [
    ("li1", (56, 28), ((67, 20), (67, 16)), ("li.1", 0.17), ("li.6", 0.0561), ("li.3", 0.17), None),
    ("met1", (36, 28), ((68, 20), (68, 16)), ("m1.1", 0.14), ("m1.6", 0.083), ("m1.2", 0.14), ("m1.3ab", 0.28)),
    ("met2", (41, 28), ((69, 20), (69, 16)), ("m2.1", 0.14), ("m2.6", 0.0676), ("m2.2", 0.14), ("m2.3ab", 0.28)),
    ("met3", (34, 28), ((70, 20), (70, 16)), ("m3.1", 0.30), ("m3.6", 0.240), ("m3.2", 0.30), ("m3.3cd", 0.40)),
    ("met4", (51, 28), ((71, 20), (71, 16)), ("m4.1", 0.30), ("m4.4a", 0.240), ("m4.2", 0.30), ("m4.5ab", 0.40)),
    ("met5", (59, 28), ((72, 20), (72, 16)), ("m5.1", 1.60), ("m5.4", 4.0), ("m5.2", 1.60), None),
]
LAYER_NAMES = [name for name, *_ in LAYERS]

OUTLINE_LAYER = (235, 4)

# metal is wide where it survives a shrink by half of 3 um, as in the deck
WIDE_HALF_UM = 1.5

# a shape of the chip can touch the outline from outside, so by default fill keeps the layer's largest spacing
# from it
DEFAULT_KEEP_OFF = {name: (wide or space)[1] for name, _, _, _, _, space, wide in LAYERS}

TILE_UM = 100.0
BORDER_UM = 5.0


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def center_in(box, tile):
    return (2 * tile.left <= box.left + box.right < 2 * tile.right
            and 2 * tile.bottom <= box.bottom + box.top < 2 * tile.top)


class Violations(db.TileOutputReceiver):

    def __init__(self, places):
        self.count = 0
        self.places = places
        self.found = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        # a shape near a tile edge is seen from both tiles, so it is kept by the tile that holds its center
        for item in obj.each():
            box = item.bbox()
            if not center_in(box, tile):
                continue
            self.count += 1
            self.found.append(((box.left + box.right) * dbu / 2, (box.bottom + box.top) * dbu / 2))

            # keep the list short on a bad run
            if len(self.found) > 4 * self.places + 1000:
                self.found = heapq.nsmallest(self.places, self.found)

    def first(self):
        return heapq.nsmallest(self.places, self.found)


def read_layout(path, cell_name):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail(f"{path} can't be read as GDS: no GDS header")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read as GDS: {error}")
    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"{path} has no cell {cell_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --cell")
        cell = tops[0]
    return layout, cell


def parse_keep_off(values):
    keep_off = dict(DEFAULT_KEEP_OFF)
    for value in values:
        name, _, distance = value.partition("=")
        if name not in keep_off:
            fail(f"--keep-off {value}: no layer {name}, one of {', '.join(LAYER_NAMES)}")
        try:
            keep_off[name] = float(distance)
        except ValueError:
            fail(f"--keep-off {value}: {distance!r} is not a distance in um")
        if keep_off[name] < 0:
            fail(f"--keep-off {value}: negative distance")
    return keep_off


def parse_filled(value):
    if value == "none":
        return []
    names = value.split(",")
    for name in names:
        if name not in LAYER_NAMES:
            fail(f"--filled {value}: no layer {name}, one of {', '.join(LAYER_NAMES)}")
    return names


def find_outline(layout, cell, value):
    if value:
        try:
            left, bottom, right, top = (float(number) for number in value.split(","))
        except ValueError:
            fail(f"--outline {value}: wanted left,bottom,right,top in um")
        box = db.DBox(left, bottom, right, top)
        if box.empty() or box.width() <= 0 or box.height() <= 0:
            fail(f"--outline {value}: empty box")
        return box.to_itype(layout.dbu)
    index = layout.find_layer(*OUTLINE_LAYER)
    box = db.Box() if index is None else db.Region(cell.shapes(index)).bbox()
    if box.empty():
        fail(f"cell {cell.name} has no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}, give one with --outline")
    return box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", help="cell to check, by default the only top cell")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--keep-off", action="append", default=[], metavar="LAYER=UM",
                        help="distance of fill from the outline, by default "
                        + ", ".join(f"{name}={distance}" for name, distance in DEFAULT_KEEP_OFF.items()))
    parser.add_argument("--filled", default=",".join(LAYER_NAMES), metavar="LAYERS",
                        help="layers that must hold fill, comma separated or none, by default all")
    parser.add_argument("--outline", metavar="L,B,R,T",
                        help=f"outline in um, by default the box of {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    parser.add_argument("--places", type=int, default=5, help="violations listed per rule")
    args = parser.parse_args()

    keep_off = parse_keep_off(args.keep_off)
    filled = parse_filled(args.filled)
    layout, cell = read_layout(args.gds, args.cell)
    outline = find_outline(layout, cell, args.outline)
    dbu = layout.dbu

    def units(um):
        return int(round(um / dbu))

    # fill shapes per layer
    fill_counts = {}
    for name, fill, *_ in LAYERS:
        fill_counts[name] = db.Region(cell.begin_shapes_rec(layout.layer(*fill))).count()
    empty = [name for name in filled if fill_counts[name] == 0]
    if empty:
        fail(f"cell {cell.name} holds no fill on {', '.join(empty)}")

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    frame = cell.dbbox() + outline.to_dtype(dbu)
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tiles(math.ceil(frame.width() / TILE_UM), math.ceil(frame.height() / TILE_UM))
    processor.tile_border(BORDER_UM, BORDER_UM)

    # one output per rule, and fill that touches or overlaps drawn metal counts as too close to it
    checks = {}
    inners = []
    for name, fill, drawn, width, area, space, wide in LAYERS:
        rules = {
            width[0]: [f"f.width_check({units(width[1])})"],
            area[0]: [f"f.with_area(0, {int(round(area[1] / dbu / dbu))}, false)"],
            f"{space[0]} fill": [f"f.space_check({units(space[1])})"],
            f"{space[0]} drawn": [f"f.separation_check(d, {units(space[1])})", "f.interacting(d)"],
        }
        if wide:
            distance = units(wide[1])
            rules[f"{wide[0]} fill"] = [f"fw.space_check({distance})", f"fw.separation_check(fe - fw, {distance})"]
            rules[f"{wide[0]} drawn"] = [f"fw.separation_check(d.edges, {distance})",
                                         f"fe.separation_check(dw, {distance})"]
        rules["keep-off"] = [f"f.not_inside({name}_inner)"]
        checks[name] = {rule: Violations(args.places) for rule in rules}
        if fill_counts[name] == 0:
            continue

        inputs = []
        for pair in drawn:
            inputs.append(f"{name}_drawn{len(inputs)}")
            processor.input(inputs[-1], layout, cell.cell_index(), layout.layer(*pair))
        processor.input(f"{name}_fill", layout, cell.cell_index(), layout.layer(*fill))
        # the processor does not own a region given as input, so every one is kept until it has run
        inners.append(db.Region(outline).sized(-units(keep_off[name])))
        processor.input(f"{name}_inner", inners[-1])

        script = [f"var f = {name}_fill.merged", f"var d = ({' + '.join(inputs)}).merged", "var fe = f.edges"]
        if wide:
            half = units(WIDE_HALF_UM)
            script.append(f"var fw = (f.sized({-half}).sized({half}) & f).edges.outside_part(f)")
            script.append(f"var dw = (d.sized({-half}).sized({half}) & d).edges.outside_part(d)")
        for number, (rule, expressions) in enumerate(rules.items()):
            output = f"{name}_{number}"
            processor.output(output, checks[name][rule])
            script += [f"_output({output}, {expression}, false)" for expression in expressions]
        processor.queue("; ".join(script))

    if any(fill_counts.values()):
        processor.execute("fill check")

    box = outline.to_dtype(dbu)
    print(f"cell {cell.name}, outline ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
          f"{sum(fill_counts.values())} fill shapes")
    total = 0
    for name, *_ in LAYERS:
        results = checks[name]
        counts = "  ".join(f"{rule} {result.count}" for rule, result in results.items())
        print(f"{name:5} {fill_counts[name]:8d} fill  {counts}  (keep-off {keep_off[name]:g} um)")
        for rule, result in results.items():
            total += result.count
            for x, y in result.first():
                print(f"      {rule} at ({x:.3f}, {y:.3f})")

    if total:
        print(f"FAIL: {total} fill violations")
        return 1
    print("PASS: fill meets its width, area, spacing and keep-off rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
