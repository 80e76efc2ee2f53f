#!/usr/bin/env python3
"""compare_masks.py on a small block against copies with one change each, and on files that can't be compared."""

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "compare_masks.py")


def um(value):
    return int(round(value * 1000))


def box(left, bottom, right, top):
    return db.Box(um(left), um(bottom), um(right), um(top))


def label(string, x, y, rotation=0):
    return db.Text(string, db.Trans(rotation, False, db.Vector(um(x), um(y))))


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def block():
    # a gate placed three times (once rotated), a via placed in a row, a fill cell, a cell that holds only a
    # label, and wires and labels of the top cell on most layers
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    gate = layout.create_cell("gate")
    via = layout.create_cell("via_m1m2")
    fill = layout.create_cell("fill")
    tag = layout.create_cell("tag")

    def shapes(cell, layer, datatype):
        return cell.shapes(layout.layer(layer, datatype))

    shapes(gate, 81, 4).insert(box(0, 0, 1.38, 2.72))
    shapes(gate, 64, 20).insert(box(-0.19, 1.305, 1.57, 2.91))
    shapes(gate, 65, 20).insert(box(0.35, 0.3, 1.0, 0.9))
    shapes(gate, 66, 20).insert(box(0.6, 0.1, 0.75, 2.5))
    shapes(gate, 67, 20).insert(box(0.2, 0.3, 0.5, 2.4))
    shapes(gate, 67, 5).insert(label("A", 0.35, 1.2))
    shapes(gate, 67, 44).insert(box(0.26, 1.1, 0.43, 1.27))
    shapes(gate, 68, 20).insert(box(0, -0.24, 1.38, 0.24))
    shapes(gate, 68, 5).insert(label("VGND", 0.7, 0))
    shapes(via, 68, 20).insert(box(-0.16, -0.13, 0.16, 0.13))
    shapes(via, 68, 44).insert(box(-0.075, -0.075, 0.075, 0.075))
    shapes(via, 69, 20).insert(box(-0.13, -0.16, 0.13, 0.16))
    for x in range(20):
        shapes(fill, 51, 28).insert(box(60 + 3 * x, 50, 62 + 3 * x, 52))
        shapes(fill, 36, 28).insert(box(60 + 3 * x, 55, 62 + 3 * x, 57))
    shapes(tag, 72, 5).insert(label("ID", 0, 0))

    for x, y, rotation in ((10, 10, 0), (20, 10, 0), (40, 30, 2)):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(rotation, False, db.Vector(um(x), um(y)))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(um(30), um(20))), db.Vector(um(1), 0),
                                db.Vector(0, um(1)), 5, 1))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
    top.insert(db.CellInstArray(tag.cell_index(), db.Trans(db.Vector(um(90), um(90)))))

    shapes(top, 235, 4).insert(box(0, 0, 150, 100))
    shapes(top, 67, 20).insert(box(5, 60, 5.5, 70))
    shapes(top, 69, 20).insert(box(29.8, 15, 30.2, 40))
    shapes(top, 69, 16).insert(box(29.8, 39, 30.2, 40))
    shapes(top, 69, 5).insert(label("grant", 30, 39.5))
    shapes(top, 70, 20).insert(box(5, 80, 140, 80.3))
    shapes(top, 71, 20).insert(box(50, 5, 51.6, 95))
    shapes(top, 71, 20).insert(box(70, 5, 71.6, 95))
    shapes(top, 72, 20).insert(box(5, 45, 145, 48.2))
    shapes(top, 72, 16).insert(box(5, 45, 8.2, 48.2))
    shapes(top, 72, 5).insert(label("VDD", 6.6, 46.6))
    return layout


def write(layout, path):
    layout.write(path)
    return path


def top_shape(layout, layer, datatype, index=0):
    shapes = layout.top_cell().shapes(layout.layer(layer, datatype))
    return sorted(shapes.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))[index]


def moved(layer, datatype, dx):
    def edit(layout):
        shape = top_shape(layout, layer, datatype)
        shape.transform(db.Trans(db.Vector(um(dx), 0)))
    return edit


def widened(layer, datatype, cell_name=None):
    def edit(layout):
        cell = layout.cell(cell_name) if cell_name else layout.top_cell()
        shape = next(iter(cell.shapes(layout.layer(layer, datatype)).each(db.Shapes.SBoxes)))
        shape.box = shape.box.enlarged(db.Vector(um(0.05), 0))
    return edit


