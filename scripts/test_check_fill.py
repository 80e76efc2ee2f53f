#!/usr/bin/env python3
"""check_fill.py on a small cell with clean fill, on one bad fill shape of each kind, and on files that can't be
checked."""

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "check_fill.py")

OUTLINE_UM = (0, 0, 200, 150)

# fill square and pitch in um, legal on every layer
FILL = {
    "li1": ((56, 28), 1.0, 1.5),
    "met1": ((36, 28), 2.0, 2.5),
    "met2": ((41, 28), 2.0, 2.5),
    "met3": ((34, 28), 2.0, 2.6),
    "met4": ((51, 28), 2.0, 2.6),
    "met5": ((59, 28), 3.0, 5.0),
}
DRAWN = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}


def um(value):
    return int(round(value * 1000))


def box(left, bottom, right, top):
    return db.Box(um(left), um(bottom), um(right), um(top))


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def build(path, extra=(), skip=(), outline=True):
    # drawn metal sits in a child cell placed twice, fill keeps 2 um from it and 5 um from the outline, and extra
    # shapes are (layer, datatype, box) added to the top cell
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    child = layout.create_cell("block")
    if outline:
        top.shapes(layout.layer(235, 4)).insert(box(*OUTLINE_UM))

    # a strap 4 um wide and a narrow wire on every layer, the met1 wire as a pin
    for name, pair in DRAWN.items():
        child.shapes(layout.layer(*pair)).insert(box(0, 0, 4, 40))
        wire = (68, 16) if name == "met1" else pair
        child.shapes(layout.layer(*wire)).insert(box(10, 0, 11.6, 40))
    for x in (20, 120):
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Vector(um(x), um(20)))))
    blocked = db.Region()
    for x in (20, 120):
        blocked.insert(box(x - 2, 18, x + 13.6, 62))

    # two holes in the fill for the bad shapes
    blocked.insert(box(95, 60, 110, 75))
    blocked.insert(box(0, 95, 12, 110))

    for name, ((layer, datatype), size, pitch) in FILL.items():
        if name in skip:
            continue
        squares = db.Region()
        x = 5.0
        while x + size <= OUTLINE_UM[2] - 5:
            y = 5.0
            while y + size <= OUTLINE_UM[3] - 5:
                squares.insert(box(x, y, x + size, y + size))
                y += pitch
            x += pitch
        top.shapes(layout.layer(layer, datatype)).insert(squares.not_interacting(blocked))

    for layer, datatype, shape in extra:
        top.shapes(layout.layer(layer, datatype)).insert(shape)
    layout.write(path)


