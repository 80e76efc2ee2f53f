#!/usr/bin/env python3
"""Density of FOM, li1 and met1 to met5 of a GDS in the windows of the sky130 density rules.

Exits 0 when every window of every layer is inside its range, 1 when any window is outside, and 2 when the GDS
can't be measured or a layer has no shapes at all.
"""

import argparse
import csv
import math
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("error: no klayout module, run with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

# name, drawn and pin layers, fill layer, lowest and highest density, from the kit's Magic density check
LAYERS = [
    ("FOM", ((65, 20), (65, 44)), (23, 28), 0.33, 0.57),
    ("li1", ((67, 20), (67, 16)), (56, 28), 0.35, 0.60),
    ("met1", ((68, 20), (68, 16)), (36, 28), 0.35, 0.60),
    ("met2", ((69, 20), (69, 16)), (41, 28), 0.35, 0.60),
    ("met3", ((70, 20), (70, 16)), (34, 28), 0.35, 0.60),
    ("met4", ((71, 20), (71, 16)), (51, 28), 0.35, 0.60),
    ("met5", ((72, 20), (72, 16)), (59, 28), 0.45, 0.76),
]

STEP_UM = 70.0
WINDOW_STEPS = 10


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


class TileAreas(db.TileOutputReceiver):

    def __init__(self, areas):
        self.areas = areas

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj * dbu * dbu


def read_layout(path, cell_name):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    # the reader takes other formats as well, so the GDS header record is checked first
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
    if cell.bbox().empty():
        fail(f"cell {cell.name} of {path} is empty")
    return layout, cell


def layer_indexes(layout, cell, pairs):
    indexes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in pairs and not cell.begin_shapes_rec(index).at_end():
            indexes.append(index)
    return indexes


def tile_areas(layout, cell, indexes, tiles_x, tiles_y, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_origin(cell.dbbox().left, cell.dbbox().bottom)
    processor.tile_size(STEP_UM, STEP_UM)
    processor.tiles(tiles_x, tiles_y)

    areas = {}
    for name, layer_list in indexes.items():
        inputs = []
        for index in layer_list:
            inputs.append(f"{name}_{len(inputs)}")
            processor.input(inputs[-1], layout, cell.cell_index(), index)
        areas[name] = {}
        processor.output(f"{name}_area", TileAreas(areas[name]))
        processor.queue(f"_output({name}_area, (({' + '.join(inputs)}) & _tile).area)")

    processor.execute("layer density")
    return areas


def outline_areas(box, tiles_x, tiles_y):
    areas = {}
    for ix in range(tiles_x):
        width = min(STEP_UM, box.width() - ix * STEP_UM)
        for iy in range(tiles_y):
            height = min(STEP_UM, box.height() - iy * STEP_UM)
            areas[(ix, iy)] = width * height
    return areas


def windows(metal, outline, tiles_x, tiles_y):
    span_x = min(WINDOW_STEPS, tiles_x)
    span_y = min(WINDOW_STEPS, tiles_y)
    for wx in range(tiles_x - span_x + 1):
        for wy in range(tiles_y - span_y + 1):
            keys = [(ix, iy) for ix in range(wx, wx + span_x) for iy in range(wy, wy + span_y)]
            yield wx, wy, sum(metal.get(key, 0.0) for key in keys) / sum(outline[key] for key in keys)


def write_tiles(path, box, outline, areas):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["tile_x", "tile_y", "x_um", "y_um", "tile_um2"] + [f"{name}_um2" for name, *_ in LAYERS])
        for ix, iy in sorted(outline):
            row = [ix, iy, f"{box.left + ix * STEP_UM:.3f}", f"{box.bottom + iy * STEP_UM:.3f}",
                   f"{outline[(ix, iy)]:.3f}"]
            row += [f"{areas[name].get((ix, iy), 0.0):.3f}" for name, *_ in LAYERS]
            writer.writerow(row)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", help="cell to measure, by default the only top cell")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tiles-csv", metavar="CSV", help="write the area of every layer in every 70 um tile")
    args = parser.parse_args()

    layout, cell = read_layout(args.gds, args.cell)

    # an empty layer is taken as a layer map that does not match the kit's, not as a density of 0
    indexes = {}
    for name, drawn, fill, _, _ in LAYERS:
        indexes[name] = layer_indexes(layout, cell, set(drawn) | {fill})
    empty = [name for name, found in indexes.items() if not found]
    if empty:
        fail(f"cell {cell.name} has no shapes on {', '.join(empty)}")

    box = cell.dbbox()
    tiles_x = math.ceil(round(box.width() / STEP_UM, 6))
    tiles_y = math.ceil(round(box.height() / STEP_UM, 6))
    outline = outline_areas(box, tiles_x, tiles_y)
    areas = tile_areas(layout, cell, indexes, tiles_x, tiles_y, args.threads)
    if args.tiles_csv:
        write_tiles(args.tiles_csv, box, outline, areas)

    window_um = (min(WINDOW_STEPS * STEP_UM, box.width()), min(WINDOW_STEPS * STEP_UM, box.height()))
    print(f"cell {cell.name}, {box.width():.3f} x {box.height():.3f} um, windows of {window_um[0]:.0f} x "
          f"{window_um[1]:.0f} um stepped by {STEP_UM:.0f} um")
    print(f"{'layer':6} {'whole':>7} {'rule':>9} {'lowest':>7}  {'at (um)':13} {'highest':>7}  {'at (um)':13}"
          f" {'outside':>9}")

    outside_total = 0
    for name, _, _, lowest, highest in LAYERS:
        results = list(windows(areas[name], outline, tiles_x, tiles_y))
        whole = sum(areas[name].values()) / sum(outline.values())
        low = min(results, key=lambda result: result[2])
        high = max(results, key=lambda result: result[2])
        outside = sum(1 for result in results if not lowest <= result[2] <= highest)
        outside_total += outside
        low_at = f"({box.left + low[0] * STEP_UM:.0f}, {box.bottom + low[1] * STEP_UM:.0f})"
        high_at = f"({box.left + high[0] * STEP_UM:.0f}, {box.bottom + high[1] * STEP_UM:.0f})"
        print(f"{name:6} {whole:7.1%} {lowest:4.0%}-{highest:3.0%} {low[2]:7.1%}  {low_at:13} {high[2]:7.1%}  "
              f"{high_at:13} {outside:4d}/{len(results)}")

    if outside_total:
        print(f"FAIL: {outside_total} windows outside their layer's range")
        return 1
    print("PASS: every window of every layer inside its range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
