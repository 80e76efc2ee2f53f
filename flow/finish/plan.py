#!/usr/bin/env python3
"""Places of the spare clusters and the decap budget of each 70 um tile, for the finishing stage."""

import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import is_macro, read_def, read_lefs  # noqa: E402

CLUSTER = [
    ("nand2", "sky130_fd_sc_hd__nand2_1"), ("nand2", "sky130_fd_sc_hd__nand2_1"),
    ("nor2", "sky130_fd_sc_hd__nor2_1"), ("nor2", "sky130_fd_sc_hd__nor2_1"),
    ("inv", "sky130_fd_sc_hd__inv_1"), ("inv", "sky130_fd_sc_hd__inv_1"),
    ("mux2", "sky130_fd_sc_hd__mux2_1"),
    ("a21oi", "sky130_fd_sc_hd__a21oi_1"),
    ("o21ai", "sky130_fd_sc_hd__o21ai_1"),
    ("buf", "sky130_fd_sc_hd__buf_4"),
    ("flop", "sky130_fd_sc_hd__sdfrtp_1"),
    ("tie", "sky130_fd_sc_hd__conb_1"),
]
GRID_COLUMNS = 9
GRID_ROWS = 3
COVERAGE_UM = 300.0
EDGE_CLEAR_UM = 20.0
ROOM_UM = 40.0            # side of the square round a grid cluster's place that must hold room for it
TILE_UM = 70.0
WINDOW_TILES = 10

# decap masters: area share of li1 and FOM in the cell, against the plain fill cell's li1 rails
DECAPS = {
    "low_li1": ("sky130_ef_sc_hd__decap_12", 0.522, 0.497),
    "high_li1": ("sky130_fd_sc_hd__decap_8", 0.951, 0.484),
}
# smaller decaps of the high-li1 kind for the ends of gaps
SMALL_DECAPS = ["sky130_fd_sc_hd__decap_6", "sky130_fd_sc_hd__decap_4", "sky130_fd_sc_hd__decap_3"]
FILL_LI1 = 0.125
FOM_RANGE = (0.33, 0.57)
LI1_RANGE = (0.35, 0.60)
FOM_AIM = 0.40
LI1_AIM = (0.39, 0.56)
SPILL_LI1 = 0.50
DECAP_REACH = 0.95


def physical(name):
    return re.search(r"__(fill|decap|tap)", name) is not None


def components_of(design, masters, kind):
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or component.get("location") is None:
            continue
        if kind == "macro" and is_macro(component["master"], master):
            yield component, master
        elif kind == "logic" and not is_macro(component["master"], master) and not physical(component["master"]):
            yield component, master


def box_of(component, master):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def read_regions(path):
    text = open(path).read()
    regions = {}
    block = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in (block.group(1) if block else "").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(.*)", entry, re.S)
        if not match:
            continue
        numbers = [int(value) / 1000.0 for value in re.findall(r"-?\d+", match.group(2).split("+")[0])]
        regions[match.group(1)] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
    members = {}
    block = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in (block.group(1) if block else "").split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            region = words[words.index("REGION") + 1] if "REGION" in words else words[1]
            members[region] = [word.replace("\\", "") for word in words[2:words.index("+")]] if "+" in words else []
    return regions, members


def face_of(box, macro):
    x0, y0, x1, y1 = box
    mx0, my0, mx1, my1 = macro
    gaps = {"south": my0 - y1, "north": y0 - my1, "west": mx0 - x1, "east": x0 - mx1}
    face = max(gaps, key=gaps.get)
    return face, max(gaps[face], 0.0)


def cluster_area(masters):
    return sum(masters[name]["size"][0] * masters[name]["size"][1] for _, name in CLUSTER)


def open_area(design, masters, keepout):
    """A function of a box (um) that gives the area (um2) of its free sites outside the keep-out."""
    taken = {}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or component.get("location") is None or re.search(r"__(fill|decap)", component["master"]):
            continue
        x0, y0, x1, y1 = box_of(component, master)
        taken.setdefault(round(y0 * 1000), []).append((x0, x1))
    for foot, spans in keepout.items():
        taken.setdefault(foot, []).extend((a / 1000.0, b / 1000.0) for a, b in spans)
    for spans in taken.values():
        spans.sort()
    rows = design["rows"]

    def area(box):
        total = 0.0
        for row in rows:
            foot, x0 = row[2], row[1]
            x1 = x0 + row[3] * row[5]
            if not (box[1] <= foot and foot + 2.72 <= box[3] + 1e-6):
                continue
            lo, hi = max(x0, box[0]), min(x1, box[2])
            x = lo
            for a, b in taken.get(round(foot * 1000), []):
                if b <= x or a >= hi:
                    continue
                if a > x:
                    total += (a - x) * 2.72
                x = max(x, b)
                if x >= hi:
                    break
            if x < hi:
                total += (hi - x) * 2.72
        return total
    return area


