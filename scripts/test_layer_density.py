#!/usr/bin/env python3
"""layer_density.py on GDS files that can't be measured, on cells of known density that pass and fail, and on
the tile CSV."""

import csv
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "layer_density.py")

WIDTH_UM = 1400
HEIGHT_UM = 1435
PITCH_UM = 10

# off the origin, so that places and tile corners are given from the cell's own corner
ORIGIN_UM = (1050, -700)

# stripe width in um at a 10 um pitch, so every window holds exactly the density given
STRIPES = {
    "FOM": ([(65, 20), (65, 44), (23, 28)], 4.5),
    "li1": ([(67, 20), (56, 28)], 5.0),
    "met1": ([(68, 20), (68, 16), (36, 28)], 5.0),
    "met2": ([(69, 20), (41, 28)], 5.0),
    "met3": ([(70, 20), (34, 28)], 3.6),
    "met4": ([(71, 20), (51, 28)], 5.0),
    "met5": ([(72, 20), (59, 28)], 6.0),
}

# shapes over the whole outline that must not count
DECOYS = [(65, 5), (65, 16), (65, 23), (23, 20), (68, 5), (68, 44), (67, 44)]


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def um(value):
    return int(round(value * 1000))


def striped_cell(path, skip=(), hole=None, block=None):
    # the layers take turns among their datatypes stripe by stripe, a hole (layer, x, y) leaves the layer out
    # below and left of x, y from the cell's corner, and a block (layer, x, y) covers that area fully
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("striped")
    outline = db.Box(0, 0, um(WIDTH_UM), um(HEIGHT_UM))
    cell.shapes(layout.layer(235, 4)).insert(outline)
    for name, (pairs, width) in STRIPES.items():
        if name in skip:
            continue
        for k in range(WIDTH_UM // PITCH_UM):
            left = k * PITCH_UM
            bottom = 0
            if hole and hole[0] == name and left < hole[1]:
                bottom = hole[2]
            pair = pairs[k % len(pairs)]
            cell.shapes(layout.layer(*pair)).insert(db.Box(um(left), um(bottom), um(left + width), um(HEIGHT_UM)))
    if block:
        pair = STRIPES[block[0]][0][0]
        cell.shapes(layout.layer(*pair)).insert(db.Box(0, 0, um(block[1]), um(block[2])))
    for pair in DECOYS:
        cell.shapes(layout.layer(*pair)).insert(outline)
    cell.transform(db.Trans(db.Vector(um(ORIGIN_UM[0]), um(ORIGIN_UM[1]))))
    layout.write(path)


def decoy_fom(path):
    striped_cell(path, skip=("FOM",))


def two_tops(path):
    layout = db.Layout()
    for name in ("first", "second"):
        layout.create_cell(name).shapes(layout.layer(68, 20)).insert(db.Box(0, 0, um(10), um(10)))
    layout.write(path)


def check_csv(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    problems = []
    if len(rows) != 20 * 21:
        problems.append(f"{len(rows)} rows, wanted 420")
    tiles = {(int(row["tile_x"]), int(row["tile_y"])): row for row in rows}

    # a full tile, and one of the top row, which is 35 um high
    wanted = {
        (0, 0): {"x_um": 1050, "y_um": -700, "tile_um2": 4900, "FOM_um2": 2205, "li1_um2": 2450, "met3_um2": 1764,
                 "met5_um2": 2940},
        (7, 20): {"x_um": 1540, "y_um": 700, "tile_um2": 2450, "FOM_um2": 1102.5, "met1_um2": 1225,
                  "met3_um2": 882, "met5_um2": 1470},
    }
    for key, figures in wanted.items():
        row = tiles.get(key)
        if row is None:
            problems.append(f"no row for tile {key}")
            continue
        for column, value in figures.items():
            if abs(float(row[column]) - value) > 0.01:
                problems.append(f"tile {key} {column} {row[column]}, wanted {value}")
    return problems


def write_oasis(source, path):
    layout = db.Layout()
    layout.read(source)
    options = db.SaveLayoutOptions()
    options.format = "OASIS"
    layout.write(path, options)


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        text_file = os.path.join(folder, "text.gds")
        with open(text_file, "w") as handle:
            handle.write("not a layout\n")
        ambiguous = os.path.join(folder, "tops.gds")
        two_tops(ambiguous)
        good = os.path.join(folder, "good.gds")
        striped_cell(good)
        oasis = os.path.join(folder, "oasis.gds")
        write_oasis(good, oasis)
        truncated = os.path.join(folder, "truncated.gds")
        with open(good, "rb") as source, open(truncated, "wb") as handle:
            handle.write(source.read(os.path.getsize(good) // 2))
        no_met2 = os.path.join(folder, "no_met2.gds")
        striped_cell(no_met2, skip=("met2",))
        no_fom = os.path.join(folder, "no_fom.gds")
        decoy_fom(no_fom)
        low_met3 = os.path.join(folder, "low_met3.gds")
        striped_cell(low_met3, hole=("met3", 140, 140))
        high_met1 = os.path.join(folder, "high_met1.gds")
        striped_cell(high_met1, block=("met1", 420, 420))
        tiles_csv = os.path.join(folder, "tiles.csv")

        cases = [
            ("missing GDS", [os.path.join(folder, "none.gds")], 2, r"error: no GDS at"),
            ("text file", [text_file], 2, r"error: .* can't be read as GDS"),
            ("truncated GDS", [truncated], 2, r"error: .* can't be read as GDS"),
            ("OASIS file named .gds", [oasis], 2, r"error: .* can't be read as GDS"),
            ("two top cells", [ambiguous], 2, r"has 2 top cells"),
            ("cell not in the GDS", [good, "--cell", "dba"], 2, r"has no cell dba"),
            ("bad option value", [good, "--threads", "many"], 2, r"invalid int value"),
            ("no met2 at all", [no_met2], 2, r"error: cell striped has no shapes on met2\n"),
            ("FOM on other datatypes only", [no_fom], 2, r"error: cell striped has no shapes on FOM\n"),
            ("every layer in range", [good, "--tiles-csv", tiles_csv], 0,
             r"\nFOM\s+45\.0%\s+33%-57%\s+45\.0%.*\n(.*\n){5}met5\s+60\.0%.*\nPASS"),
            ("met3 under its minimum in one window", [low_met3], 1,
             r"\nmet3\s+35\.6%\s+35%-60%\s+34\.6%\s+\(1050, -700\)\s+36\.0%.*\s1/132\n(.*\n){2}FAIL: 1 windows"),
            ("met1 over its maximum in the corner", [high_met1], 1,
             r"\nmet1\s+54\.4%\s+35%-60%\s+50\.0%\s+\(.*?\)\s+68\.0%\s+\(1050, -700\)\s+\d+/132\n(.*\n){4}FAIL"),
        ]
        for label, args, wanted_code, wanted_text in cases:
            code, output = run(*args)
            if code == wanted_code and re.search(wanted_text, output):
                passed += 1
                print(f"ok   {label}: exit {code}")
            else:
                failed += 1
                print(f"FAIL {label}: exit {code}, wanted {wanted_code} and /{wanted_text}/")
                print(output)

        problems = check_csv(tiles_csv) if os.path.isfile(tiles_csv) else ["no tile CSV written"]
        if problems:
            failed += 1
            print("FAIL tile CSV of the striped cell: " + "; ".join(problems))
        else:
            passed += 1
            print("ok   tile CSV of the striped cell")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