def added(layer, datatype, shape, cell_name=None):
    def edit(layout):
        cell = layout.cell(cell_name) if cell_name else layout.top_cell()
        cell.shapes(layout.layer(layer, datatype)).insert(shape)
    return edit


def relabelled(layer, datatype, cell_name=None, string=None, dx=0, rotation=None):
    def edit(layout):
        cell = layout.cell(cell_name) if cell_name else layout.top_cell()
        shape = next(iter(cell.shapes(layout.layer(layer, datatype)).each(db.Shapes.STexts)))
        text = shape.text
        trans = db.Trans(text.trans.rot if rotation is None else rotation, False,
                         text.trans.disp + db.Vector(um(dx), 0))
        shape.text = db.Text(string or text.string, trans)
    return edit


def tag_moved(layout):
    tag = layout.cell("tag").cell_index()
    for instance in layout.top_cell().each_inst():
        if instance.cell_index == tag:
            instance.transform(db.Trans(db.Vector(um(1), 0)))


def flattened(layout):
    layout.top_cell().flatten(True)


def second_top(layout):
    layout.create_cell("spare").shapes(layout.layer(68, 20)).insert(box(0, 0, 1, 1))


def fine_grid(layout):
    layout.dbu = 0.0005


def kit_pairs():
    # every pair of the kit's layer properties and LEF/DEF layer map and of the platform's technology
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    sources = {
        os.path.join(pdk, "sky130A/libs.tech/klayout/tech/sky130A.lyp"): r"<source>(\d+)/(\d+)@\d+</source>",
        os.path.join(pdk, "sky130A/libs.tech/klayout/tech/sky130A.map"): r"^\S+\s+\S+\s+(\d+)\s+(\d+)\s*$",
        os.path.join(flow, "platforms/sky130hd/sky130hd.lyt"): r"'[^':]+ : (\d+)/(\d+)'",
    }
    pairs = set()
    for path, pattern in sources.items():
        if not os.path.isfile(path):
            return None, f"no layer table at {path}"
        with open(path) as handle:
            found = re.findall(pattern, handle.read(), re.M)
        if not found:
            return None, f"no layer pairs read from {path}"
        pairs.update((int(layer), int(datatype)) for layer, datatype in found)
    return pairs, f"{len(pairs)} pairs"