def plan_spares(design, masters, regions, members, open_in=None):
    macros = [(component["name"], box_of(component, master)) for component, master in
              components_of(design, masters, "macro")]
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    south_top = max(box[3] for _, box in macros if box[3] < middle)
    north_bottom = min(box[1] for _, box in macros if box[1] > middle)
    rows = [row for row in design["rows"]]
    core_x0 = min(row[1] for row in rows)
    core_x1 = max(row[1] + row[3] * row[5] for row in rows)

    clusters = []
    pitch_x = (core_x1 - core_x0) / GRID_COLUMNS
    pitch_y = (north_bottom - south_top) / GRID_ROWS
    for row in range(GRID_ROWS):
        for column in range(GRID_COLUMNS):
            clusters.append({"name": f"spare_g{row}{column}", "kind": "grid",
                             "x": core_x0 + (column + 0.5) * pitch_x, "y": south_top + (row + 0.5) * pitch_y,
                             "fence": ""})

    # one cluster in the fences of each macro face, in the fence nearest the
    # middle of the face that has room for it
    need = 2.0 * cluster_area(masters)

    # A grid point in a crowded stretch of rows leaves legalization no place
    # near it, so a cluster moves to the nearest point that has room for it
    # within the spare check's reach.
    if open_in:
        for cluster in clusters:
            cluster["x"], cluster["y"] = roomy_point(cluster["x"], cluster["y"], open_in, need)
    areas = {}
    for component, master in components_of(design, masters, "logic"):
        areas[component["name"]] = master["size"][0] * master["size"][1]
    faces = {}
    for name, boxes in regions.items():
        if not name.startswith("fence_"):
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        macro_name, macro_box = min(macros, key=lambda item: distance_to_box(centre(box), item[1]))
        face, gap = face_of(box, macro_box)
        if open_in:
            # free sites of the fence outside the keep-out under the start's met1
            free = sum(open_in(b) for b in boxes)
        else:
            free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) - sum(areas.get(m, 0.0) for m in members.get(name, []))
        faces.setdefault((macro_name, face), []).append((name, box, free))
    for (macro_name, face), fences in sorted(faces.items()):
        macro_box = dict(macros)[macro_name]
        middle_point = {"south": ((macro_box[0] + macro_box[2]) / 2, macro_box[1]),
                        "north": ((macro_box[0] + macro_box[2]) / 2, macro_box[3]),
                        "west": (macro_box[0], (macro_box[1] + macro_box[3]) / 2),
                        "east": (macro_box[2], (macro_box[1] + macro_box[3]) / 2)}[face]
        roomy = [fence for fence in fences if fence[2] >= need] or fences
        name, box, free = min(roomy, key=lambda fence: manhattan(centre(fence[1]), middle_point))
        short = macro_name.replace("u_core.", "").replace(".u_ram", "")
        clusters.append({"name": f"spare_{short}_{face}", "kind": "face", "x": centre(box)[0],
                         "y": centre(box)[1], "fence": name if free >= need else "", "free_um2": round(free, 1),
                         "macro": macro_name, "face": face})

    # coverage of every logic cell, with a cluster added where a cell is still too far
    cells = [centre(box_of(component, master)) for component, master in components_of(design, masters, "logic")]
    added = 0
    while True:
        worst_point, worst = None, -1.0
        for point in cells:
            nearest = min(manhattan(point, (cluster["x"], cluster["y"])) for cluster in clusters)
            if nearest > worst:
                worst_point, worst = point, nearest
        if worst <= COVERAGE_UM or added >= 8:
            break
        added += 1
        # kept clear of the pins along the outline, whose wires the placement
        # of a cluster on them would send round it
        x = min(max(worst_point[0], die[0] + EDGE_CLEAR_UM), die[2] - EDGE_CLEAR_UM)
        y = min(max(worst_point[1], die[1] + EDGE_CLEAR_UM), die[3] - EDGE_CLEAR_UM)
        if open_in:
            x, y = roomy_point(x, y, open_in, need)
        clusters.append({"name": f"spare_c{added}", "kind": "cover", "x": x, "y": y, "fence": ""})
    return clusters, worst, worst_point