def write_oasis(source, path):
    layout = db.Layout()
    layout.read(source)
    options = db.SaveLayoutOptions()
    options.format = "OASIS"
    layout.write(path, options)


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:

        def gds(label, **options):
            path = os.path.join(folder, label + ".gds")
            build(path, **options)
            return path

        good = gds("good")
        oasis = os.path.join(folder, "oasis.gds")
        write_oasis(good, oasis)
        text_file = os.path.join(folder, "text.gds")
        with open(text_file, "w") as handle:
            handle.write("not a layout\n")

        # bad shapes, each in a hole of the fill or beside the left block, whose strap is at x 20 to 24 and
        # whose narrow wire (a pin on met1) is at x 30 to 31.6; the hole at x 100 lies across two 100 um tiles
        clear = 100.5
        cases = [
            ("clean fill", [good], 0, r"met1\s+\d+ fill  m1\.1 0  m1\.6 0  m1\.2 fill 0  m1\.2 drawn 0  "
             r"m1\.3ab fill 0  m1\.3ab drawn 0  keep-off 0 .*\n(.*\n)*PASS"),
            ("met1 fill 0.1 um wide", [gds("narrow", extra=[(36, 28, box(clear, 64, clear + 0.1, 66))])], 1,
             r"met1 .* m1\.1 1 .*\n\s+m1\.1 at \(100\.550, 65\.000\)"),
            ("li1 fill 0.15 um wide", [gds("narrow_li", extra=[(56, 28, box(clear, 64, clear + 0.15, 66))])], 1,
             r"li1 .* li\.1 1 "),
            ("met1 fill of 0.06 um2", [gds("small", extra=[(36, 28, box(clear, 64, clear + 0.2, 64.3))])], 1,
             r"met1 .* m1\.1 0  m1\.6 1 "),
            ("met5 fill of 3.24 um2", [gds("small_m5", extra=[(59, 28, box(clear, 64, clear + 1.8, 65.8))])], 1,
             r"met5 .* m5\.1 0  m5\.4 1 "),
            ("met1 fill 0.1 um from fill", [gds("fill_space", extra=[
                (36, 28, box(clear, 64, clear + 1, 65)), (36, 28, box(clear + 1.1, 64, clear + 2.1, 65))])], 1,
             r"met1 .* m1\.2 fill 1  m1\.2 drawn 0 "),
            ("met5 fill 1.5 um from fill, across a tile edge", [gds("tile_edge", extra=[
                (59, 28, box(96.3, 64, 99.4, 67.1)), (59, 28, box(100.9, 64, 104, 67.1))])], 1,
             r"met5 .* m5\.2 fill 1  m5\.2 drawn 0 .*\n\s+m5\.2 fill at \(100\.150, 65\.550\)"),
            ("met3 fill 0.35 um from wide fill", [gds("wide_fill", extra=[
                (34, 28, box(clear, 64, clear + 4, 68)), (34, 28, box(clear + 4.35, 64, clear + 5.35, 65))])], 1,
             r"met3 .* m3\.2 fill 0  m3\.2 drawn 0  m3\.3cd fill 1  m3\.3cd drawn 0 "),
            ("met2 fill 0.1 um from a drawn wire", [gds("drawn_space", extra=[(41, 28, box(31.7, 30, 32.7, 40))])],
             1, r"met2 .* m2\.2 fill 0  m2\.2 drawn 1 "),
            ("met1 fill 0.1 um from a pin", [gds("pin_space", extra=[(36, 28, box(28.9, 30, 29.9, 40))])], 1,
             r"met1 .* m1\.2 fill 0  m1\.2 drawn 1 "),
            ("met2 fill over a drawn wire", [gds("overlap", extra=[(41, 28, box(30.5, 30, 31.5, 31))])], 1,
             r"met2 .* m2\.2 drawn 1 "),
            ("met2 fill abutting a drawn wire", [gds("abut", extra=[(41, 28, box(31.6, 30, 32.6, 31))])], 1,
             r"met2 .* m2\.2 fill 0  m2\.2 drawn [1-9]\d* "),
            ("met1 fill 0.2 um from a wide strap", [gds("wide_drawn", extra=[(36, 28, box(24.2, 30, 25.2, 40))])],
             1, r"met1 .* m1\.2 drawn 0  m1\.3ab fill 0  m1\.3ab drawn 1 "),
            ("li1 fill 0.1 um from a drawn wire", [gds("li_space", extra=[(56, 28, box(24.1, 30, 25.1, 31))])], 1,
             r"li1 .* li\.3 drawn 1 "),
            ("met5 fill 1 um from the outline", [gds("edge", extra=[(59, 28, box(1, 100, 4, 103))])], 1,
             r"met5 .* keep-off 1  \(keep-off 1\.6 um\)\n\s+keep-off at \(2\.500, 101\.500\)"),
            ("met5 fill 1 um from the outline, keep-off 0.5 um",
             [gds("edge_allowed", extra=[(59, 28, box(1, 100, 4, 103))]), "--keep-off", "met5=0.5"], 0, r"PASS"),
            ("met4 fill across the outline", [gds("outside", extra=[(51, 28, box(198, 100, 202, 104))])], 1,
             r"met4 .* keep-off 1 "),
            ("clean fill, keep-off 6 um on met3", [good, "--keep-off", "met3=6"], 1, r"met3 .* keep-off [1-9]\d* "),
            ("no met4 fill", [gds("no_met4", skip=("met4",))], 2, r"error: cell top holds no fill on met4\n"),
            ("no met4 fill, met4 not to be filled", [os.path.join(folder, "no_met4.gds"), "--filled", "li1,met1"],
             0, r"met4\s+0 fill .*\n(.*\n)*PASS"),
            ("no fill at all", [gds("bare", skip=tuple(FILL)), "--filled", "none"], 0, r"PASS"),
            ("no outline", [gds("no_outline", outline=False)], 2, r"error: cell top has no outline on 235/4"),
            ("outline given", [os.path.join(folder, "no_outline.gds"), "--outline", "0,0,200,150"], 0, r"PASS"),
            ("missing GDS", [os.path.join(folder, "none.gds")], 2, r"error: no GDS at"),
            ("text file", [text_file], 2, r"error: .* can't be read as GDS"),
            ("unknown layer in --keep-off", [good, "--keep-off", "met6=1"], 2, r"error: --keep-off met6=1: no layer"),
            ("bad distance in --keep-off", [good, "--keep-off", "met5=far"], 2, r"is not a distance"),
            ("negative --keep-off", [good, "--keep-off", "met5=-1"], 2, r"error: --keep-off met5=-1: negative"),
            ("OASIS file named .gds", [oasis], 2, r"error: .* can't be read as GDS"),
            ("unknown layer in --filled", [good, "--filled", "met1,poly"], 2, r"error: --filled .*: no layer poly"),
        ]
        for label, args, wanted_code, wanted_text in cases:
            code, output = run(*args)
            found = re.search(wanted_text, output)
            if code == wanted_code and found:
                passed += 1
                print(f"ok   {label}: exit {code}")
                if code == 1:
                    print("     " + found.group(0).strip().splitlines()[0])
            else:
                failed += 1
                print(f"FAIL {label}: exit {code}, wanted {wanted_code} and /{wanted_text}/")
                print(output)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
