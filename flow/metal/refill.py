#!/usr/bin/env python3
"""Metal fill of the metal-only layout: release 1.4's fill, less the shapes that the new wires crowd, refilled by tile."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "finish"))
import fill  # noqa: E402

db = fill.db
LAYERS = ("met1", "met2", "met3")


def read_fill(path):
    shapes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5:
                fill.fail(f"{path}: unread line '{line.strip()}'")
            shapes.append((words[0], tuple(int(value) for value in words[1:])))
    if not shapes:
        fill.fail(f"{path} has no fill")
    return shapes


def wire_box(path, nets):
    """the box around the routed wires of the given nets, in um"""
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        fill.fail(f"{path} has no NETS section")
    xs, ys, found = [], [], set()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        found.add(words[1])
        routes = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        routes = re.sub(r"RECT\s*\([^)]*\)", " ", routes)
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routes):
            xs.append(int(x) / scale)
            ys.append(int(y) / scale)
    if found != nets or not xs:
        fill.fail(f"{path}: no wires of {', '.join(sorted(nets - found)) or 'the changed nets'}")
    return min(xs), min(ys), max(xs), max(ys)


def drawn(layout, cell, spec, box):
    region = db.Region()
    for datatype in fill.DRAWN_DATATYPES:
        index = layout.find_layer(spec["gds"], datatype)
        if index is not None:
            region += db.Region(cell.begin_shapes_rec_overlapping(index, box))
    return region & db.Region(box)


def area(boxes):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) * 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the new layout without fill, cells and macros merged")
    parser.add_argument("--old-gds", required=True, help="release 1.4's layout without fill, which its fill was planned on")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the new layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the SRAM sizes")
    parser.add_argument("--fill", required=True, help="release 1.4's fill list")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    die, rows, macros = fill.read_def(args.def_file)
    tracks = fill.read_tracks(args.def_file)
    clocks, _ = fill.clock_wires(args.def_file)
    sizes = fill.macro_sizes(args.lef)
    macro_boxes = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            fill.fail(f"no size of {master} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_boxes.append((x, y, x + width, y + height))
    layouts = {}
    for key, path in (("new", args.gds), ("old", args.old_gds)):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fill.fail(f"{path} can't be read: {error}")
        if len(layout.top_cells()) != 1:
            fill.fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts[key] = (layout, layout.top_cells()[0])
    layout, cell = layouts["new"]
    dbu = layout.dbu
    if abs(dbu - 0.001) > 1e-9:
        fill.fail(f"{args.gds} has a database unit of {dbu} um, the fill list counts in nm")

    changed = {line.strip() for line in open(args.changed) if line.strip()}
    old_fill = read_fill(args.fill)

    # the new metal, near the changed nets' wires
    x0, y0, x1, y1 = wire_box(args.def_file, changed)
    reach = max(step["space"] for name in LAYERS for step in fill.LAYERS[name]["passes"]) + 5.0
    near = db.Box(fill.um(x0 - reach), fill.um(y0 - reach), fill.um(x1 + reach), fill.um(y1 + reach))

    removed = set()
    kept = {}
    report = {"changed_nets": sorted(changed), "layers": {}}
    added_lines = []
    for name in LAYERS:
        spec = fill.LAYERS[name]
        new_metal = drawn(layout, cell, spec, near) - drawn(*layouts["old"], spec, near)
        # the largest spacing of the layer's passes, so that no kept shape is too close
        space = max(step["space"] for step in spec["passes"])
        boxes = [box for layer, box in old_fill if layer == name]
        region = db.Region()
        region.merged_semantics = False
        for box in boxes:
            if near.overlaps(db.Box(*box)):
                region.insert(db.Box(*box))
        crowded = new_metal.sized(fill.um(space) - 1)
        gone = {(b.left, b.bottom, b.right, b.top) for b in (p.bbox() for p in region.interacting(crowded).each())}
        removed.update((name, box) for box in gone)
        remaining = [box for box in boxes if box not in gone]
        kept[name] = remaining

        # refill of each tile that lost fill, in the plan's order of passes and places
        before = {}
        for box in boxes:
            key = fill.tile_of(box, dbu, die)
            before[key] = before.get(key, 0.0) + area([box])
        after = {}
        for box in remaining:
            key = fill.tile_of(box, dbu, die)
            after[key] = after.get(key, 0.0) + area([box])
        lost = sorted({fill.tile_of(box, dbu, die) for box in gone})
        tiles = {}
        if lost:
            passes = fill.candidates(layout, cell, name, spec, die, rows, tracks, macro_boxes, clocks, args.threads)
            border = fill.um(fill.TILE_UM)
            reach_box = db.Box()
            for ix, iy in lost:
                reach_box += db.Box(fill.um(die[0] + ix * fill.TILE_UM) - border, fill.um(die[1] + iy * fill.TILE_UM) - border,
                                    fill.um(die[0] + (ix + 1) * fill.TILE_UM) + border,
                                    fill.um(die[1] + (iy + 1) * fill.TILE_UM) + border)
            nearby = db.Region()
            nearby.merged_semantics = False
            for box in remaining:
                if reach_box.overlaps(db.Box(*box)):
                    nearby.insert(db.Box(*box))
            keep_out = nearby.sized(fill.um(fill.FILL_SPACE[name]) - 1)
            for key in lost:
                free = []
                for number, found in enumerate(passes):
                    inside = sorted((box for box in found if fill.tile_of(box, dbu, die) == key),
                                    key=lambda b: (b[1], b[0]))
                    probe = db.Region()
                    probe.merged_semantics = False
                    for box in inside:
                        probe.insert(db.Box(*box))
                    clear = {(b.left, b.bottom, b.right, b.top)
                             for b in (p.bbox() for p in probe.not_interacting(keep_out).each())}
                    free += [(number, box) for box in inside if box in clear]
                taken = []
                filled = after.get(key, 0.0)
                for number, box in free:
                    if filled >= before[key] - 1e-9:
                        break
                    taken.append((number, box))
                    filled += area([box])
                added_lines += [f"{name} {b[0]} {b[1]} {b[2]} {b[3]}" for _, b in taken]
                tiles[key] = {"removed": sum(1 for box in gone if fill.tile_of(box, dbu, die) == key),
                              "added": len(taken), "added_by_pass": [sum(1 for n, _ in taken if n == k)
                                                                     for k in range(len(passes))],
                              "candidates": len(free), "area_before_um2": round(before[key], 3),
                              "area_after_um2": round(filled, 3)}
        report["layers"][name] = {"space_um": space, "new_metal_um2": round(new_metal.area() * dbu * dbu, 3),
                                  "removed": len(gone), "added": sum(t["added"] for t in tiles.values()),
                                  "tiles": {f"{k[0]},{k[1]}": value for k, value in tiles.items()}}

    with open(args.out, "w") as handle:
        handle.write("# written by flow/metal/refill.py: layer x0 y0 x1 y1 in nm\n")
        for layer, box in old_fill:
            if (layer, box) not in removed:
                handle.write(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")
        for line in added_lines:
            handle.write(line + "\n")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)

    short = 0
    for name, entry in report["layers"].items():
        print(f"{name}: {entry['new_metal_um2']} um2 of new metal, {entry['removed']} fill shapes removed within "
              f"{entry['space_um']} um, {entry['added']} added")
        for key, tile in entry["tiles"].items():
            mark = ""
            if tile["area_after_um2"] < tile["area_before_um2"] - 1e-6:
                mark = ", short of release 1.4"
                short += 1
            print(f"  tile {key}: {tile['removed']} removed, {tile['added']} added "
                  f"(by pass {'+'.join(str(n) for n in tile['added_by_pass'])}) of {tile['candidates']} candidates, "
                  f"{tile['area_before_um2']:.3f} um2 in release 1.4, {tile['area_after_um2']:.3f} um2 now{mark}")
    print(f"refill: {len(removed)} shapes removed, {len(added_lines)} added, {short} tiles short of their release 1.4 area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