def roomy_point(x, y, open_in, need):
    """The point nearest to (x, y), on a 10 um grid out to 100 um, whose square of ROOM_UM holds need um2 of open
    sites; (x, y) itself when none does."""
    for reach in range(0, 101, 10):
        ring = [(x + dx, y + dy) for dx in range(-reach, reach + 1, 10) for dy in range(-reach, reach + 1, 10)
                if max(abs(dx), abs(dy)) == reach]
        for px, py in sorted(ring, key=lambda point: (manhattan(point, (x, y)), point)):
            half = ROOM_UM / 2
            if open_in((px - half, py - half, px + half, py + half)) >= need:
                return px, py
    return x, y


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def distance_to_box(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


KEEPOUT_REACH = 300       # dbu: a pin's met1 landing and its spacing beside a wire of another net
KEEPOUT_BAND = (100, 2620)  # dbu above a row's foot: the space between the rails that pins use
VIA_MET1_REACH = 200      # dbu: half the met1 pad of a via, with room
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def met1_shapes(def_file):
    """Boxes (dbu) of the met1 that the start's signal wiring draws: wires, patches and vias' pads."""
    text = open(def_file).read()
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    boxes = []
    for element in re.split(r"\s(?=NEW\s)|\+ ROUTED\s", text[start:end]):
        words = element.split(None, 2)
        if not words:
            continue
        if words[0] == "NEW":
            words = words[1:]
        else:
            words = element.split(None, 1)
        if len(words) < 2:
            continue
        layer, rest = words[0], words[1]
        rest = rest.split(";")[0].split("\n    - ")[0]
        point, points = None, []
        for x, y, rx1, ry1, rx2, ry2, word in POINT.findall(rest):
            if x:
                point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                points.append(point)
            elif rx1 and layer == "met1":
                boxes.append((point[0] + int(rx1), point[1] + int(ry1), point[0] + int(rx2), point[1] + int(ry2)))
            elif word.startswith(("L1M1", "M1M2", "via2_")) and point:
                boxes.append((point[0] - VIA_MET1_REACH, point[1] - VIA_MET1_REACH,
                              point[0] + VIA_MET1_REACH, point[1] + VIA_MET1_REACH))
        if layer == "met1":
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((min(x1, x2) - 70, min(y1, y2) - 70, max(x1, x2) + 70, max(y1, y2) + 70))
    return boxes


def met1_keepout(boxes, rows, scale):
    """{row foot (dbu): merged x ranges (dbu)} where a spare's pins would sit under another net's met1."""
    feet = sorted({round(row[2] * scale) for row in rows})
    height = KEEPOUT_BAND[1] + 100
    ranges = {}
    for x0, y0, x1, y1 in boxes:
        first = (y0 - KEEPOUT_BAND[1]) // 2720 * 2720
        for foot in range(max(first, 0), y1 + 1, 2720):
            if y1 > foot + KEEPOUT_BAND[0] and y0 < foot + KEEPOUT_BAND[1]:
                ranges.setdefault(foot, []).append((x0 - KEEPOUT_REACH, x1 + KEEPOUT_REACH))
    merged = {}
    known = set(feet)
    for foot, spans in ranges.items():
        if foot not in known:
            continue
        spans.sort()
        out = [list(spans[0])]
        for a, b in spans[1:]:
            if a <= out[-1][1]:
                out[-1][1] = max(out[-1][1], b)
            else:
                out.append([a, b])
        merged[foot] = out
    del height
    return merged


def write_keepout(path, merged):
    with open(path, "w") as handle:
        handle.write("# written by flow/finish/plan.py: x ranges of each row, by its foot in database units,\n")
        handle.write("# where the start's signal met1 lies over the space between the rails\n")
        handle.write("set spare_keepout {\n")
        for foot in sorted(merged):
            handle.write(f"  {foot} {{{' '.join(f'{a} {b}' for a, b in merged[foot])}}}\n")
        handle.write("}\n")


def write_spares(path, clusters):
    with open(path, "w") as handle:
        handle.write("# written by flow/finish/plan.py\n")
        handle.write("set spare_cells {\n")
        for role, master in CLUSTER:
            handle.write(f"  {role} {master}\n")
        handle.write("}\n")
        handle.write("set spare_clusters {\n")
        for cluster in clusters:
            handle.write(f"  {{{cluster['name']} {cluster['x']:.3f} {cluster['y']:.3f} {{{cluster['fence']}}}}}\n")
        handle.write("}\n")


def read_tiles(path):
    tiles = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            tile = {"area": float(row["tile_um2"])}
            for key, value in row.items():
                if key.endswith("_um2") and key != "tile_um2":
                    tile[key[:-len("_um2")].lower()] = float(value)
            tiles[(int(row["tile_x"]), int(row["tile_y"]))] = tile
    return tiles


def free_areas(design, masters, tiles):
    free = {key: 0.0 for key in tiles}
    for component in design["components"]:
        if not re.search(r"__fill_\d+$", component["master"]) or component.get("location") is None:
            continue
        x0, y0, x1, y1 = box_of(component, masters[component["master"]])
        for ix in range(int(x0 // TILE_UM), int(x1 // TILE_UM) + 1):
            for iy in range(int(y0 // TILE_UM), int(y1 // TILE_UM) + 1):
                if (ix, iy) in free:
                    overlap_x = min(x1, (ix + 1) * TILE_UM) - max(x0, ix * TILE_UM)
                    overlap_y = min(y1, (iy + 1) * TILE_UM) - max(y0, iy * TILE_UM)
                    if overlap_x > 0 and overlap_y > 0:
                        free[(ix, iy)] += overlap_x * overlap_y
    return free


def windows(tiles):
    count_x = max(ix for ix, _ in tiles) + 1
    count_y = max(iy for _, iy in tiles) + 1
    for wx in range(max(count_x - WINDOW_TILES, 0) + 1):
        for wy in range(max(count_y - WINDOW_TILES, 0) + 1):
            yield (wx, wy), [(ix, iy) for ix in range(wx, min(wx + WINDOW_TILES, count_x))
                             for iy in range(wy, min(wy + WINDOW_TILES, count_y))]


def plan_decaps(tiles, free):
    """decap area of each tile, of the low-li1 and of the high-li1 kind"""
    low = {key: 0.0 for key in tiles}
    high = {key: 0.0 for key in tiles}
    reach = {key: DECAP_REACH * free[key] for key in tiles}
    _, low_li1, low_fom = DECAPS["low_li1"]
    _, high_li1, high_fom = DECAPS["high_li1"]
    all_windows = [keys for _, keys in windows(tiles)]
    areas = [sum(tiles[key]["area"] for key in keys) for keys in all_windows]

    def density(index, layer):
        keys = all_windows[index]
        if layer == "fom":
            added = sum(low[key] * low_fom + high[key] * high_fom for key in keys)
        else:
            added = sum(low[key] * (low_li1 - FILL_LI1) + high[key] * (high_li1 - FILL_LI1) for key in keys)
        return (sum(tiles[key][layer] for key in keys) + added) / areas[index]

    # The window furthest under its aim gets the decap area that it lacks,
    # shared among its tiles by their room, until every window reaches the aim
    # or has no room left. Windows overlap, so each step helps its neighbours.
    def raise_windows(layer, aim, gain, room, move):
        full = set()
        for _ in range(20000):
            open_windows = [index for index in range(len(all_windows)) if index not in full]
            if not open_windows:
                return
            index = min(open_windows, key=lambda index: density(index, layer))
            value = density(index, layer)
            if value >= aim:
                return
            wanted = (aim - value) * areas[index] / gain + 1.0
            rooms = {key: room(key) for key in all_windows[index]}
            total = sum(rooms.values())
            if total <= 1e-6:
                full.add(index)
                continue
            for key, space in rooms.items():
                move(key, min(space, wanted * space / total))

    def add_low(key, area):
        low[key] += area

    def swap_to_high(key, area):
        low[key] -= area
        high[key] += area

    # FOM with decaps of low li1, then li1 by trading some of them for decaps of high li1
    raise_windows("fom", FOM_AIM, low_fom, lambda key: reach[key] - low[key] - high[key], add_low)
    raise_windows("li1", LI1_AIM[0], high_li1 - low_li1, lambda key: low[key], swap_to_high)
    # A tile may put high-li1 decaps into gaps too short for a low-li1 one
    # only where every window over it keeps room under the li1 maximum.
    spill = {key: True for key in tiles}
    for index, keys in enumerate(all_windows):
        if density(index, "li1") > SPILL_LI1:
            for key in keys:
                spill[key] = False
    result = []
    for index, keys in enumerate(all_windows):
        result.append({"window": list(keys[0]), "fom": density(index, "fom"), "li1": density(index, "li1")})
    return low, high, spill, result


def write_decaps(path, tiles, low, high, spill):
    with open(path, "w") as handle:
        handle.write("# written by flow/finish/plan.py: tile x0 y0 x1 y1 (um), the area of each decap kind, and 1 where\n"
                     "# short gaps may take high-li1 decaps against the low-li1 budget\n")
        handle.write(f"set decap_masters {{{{{DECAPS['low_li1'][0]}}} {{{DECAPS['high_li1'][0]} {' '.join(SMALL_DECAPS)}}}}}\n")
        handle.write("set decap_tiles {\n")
        for key in sorted(tiles):
            if low[key] + high[key] <= 0:
                continue
            ix, iy = key
            handle.write(f"  {{{ix * TILE_UM:.2f} {iy * TILE_UM:.2f} {(ix + 1) * TILE_UM:.2f} {(iy + 1) * TILE_UM:.2f}"
                         f" {low[key]:.1f} {high[key]:.1f} {int(spill[key])}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tiles", help="per-tile areas of the start's GDS (layer_density.py --tiles)")
    parser.add_argument("--spares", required=True, help="Tcl file of the clusters")
    parser.add_argument("--decaps", help="Tcl file of the decap budget")
    parser.add_argument("--keepout", help="Tcl file of the row spans under the start's met1, which spares avoid")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    regions, members = read_regions(args.def_file)
    merged = met1_keepout(met1_shapes(args.def_file), design["rows"], 1000) if args.keepout else None
    clusters, worst, worst_point = plan_spares(design, masters, regions, members,
                                               open_area(design, masters, merged) if merged else None)
    write_spares(args.spares, clusters)
    if args.keepout:
        write_keepout(args.keepout, merged)
        spans = sum(len(value) for value in merged.values())
        length = sum(b - a for value in merged.values() for a, b in value) / 1000.0
        print(f"spares: keep-out under the start's met1: {spans} spans, {length:.0f} um of row length")
    report = {"clusters": clusters, "cluster_area_um2": cluster_area(masters),
              "worst_distance_um": round(worst, 1), "worst_at": [round(v, 1) for v in worst_point]}
    counts = {}
    for cluster in clusters:
        counts[cluster["kind"]] = counts.get(cluster["kind"], 0) + 1
    print(f"spares: {len(clusters)} clusters ({', '.join(f'{v} {k}' for k, v in counts.items())}), "
          f"{len(clusters) * len(CLUSTER)} cells, {len(clusters) * cluster_area(masters):.0f} um2; "
          f"worst distance from a logic cell {worst:.0f} um at ({worst_point[0]:.0f}, {worst_point[1]:.0f})")
    for cluster in clusters:
        if cluster["kind"] == "face" and not cluster["fence"]:
            print(f"spares: {cluster['name']} finds no fence with room ({cluster['free_um2']} um2 free), "
                  f"placed beside it")

    if args.tiles:
        tiles = read_tiles(args.tiles)
        free = free_areas(design, masters, tiles)
        low, high, spill, result = plan_decaps(tiles, free)
        write_decaps(args.decaps, tiles, low, high, spill)
        fom = [item["fom"] for item in result]
        li1 = [item["li1"] for item in result]
        report["decaps"] = {"low_li1_um2": round(sum(low.values())), "high_li1_um2": round(sum(high.values())),
                            "free_um2": round(sum(free.values())),
                            "fom": [round(min(fom), 4), round(max(fom), 4)], "li1": [round(min(li1), 4), round(max(li1), 4)],
                            "fom_windows_short": sum(1 for value in fom if value < FOM_RANGE[0]),
                            "li1_windows_out": sum(1 for value in li1 if not LI1_RANGE[0] <= value <= LI1_RANGE[1])}
        decaps = report["decaps"]
        print(f"decaps: {decaps['low_li1_um2']} um2 of {DECAPS['low_li1'][0]}, {decaps['high_li1_um2']} um2 of "
              f"{DECAPS['high_li1'][0]} in {decaps['free_um2']} um2 of filler space; planned windows FOM "
              f"{decaps['fom'][0]:.1%} to {decaps['fom'][1]:.1%} ({decaps['fom_windows_short']} under "
              f"{FOM_RANGE[0]:.0%}), li1 {decaps['li1'][0]:.1%} to {decaps['li1'][1]:.1%} "
              f"({decaps['li1_windows_out']} out of range)")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