def every_pair(pairs):
    def edit(layout):
        for layer, datatype in sorted(pairs):
            layout.top_cell().shapes(layout.layer(layer, datatype)).insert(box(0, 0, 1, 1))
    return edit


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:

        def gds(name, *edits):
            layout = block()
            for edit in edits:
                edit(layout)
            return write(layout, os.path.join(folder, name + ".gds"))

        base = gds("base")
        text_file = os.path.join(folder, "text.gds")
        with open(text_file, "w") as handle:
            handle.write("not a layout\n")
        truncated = os.path.join(folder, "truncated.gds")
        with open(base, "rb") as source, open(truncated, "wb") as handle:
            handle.write(source.read(os.path.getsize(base) // 2))
        oasis = os.path.join(folder, "oasis.gds")
        options = db.SaveLayoutOptions()
        options.format = "OASIS"
        block().write(oasis, options)

        pairs, pairs_note = kit_pairs()
        if pairs is None:
            kit = ("every pair of the kit's layer tables", None, 0, pairs_note)
        else:
            kit_gds = gds("kit", every_pair(pairs))
            kit = (f"every pair of the kit's layer tables ({pairs_note})", [kit_gds, kit_gds], 0,
                   r"\nPASS")

        # the met2 wire of the top cell is 0.4 um wide, the met4 straps 1.6 um
        cases = [
            ("identical files", [base, base], 0, r"changed masks: none\n(.*\n)*PASS: no mask differs but mcon, "
             r"met1, via, met2, via2, met3"),
            ("met2 wire 1 um longer", [base, gds("met2", added(69, 20, box(29.8, 40, 30.2, 41)))], 0,
             r"\n69/20\s+met2\s+may change\s+0\.400000\s+1\s+0\n(.*\n)*  met2\s+0\.400000 um2  may change\s+69/20\n"
             r"(.*\n)*PASS"),
            ("met2 label renamed", [base, gds("met2_label", relabelled(69, 5, string="grant_n"))], 0,
             r"\n69/5\s+met2\s+may change\s+0\.000000\s+0\s+2\n(.*\n)*PASS"),
            ("met2 wire 1 um longer, no mask may change",
             [base, os.path.join(folder, "met2.gds"), "--may-change", "none"], 1,
             r"FAIL met2 69/20: xor 0\.400000 um2 in 1 polygons within \(29\.800, 40\.000; 30\.200, 41\.000\)"),
            ("met4 strap moved by 0.5 um", [base, gds("met4", moved(71, 20, 0.5))], 1,
             r"FAIL met4 71/20: xor 90\.000000 um2 in 2 polygons within \(50\.000, 5\.000; 52\.100, 95\.000\)"),
            ("met4 strap moved, met4 may change",
             [base, os.path.join(folder, "met4.gds"), "--may-change", "met1,met4"], 0, r"  met4\s+90\.000000 um2"),
            ("li1 wire of the top cell 0.1 um wider", [base, gds("li1_top", widened(67, 20))], 1,
             r"FAIL li1 67/20: xor 1\.000000 um2 in 2 polygons"),
            ("poly of the gate 0.1 um wider", [base, gds("poly_gate", widened(66, 20, "gate"))], 1,
             r"  gate: 66/20\n(.*\n)*FAIL poly 66/20: xor 0\.720000 um2 in 6 polygons"),
            ("met4 fill square added in the fill cell", [base, gds("met4_fill", added(51, 28, box(5, 5, 7, 7),
                                                                                      "fill"))], 1,
             r"FAIL met4 51/28: xor 4\.000000 um2 in 1 polygons"),
            ("li1 label of the gate moved", [base, gds("li1_label", relabelled(67, 5, "gate", dx=0.1))], 1,
             r"FAIL li1 67/5: 6 labels differ, first 'A' at \(10\.350, 11\.200\) only in the earlier"),
            ("met5 label renamed", [base, gds("met5_label", relabelled(72, 5, string="VPWR"))], 1,
             r"FAIL met5 72/5: 2 labels differ, first 'VDD' at \(6\.600, 46\.600\) only in the earlier"),
            ("met5 label turned", [base, gds("met5_turned", relabelled(72, 5, rotation=1))], 1,
             r"FAIL met5 72/5: 2 labels differ"),
            ("cell with a met5 label moved", [base, gds("tag", tag_moved)], 1,
             r"  block: instances\n(.*\n)*FAIL met5 72/5: 2 labels differ, first 'ID' at \(90\.000, 90\.000\)"),
            ("the same shapes and labels, flattened", [base, gds("flat", flattened)], 0,
             r"cells: 5 in the earlier, 1 in the later, 4 only in the earlier, 0 only in the later, 1 differ\n"
             r"(.*\n)*changed masks: none\n(.*\n)*PASS"),
            ("unknown layer 68/28", [base, gds("unknown", added(68, 28, box(1, 1, 2, 2)))], 1,
             r"\n68/28\s+\?\s+frozen\s+1\.000000\s+1\s+0\n(.*\n)*FAIL 68/28: no sky130 layer"),
            ("unknown layer in both files", [os.path.join(folder, "unknown.gds")] * 2, 1,
             r"FAIL 68/28: no sky130 layer(.*\n)*FAIL: 0 pairs of masks that must not change differ, 1 pairs"),
            kit,
            ("missing GDS", [base, os.path.join(folder, "none.gds")], 2, r"error: no GDS at"),
            ("text file", [text_file, base], 2, r"error: .* can't be read as GDS"),
            ("truncated GDS", [base, truncated], 2, r"error: .* can't be read as GDS"),
            ("OASIS file named .gds", [base, oasis], 2, r"error: .* can't be read as GDS"),
            ("two top cells", [base, gds("tops", second_top)], 2, r"has 2 top cells"),
            ("database units differ", [base, gds("fine", fine_grid)], 2, r"error: database units differ"),
            ("unknown mask in --may-change", [base, base, "--may-change", "met1,metal2"], 2,
             r"error: --may-change met1,metal2: no mask metal2"),
        ]
        for name, args, wanted_code, wanted_text in cases:
            if args is None:
                failed += 1
                print(f"FAIL {name}: {wanted_text}")
                continue
            code, output = run(*args)
            found = re.search(wanted_text, output)
            if code == wanted_code and found:
                passed += 1
                print(f"ok   {name}: exit {code}")
                for line in output.splitlines():
                    if line.startswith("FAIL ") or line.startswith("error: "):
                        print("     " + line)
            else:
                failed += 1
                print(f"FAIL {name}: exit {code}, wanted {wanted_code} and /{wanted_text}/")
                print(output)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
