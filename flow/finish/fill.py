#!/usr/bin/env python3
"""Metal fill of the finished layout: candidate shapes on a grid where a layer is free, thinned per 70 um tile."""

import argparse
import json
import math
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("error: no klayout module, run with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

TILE_UM = 70.0
WINDOW_TILES = 10

# Shapes, pitches and spacings of each layer, in um (see the specification,
# section Metal fill). Each layer has passes: large shapes kept well clear of
# other metal where the layer is open, then narrow bars where it is crowded,
# each kept clear of every shape of the earlier passes. A pattern is a list of
# rectangles in one period of its grid, whose origin is the die corner, the
# first row, the first met5 strap or the layer's first track. over_macros:
# fill may lie over the SRAMs, kept from their own shapes like any other.
# clip: the pass's bars are cut where they come within the spacing of other
# metal, in place of being dropped whole, and the pieces that keep the
# layer's minimum width and area are taken. On met1 and met2 that pass brings
# the windows over the macro rows to the minimum density (release 1.4, trial
# 20 of the run record).
LAYERS = {
    "met1": {"gds": 68, "fill": (36, 28), "keep_off": 1.5, "over_macros": False, "aim": (0.38, 0.56),
             "passes": [{"pattern": [(0.0, 0.54, 4.0, 2.18)], "pitch": (4.3, 2.72), "origin": "rows", "space": 0.3},
                        {"pattern": [(0.0, 0.38, 4.86, 0.66), (0.0, 0.80, 4.86, 1.08), (0.0, 1.22, 4.86, 1.50),
                                     (0.0, 1.64, 4.86, 1.92), (0.0, 2.06, 4.86, 2.34)],
                         "pitch": (5.0, 2.72), "origin": "rows", "space": 0.14, "clip": True}]},
    "met2": {"gds": 69, "fill": (41, 28), "keep_off": 1.5, "over_macros": False, "aim": (0.38, 0.56),
             "passes": [{"pattern": [(0.0, 0.0, 2.0, 2.0)], "pitch": (2.3, 2.3), "origin": "die", "space": 0.3},
                        {"pattern": [(-0.16, 0.0, 0.16, 4.86)], "pitch": (0.46, 5.0), "origin": "tracks",
                         "space": 0.14, "clip": True}]},
    "met3": {"gds": 70, "fill": (34, 28), "keep_off": 1.5, "over_macros": True, "aim": (0.38, 0.56),
             "passes": [{"pattern": [(0.0, 0.0, 2.0, 2.0)], "pitch": (2.6, 2.6), "origin": "die", "space": 0.8},
                        {"pattern": [(0.0, -0.15, 2.0, 0.15)], "pitch": (2.4, 0.68), "origin": "tracks",
                         "space": 0.3}]},
    "met4": {"gds": 71, "fill": (51, 28), "keep_off": 1.5, "over_macros": True, "aim": (0.38, 0.56),
             "passes": [{"pattern": [(0.0, 0.0, 2.0, 2.0)], "pitch": (2.6, 2.6), "origin": "die", "space": 0.8},
                        {"pattern": [(-0.25, 0.0, 0.25, 2.0)], "pitch": (0.92, 2.4), "origin": "tracks",
                         "space": 0.3}]},
    "met5": {"gds": 72, "fill": (59, 28), "keep_off": 3.2, "over_macros": True, "aim": (0.48, 0.72),
             "passes": [{"pattern": [(0.0, 0.05, 20.0, 3.2), (0.0, 4.8, 20.0, 7.95)], "pitch": (21.6, 13.6),
                         "origin": "straps", "space": 2.0},
                        {"pattern": [(0.0, 0.05, 4.0, 3.2), (0.0, 4.8, 4.0, 7.95)], "pitch": (5.6, 13.6),
                         "origin": "straps", "space": 2.0}]},
}
# Fill keeps this far from the clock nets' wires on their own layer, because
# the extraction takes fill for grounded metal and the clock insertion at ss
# has little room under its limit (specification, section Metal fill).
CLOCK_SPACE = 1.0
HALF_WIDTH = {"met1": 0.07, "met2": 0.07, "met3": 0.15, "met4": 0.15, "met5": 0.8}

# spacing of a later pass's shapes from an earlier pass's, per layer
FILL_SPACE = {"met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}
DRAWN_DATATYPES = (20, 16)
# minimum width of the clipped pieces, and their minimum area in um2: the larger
# of met1's 0.083 and met2's 0.0676, rounded up
MIN_WIDTH = {"met1": 0.14, "met2": 0.14}
CLIP_MIN_AREA = 0.0835


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    rows = sorted({int(y) / scale for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(sky130_sram_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        macros.append((name, master, int(x) / scale, int(y) / scale, orient))
    if not rows:
        fail(f"{path} has no rows")
    return die, rows, macros


def clock_wires(path):
    """rectangles of the routed wires of every clock net, per layer, in um"""
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if nets is None:
        fail(f"{path} has no NETS section")
    wires = {}
    count = 0
    for entry in nets.group(1).split(";"):
        if "+ USE CLOCK" not in entry or "+ ROUTED" not in entry:
            continue
        count += 1
        routes = entry.split("+ ROUTED", 1)[1]
        routes = re.sub(r"RECT\s*\([^)]*\)", " ", routes)
        for piece in re.split(r"\bNEW\b", routes):
            words = piece.split()
            if not words or words[0] not in HALF_WIDTH:
                continue
            layer = words[0]
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                points.append((x, y))
            half = HALF_WIDTH[layer]
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.setdefault(layer, []).append((min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half))
            if len(points) == 1:
                x0, y0 = points[0]
                wires.setdefault(layer, []).append((x0 - half, y0 - half, x0 + half, y0 + half))
    if count == 0:
        fail(f"{path} has no routed clock net")
    return wires, count


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def um(value):
    return int(round(value * 1000))


class Collector(db.TileOutputReceiver):

    def __init__(self, boxes):
        self.boxes = boxes

    def put(self, ix, iy, tile, obj, dbu, clip):
        # a shape belongs to the tile that holds its lower-left corner
        for polygon in obj.each():
            box = polygon.bbox()
            if tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top:
                self.boxes.append((box.left, box.bottom, box.right, box.top))


def strap_origin(layout, cell, layer, die_width):
    ys = []
    for shape in cell.begin_shapes_rec(layout.layer(layer, 20)):
        box = shape.shape().bbox().transformed(shape.trans())
        if box.width() * layout.dbu > 0.9 * die_width:
            ys.append(box.top * layout.dbu)
    ys = sorted(set(round(y, 3) for y in ys))
    if len(ys) < 2:
        fail("no met5 straps across the die")
    return ys[0]


def read_tracks(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    tracks = {}
    for axis, start, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                               text, re.M):
        tracks[(layer, axis)] = int(start) / scale
    return tracks


def pattern_origin(layout, cell, name, spec, step, die, rows, tracks):
    if step["origin"] == "rows":
        return die[0], rows[0]
    if step["origin"] == "straps":
        return die[0], strap_origin(layout, cell, spec["gds"], die[2] - die[0]) + step["space"]
    if step["origin"] == "tracks":
        if (name, "X") not in tracks or (name, "Y") not in tracks:
            fail(f"the DEF has no {name} tracks")
        return tracks[(name, "X")], tracks[(name, "Y")]
    return die[0], die[1]


def candidates(layout, cell, name, spec, die, rows, tracks, macro_boxes, clocks, threads):
    """for each pass, every pattern shape that keeps its spacing from the layer's shapes, from the shapes of the
    earlier passes, from the outline and, where asked, from the SRAMs"""
    dbu = layout.dbu
    pattern_layout = db.Layout()
    pattern_layout.dbu = dbu
    pattern_layers = []
    for number, step in enumerate(spec["passes"]):
        unit = pattern_layout.create_cell(f"unit{number}")
        top = pattern_layout.create_cell(f"pattern{number}")
        layer = pattern_layout.layer(number + 1, 0)
        for x0, y0, x1, y1 in step["pattern"]:
            unit.shapes(layer).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
        origin_x, origin_y = pattern_origin(layout, cell, name, spec, step, die, rows, tracks)
        origin_x -= math.ceil((origin_x - die[0]) / step["pitch"][0]) * step["pitch"][0]
        origin_y -= math.ceil((origin_y - die[1]) / step["pitch"][1]) * step["pitch"][1]
        count_x = int((die[2] - origin_x) / step["pitch"][0]) + 2
        count_y = int((die[3] - origin_y) / step["pitch"][1]) + 2
        top.insert(db.CellInstArray(unit.cell_index(), db.Trans(db.Vector(um(origin_x), um(origin_y))),
                                    db.Vector(um(step["pitch"][0]), 0), db.Vector(0, um(step["pitch"][1])),
                                    count_x, count_y))
        pattern_layers.append((top, layer))

    blocked_layout = db.Layout()
    blocked_layout.dbu = dbu
    blocked = blocked_layout.create_cell("blocked")
    blocked_layer = blocked_layout.layer(1, 0)
    # everything outside the outline, less the keep-off, is blocked
    outline = db.Region(db.Box(um(die[0]), um(die[1]), um(die[2]), um(die[3])))
    ring = outline.sized(um(100.0)) - outline.sized(-um(spec["keep_off"]))
    blocked.shapes(blocked_layer).insert(ring)
    if not spec["over_macros"]:
        for box in macro_boxes:
            blocked.shapes(blocked_layer).insert(db.Box(*(um(value) for value in box)))
    for x0, y0, x1, y1 in clocks.get(name, []):
        blocked.shapes(blocked_layer).insert(db.Box(um(x0 - CLOCK_SPACE), um(y0 - CLOCK_SPACE),
                                                    um(x1 + CLOCK_SPACE), um(y1 + CLOCK_SPACE)))

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_origin(die[0], die[1])
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tiles(math.ceil((die[2] - die[0]) / TILE_UM), math.ceil((die[3] - die[1]) / TILE_UM))
    border = max(max(step["pitch"]) + step["space"] for step in spec["passes"]) + FILL_SPACE[name] + 1.0
    processor.tile_border(border, border)
    names = []
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(spec["gds"], datatype)
        if index is not None:
            names.append(f"drawn{datatype}")
            processor.input(names[-1], layout, cell.cell_index(), index)
    if not names:
        fail(f"the layout has no {name} shapes")
    processor.input("blocked", blocked_layout, blocked.cell_index(), blocked_layer)
    drawn = " + ".join(names)
    script = ""
    lists = []
    for number, (top, layer) in enumerate(pattern_layers):
        processor.input(f"pattern{number}", pattern_layout, top.cell_index(), layer)
        lists.append([])
        processor.output(f"fill{number}", Collector(lists[-1]))
        step = spec["passes"][number]
        if step.get("clip"):
            # the keep-out at the full spacing, on the manufacturing grid like
            # every shape, cut out of the bars; an opening by half the minimum
            # width drops what is narrower, and only rectangles of the minimum
            # area stay
            keep = f"({drawn}).sized({um(step['space'])}) + blocked"
            if number:
                earlier = " + ".join(f"found{k}" for k in range(number))
                keep += f" + ({earlier}).sized({um(FILL_SPACE[name])})"
            half = um(MIN_WIDTH[name] / 2)
            script += (f"var found{number} = (pattern{number} - ({keep})).sized(-{half}).sized({half})"
                       f".rectangles.with_area({round(CLIP_MIN_AREA * 1e6)}, nil, false); ")
        else:
            # sized one database unit short, so that a shape exactly at the
            # spacing does not touch its keep-out and is taken
            keep = f"({drawn}).sized({um(step['space']) - 1}) + blocked"
            if number:
                earlier = " + ".join(f"found{k}" for k in range(number))
                keep += f" + ({earlier}).sized({um(FILL_SPACE[name]) - 1})"
            script += f"var found{number} = pattern{number}.not_interacting({keep}); "
        script += f"_output(fill{number}, found{number}); "
    processor.queue(script)
    processor.execute(f"{name} fill candidates")
    return lists


def tile_of(box, dbu, die):
    return (int((box[0] * dbu - die[0]) // TILE_UM), int((box[1] * dbu - die[1]) // TILE_UM))


def drawn_areas(layout, cell, spec, die, tiles_x, tiles_y, threads):
    areas = {}

    class Areas(db.TileOutputReceiver):
        def put(self, ix, iy, tile, obj, dbu, clip):
            areas[(ix, iy)] = obj * dbu * dbu

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_origin(die[0], die[1])
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tiles(tiles_x, tiles_y)
    names = []
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(spec["gds"], datatype)
        if index is not None:
            names.append(f"drawn{datatype}")
            processor.input(names[-1], layout, cell.cell_index(), index)
    processor.output("area", Areas())
    processor.queue(f"_output(area, (({' + '.join(names)}) & _tile).area)")
    processor.execute("drawn areas")
    return areas


def choose(passes, drawn, die, spec, dbu):
    """the area of each tile to fill, so that every window lies within the layer's aim, taken from the first
    pass's shapes before the next's"""
    tiles_x = math.ceil((die[2] - die[0]) / TILE_UM)
    tiles_y = math.ceil((die[3] - die[1]) / TILE_UM)
    tile_area = {}
    for ix in range(tiles_x):
        for iy in range(tiles_y):
            width = min(TILE_UM, die[2] - die[0] - ix * TILE_UM)
            height = min(TILE_UM, die[3] - die[1] - iy * TILE_UM)
            tile_area[(ix, iy)] = width * height
    by_tile = [{key: [] for key in tile_area} for _ in passes]
    for number, boxes in enumerate(passes):
        for box in boxes:
            key = tile_of(box, dbu, die)
            if key in tile_area:
                by_tile[number][key].append(box)
    rooms = [{key: sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) * dbu * dbu for key, boxes in found.items()}
             for found in by_tile]
    room = {key: sum(found[key] for found in rooms) for key in tile_area}
    # each tile starts at the low aim, as little fill as the rule allows, since
    # the extraction takes fill for grounded metal beside the wires
    low, high = spec["aim"]
    chosen = {key: min(room[key], max(0.0, (low + 0.01) * tile_area[key] - drawn.get(key, 0.0))) for key in tile_area}

    all_windows = []
    for wx in range(max(tiles_x - WINDOW_TILES, 0) + 1):
        for wy in range(max(tiles_y - WINDOW_TILES, 0) + 1):
            keys = [(ix, iy) for ix in range(wx, min(wx + WINDOW_TILES, tiles_x))
                    for iy in range(wy, min(wy + WINDOW_TILES, tiles_y))]
            all_windows.append(keys)
    window_area = [sum(tile_area[key] for key in keys) for keys in all_windows]

    def density(index):
        return sum(drawn.get(key, 0.0) + chosen[key] for key in all_windows[index]) / window_area[index]

    # windows under the aim take more of their tiles' room, those over it less
    for direction in (1, -1):
        done = set()
        for _ in range(20000):
            open_windows = [index for index in range(len(all_windows)) if index not in done]
            if not open_windows:
                break
            if direction > 0:
                index = min(open_windows, key=density)
                gap = low - density(index)
            else:
                index = max(open_windows, key=density)
                gap = density(index) - high
            if gap <= 0:
                break
            wanted = gap * window_area[index] + 1.0
            spaces = {key: (room[key] - chosen[key]) if direction > 0 else chosen[key] for key in all_windows[index]}
            total = sum(spaces.values())
            if total <= 1e-6:
                done.add(index)
                continue
            for key, space in spaces.items():
                chosen[key] += direction * min(space, wanted * space / total)

    # within a tile, the kept shapes are spread evenly over a pass's candidates
    kept = []
    for key in tile_area:
        left = chosen[key]
        for number, found in enumerate(by_tile):
            boxes = found[key]
            if not boxes or left <= 0:
                continue
            share = min(1.0, left / rooms[number][key])
            left -= share * rooms[number][key]
            boxes.sort(key=lambda b: (b[1], b[0]))
            accumulated = 0.0
            for box in boxes:
                accumulated += share
                if accumulated >= 1.0 - 1e-9:
                    accumulated -= 1.0
                    kept.append(box)
    result = [(density(index), all_windows[index][0]) for index in range(len(all_windows))]
    return kept, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the layout before fill, cells and macros merged")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the SRAM sizes")
    parser.add_argument("--out", required=True, help="fill shapes, one line each: layer x0 y0 x1 y1 in nm")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", nargs="+", default=list(LAYERS))
    args = parser.parse_args()

    die, rows, macros = read_def(args.def_file)
    tracks = read_tracks(args.def_file)
    clocks, clock_nets = clock_wires(args.def_file)
    print(f"clock nets: {clock_nets}, {sum(len(v) for v in clocks.values())} wire segments kept clear", flush=True)
    sizes = macro_sizes(args.lef)
    macro_boxes = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no size of {master} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append((x, y, x + width, y + height))
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    cell = tops[0]
    dbu = layout.dbu
    tiles_x = math.ceil((die[2] - die[0]) / TILE_UM)
    tiles_y = math.ceil((die[3] - die[1]) / TILE_UM)

    report = {}
    with open(args.out, "w") as handle:
        handle.write("# written by flow/finish/fill.py: layer x0 y0 x1 y1 in nm\n")
        for name in args.layers:
            spec = LAYERS[name]
            passes = candidates(layout, cell, name, spec, die, rows, tracks, macro_boxes, clocks, args.threads)
            drawn = drawn_areas(layout, cell, spec, die, tiles_x, tiles_y, args.threads)
            kept, windows = choose(passes, drawn, die, spec, dbu)
            for box in kept:
                handle.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
            area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in kept) * dbu * dbu
            lowest = min(windows)
            highest = max(windows)
            report[name] = {"candidates": [len(found) for found in passes], "kept": len(kept),
                            "area_um2": round(area), "planned_windows": [round(lowest[0], 4), round(highest[0], 4)],
                            "lowest_at_tile": lowest[1], "highest_at_tile": highest[1]}
            print(f"{name}: {len(kept)} of {' + '.join(str(len(found)) for found in passes)} candidate shapes, "
                  f"{area / 1e6:.3f} mm2, planned windows {lowest[0]:.1%} (tile {lowest[1]}) to {highest[0]:.1%}",
                  flush=True)
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
