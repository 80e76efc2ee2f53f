#!/usr/bin/env python3
"""compare_masks.py on a finished GDS against itself and against copies with one shape or label changed on a mask
that must not change."""

import argparse
import os
import shutil
import subprocess
import sys
import time
from collections import Counter

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "compare_masks.py")

MET4 = (71, 20)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
STANDARD_CELL = (81, 4)
SHIFT_UM = 0.5
WIDEN_UM = 0.05


def corner(shape):
    return (shape.bbox().left, shape.bbox().bottom)


def move_met4(layout, dbu):
    # the top cell's met4 shape nearest the lower left corner
    top = layout.top_cell()
    shapes = sorted(top.shapes(layout.layer(*MET4)).each(), key=corner)
    if not shapes:
        raise SystemExit(f"error: the top cell has no shapes on {MET4[0]}/{MET4[1]}")
    shape = shapes[0]
    before = shape.bbox()
    shape.transform(db.Trans(db.Vector(int(round(SHIFT_UM / dbu)), 0)))
    return f"met4 shape of the top cell at {before.to_dtype(dbu)} moved by {SHIFT_UM} um along x"


def li1_masters(layout):
    # standard cells placed in the top cell, the one with the fewest instances first
    top = layout.top_cell()
    counts = Counter(instance.cell_index for instance in top.each_inst())
    marker = layout.layer(*STANDARD_CELL)
    li1 = layout.layer(*LI1)
    masters = [layout.cell(index) for index in counts
               if not layout.cell(index).shapes(marker).is_empty() and not layout.cell(index).shapes(li1).is_empty()]
    return sorted(masters, key=lambda cell: (counts[cell.cell_index()], cell.name)), counts


def widen_li1(layout, dbu):
    # a shape of the top cell if it has any on li1, else one of a standard cell's master
    li1 = layout.layer(*LI1)
    top = layout.top_cell()
    masters, counts = li1_masters(layout)
    cells = [top] if not top.shapes(li1).is_empty() else masters
    grow = int(round(WIDEN_UM / dbu))
    for cell in cells:
        before = db.Region(cell.shapes(li1))
        for shape in sorted(cell.shapes(li1).each(), key=corner):
            original = shape.polygon
            shape.polygon = original.sized(grow, 0, 2)
            if not (before ^ db.Region(cell.shapes(li1))).is_empty():
                where = "the top cell" if cell == top else f"{cell.name} ({counts[cell.cell_index()]} instances)"
                return f"li1 shape of {where} at {original.bbox().to_dtype(dbu)} made {2 * WIDEN_UM} um wider"
            shape.polygon = original
    raise SystemExit("error: no li1 shape can be widened without being covered by another")


def rename_li1_label(layout, dbu):
    label = layout.layer(*LI1_LABEL)
    masters, counts = li1_masters(layout)
    for cell in masters:
        texts = sorted(cell.shapes(label).each(db.Shapes.STexts), key=corner)
        if texts:
            text = texts[0].text
            texts[0].text = db.Text(text.string + "_x", text.trans)
            return (f"li1 label '{text.string}' of {cell.name} ({counts[cell.cell_index()]} instances) at "
                    f"{text.trans.disp.to_dtype(dbu)} renamed")
    raise SystemExit("error: no standard cell has a li1 label")


def compare(earlier, later, log, threads):
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen([sys.executable, SCRIPT, earlier, later, "--threads", str(threads)],
                                   stdout=handle, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
    with open(log) as handle:
        output = handle.read()
    return process.returncode, output, time.monotonic() - start, usage.ru_maxrss / 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="finished GDS, which is only read")
    parser.add_argument("--work", required=True, help="folder for the copies and logs, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"error: no GDS at {args.gds}")
        return 2
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # name, edit of the copy, exit code and the start of a line that the comparison must print
    cases = [
        ("original against itself", None, 0, "changed masks: none"),
        ("met4 shape moved", move_met4, 1, f"FAIL met4 {MET4[0]}/{MET4[1]}: xor "),
        ("li1 shape widened", widen_li1, 1, f"FAIL li1 {LI1[0]}/{LI1[1]}: xor "),
        ("li1 label renamed", rename_li1_label, 1, f"FAIL li1 {LI1_LABEL[0]}/{LI1_LABEL[1]}: "),
    ]
    passed = failed = 0
    for number, (name, edit, wanted_code, wanted_line) in enumerate(cases, 1):
        later = args.gds
        if edit:
            layout = db.Layout()
            layout.read(args.gds)
            note = edit(layout, layout.dbu)
            later = os.path.join(args.work, f"case{number}.gds")
            layout.write(later)
            print(f"case {number}: {note}")
            del layout
        code, output, seconds, megabytes = compare(args.gds, later, os.path.join(args.work, f"case{number}.log"),
                                                   args.threads)
        lines = output.splitlines()
        ok = code == wanted_code and any(line.startswith(wanted_line) for line in lines)
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {code}, {seconds:.0f} s, {megabytes:.0f} MB peak")
        for line in lines:
            if line.startswith("FAIL") or line.startswith("PASS") or line.startswith("error"):
                print(f"    {line}")
        if not ok:
            print(f"    wanted exit {wanted_code} and a line starting '{wanted_line}'")
        if edit:
            os.remove(later)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
