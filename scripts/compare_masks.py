#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of the block, for a change that may touch some masks only.

Every layer and datatype in either file is XORed over the flattened top cell, and its labels are compared.
Exits 0 when only the masks given with --may-change differ, 1 when any other mask differs or a layer has no
sky130 name, and 2 when the files can't be compared.
"""

import argparse
import os
import sys
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    print("error: no klayout module, run with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

# The pairs of the kit's KLayout layer properties and LEF/DEF layer map and of the platform's KLayout technology,
# each under the mask that it goes into. The foundry's mask layers (cmm1, cviam and the like, with their fill,
# add and drop purposes) stand under the drawn layer that they are made from.
MASKS = {
    "prBoundary": "235/4 235/0 235/250 235/252 236/0",
    "nwell": "64/20 64/16 64/5 84/23 109/44 21/0 109/43 109/42",
    "pwell": "64/44 122/16 122/5 64/59 64/13 64/14",
    "pwelliso": "44/16 44/5",
    "dnwell": "64/18 110/20 48/0 110/21 110/22",
    "vhvi": "74/21",
    "diff": "65/20 65/13 65/14 65/16 65/6 65/23 65/4 65/8 22/20 23/0 22/21 22/22 23/28 22/24 22/23",
    "tap": "65/44 65/48 65/41 65/60 65/5",
    "psdm": "94/20 31/20 32/0 31/21 31/22",
    "nsdm": "93/44 29/20 30/0 29/21 29/22",
    "poly": "66/20 66/16 66/13 66/14 66/9 66/5 66/4 66/25 66/15 66/23 66/83 33/44 28/0 33/43 33/42 28/28 33/24",
    "ldntm": "11/44 11/20 11/0",
    "lvtn": "125/44 25/44 25/0 25/43 25/42",
    "hvtp": "78/44 88/44 97/0 97/43 97/42",
    "hvtr": "18/20 98/44 98/0 98/43 98/42",
    "tunm": "80/20 96/20 20/0 96/21 96/22",
    "hvntm": "125/20 38/20 39/0 38/21 38/22",
    "lvom": "45/20 46/0 45/21 45/22",
    "onom": "87/44 88/0 87/43 87/42",
    "ntm": "26/20 27/0 26/21 26/22",
    "pdm": "104/44 37/0 104/43 104/42",
    "licon1": "66/44 66/60 66/58 66/41 106/44 43/0 106/43 106/42",
    "npc": "95/20 44/20 49/0 44/43 44/42",
    "li1": "67/20 67/16 67/13 67/14 67/5 67/23 67/4 67/10 67/15 67/25 115/44 56/0 115/43 115/42 56/28",
    "mcon": "67/44 67/60 67/48 67/41",
    "met1": "68/20 68/13 68/14 68/16 68/5 68/23 68/4 68/10 68/15 68/25 68/32 68/33 68/34 68/35 68/36 68/37 "
            "68/38 68/39 68/88 68/89 68/90 68/91 68/92 68/93 62/20 36/0 62/21 62/22 36/28 62/24",
    "via": "68/44 68/60 68/41 68/58 68/48 105/20 40/0 105/21 105/22",
    "met2": "69/20 69/13 69/14 69/16 69/5 69/23 69/4 69/10 69/15 69/25 69/32 69/33 69/34 69/35 69/36 69/37 "
            "69/38 69/39 69/88 69/89 69/90 69/91 69/92 69/93 105/44 41/0 105/43 105/42 41/28 105/52",
    "via2": "69/44 69/60 69/58 69/48 69/41 108/20 44/0 108/21 108/22",
    "met3": "70/20 70/13 70/14 70/16 70/5 70/23 70/4 70/10 70/15 70/17 70/25 70/32 70/33 70/34 70/35 70/36 "
            "70/37 70/38 70/39 70/88 70/89 70/90 70/91 70/92 70/93 107/20 34/0 107/21 107/22 34/28 107/24",
    "via3": "70/44 70/60 70/48 70/41 112/20 50/0 112/21 112/22",
    "met4": "71/20 71/13 71/14 71/16 71/5 71/23 71/4 71/10 71/15 71/17 71/25 71/32 71/33 71/34 71/35 71/36 "
            "71/37 71/38 71/39 71/88 71/89 71/90 71/91 71/92 71/93 51/0 112/43 112/42 51/28 112/4",
    "via4": "71/44 71/60 71/48 71/41 117/20 58/0 117/21 117/22",
    "met5": "72/20 72/13 72/14 72/16 72/5 72/23 72/4 72/10 72/15 72/17 72/25 72/32 72/33 72/34 72/35 72/36 "
            "72/37 72/38 72/39 72/88 72/89 72/90 72/91 72/92 72/93 59/0 59/28 117/4",
    "capm": "89/44 101/44 35/0 101/43 101/42",
    "capm2": "97/44",
    "nsm": "61/20 22/0",
    "pad": "76/20 76/5 76/16 99/0",
    "rdl": "74/20 74/16 74/5 74/13 74/14 74/15 89/32 89/33 89/34 89/35 89/36 89/37 89/38 89/39 74/88 74/89 "
           "74/90 74/91 74/92 74/93 93/0",
    "ubm": "127/21 100/0",
    "bump": "127/22 101/0",
    "rpm": "86/20 53/44 96/0 53/43 53/42",
    "rrpm": "102/20 102/0",
    "urpm": "79/20",
    "hvi": "75/20",
    "ncm": "92/44 96/44 17/0",
    "pmm": "85/44 91/44",
    "pmm2": "77/20 94/0",
    "npn": "82/20 82/5",
    "pnp": "82/44 82/59",
    "capacitor": "82/64",
    "inductor": "82/24 82/25 82/26 82/27 82/28",
    "areaid": "81/14 81/15 81/17 81/125 81/1 81/2 81/3 81/19 81/11 81/10 81/12 81/53 81/23 81/4 81/50 81/51 "
              "81/52 81/54 81/13 81/57 81/60 81/81 81/101 81/63 81/27 81/6 81/7 81/8 81/79",
    "padCenter": "81/20",
    "overlap": "90/20 90/4",
    "target": "76/44",
    "prune": "84/44",
    "blanking": "124/40",
    "text": "83/44",
    "marker": "83/6 83/7",
    "r1c": "201/20",
    "v20": "74/22",
    # The DEF reader's placement blockages and regions have names only, and the stream-out numbers them 14/0
    # and 15/0 in the flow's GDS. They go into no mask but are held like the base layers.
    "PLACEMENT_BLK": "14/0",
    "REGIONS": "15/0",
}

MAY_CHANGE = "mcon,met1,via,met2,via2,met3"


def pair_masks():
    masks = {}
    for mask, pairs in MASKS.items():
        for pair in pairs.split():
            layer, datatype = pair.split("/")
            masks[(int(layer), int(datatype))] = mask
    return masks


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_layout(path):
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
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def um(value, dbu):
    return f"{value * dbu:.3f}"


class Library:
    """Cell-by-cell differences of the two hierarchies, with cells matched by name."""

    def __init__(self, files):
        self.only = ([], [])
        self.shapes = {}
        self.texts = {}
        self.instances = {}
        self.cell = None
        self.pair = None

        diff = db.LayoutDiff()
        diff.on_cell_in_a_only = lambda cell: self.only[0].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.only[1].append(cell.name)
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "path", "box", "edge", "edge_pair"):
            setattr(diff, f"on_begin_{kind}_differences", self.shape_differences)
        diff.on_begin_text_differences = self.text_differences
        diff.on_instance_in_a_only = lambda instance, properties: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance(1, instance)
        diff.compare(files[0].top, files[1].top, db.LayoutDiff.Verbose)

    def begin_cell(self, first, second):
        self.cell = (first or second).name

    def begin_layer(self, info, first, second):
        self.pair = (info.layer, info.datatype)

    def shape_differences(self, *args):
        self.shapes.setdefault(self.cell, set()).add(self.pair)

    def text_differences(self, *args):
        self.texts.setdefault(self.cell, set()).add(self.pair)
        self.shape_differences()

    def instance(self, side, instance):
        self.instances.setdefault(self.cell, (set(), set()))[side].add(instance.cell_index)

    def changed(self):
        return sorted(set(self.shapes) | set(self.instances))

    def same_texts(self, pair, files):
        # The flattened texts of a pair are the same when both files have the pair, no cell differs in its
        # texts, and no instance that differs holds any of them. Only otherwise are they compared flat.
        if any(pair not in file.indexes for file in files):
            return False
        if any(pair in texts for texts in self.texts.values()):
            return False
        for side, file in enumerate(files):
            index = file.indexes[pair]
            holders = set()
            for cell in file.layout.each_cell():
                if not cell.shapes(index).is_empty() and holds_text(cell.shapes(index)):
                    holders.add(cell.cell_index())
                    holders.update(cell.caller_cells())
            if any(holders & children[side] for children in self.instances.values()):
                return False
        return True


class File:

    def __init__(self, path, store):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.store = store
        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index

    def region(self, pairs):
        region = db.Region()
        for pair in pairs:
            if pair in self.indexes:
                region += db.Region(self.top.begin_shapes_rec(self.indexes[pair]), self.store)
        return region

    def texts(self, pair):
        found = Counter()
        if pair not in self.indexes:
            return found
        shapes = self.top.begin_shapes_rec(self.indexes[pair])
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y, text.trans.rot, text.size)] += 1
            shapes.next()
        return found


def holds_text(shapes):
    for _ in shapes.each(db.Shapes.STexts):
        return True
    return False


def pair_name(pair):
    return f"{pair[0]}/{pair[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier", help="GDS of the earlier release")
    parser.add_argument("later", help="GDS of the later release")
    parser.add_argument("--may-change", default=MAY_CHANGE, metavar="MASKS",
                        help=f"masks that may differ, separated by commas, or none (default {MAY_CHANGE})")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    masks = pair_masks()
    may_change = set() if args.may_change == "none" else set(args.may_change.split(","))
    unknown = sorted(may_change - set(MASKS))
    if unknown:
        fail(f"--may-change {args.may_change}: no mask {', '.join(unknown)}")

    store = db.DeepShapeStore()
    store.threads = args.threads
    files = (File(args.earlier, store), File(args.later, store))
    dbus = [file.layout.dbu for file in files]
    if abs(dbus[0] - dbus[1]) > 1e-9:
        fail(f"database units differ: {dbus[0]:g} um in {args.earlier}, {dbus[1]:g} um in {args.later}")
    dbu = dbus[0]
    for label, file in zip(("earlier", "later"), files):
        print(f"{label:8} {file.path}  top {file.top.name}  {file.layout.cells()} cells  dbu {dbu:g} um")

    library = Library(files)

    # every pair, XORed and its labels compared
    print(f"\n{'pair':8} {'mask':14} {'status':10} {'xor_um2':>14} {'polygons':>9} {'labels':>7}")
    pairs = sorted(set(files[0].indexes) | set(files[1].indexes))
    changed = {}
    failures = []
    frozen_pairs = 0
    for pair in pairs:
        mask = masks.get(pair)
        name = mask or "?"
        status = "may change" if mask in may_change else "frozen"
        difference = files[0].region([pair]) ^ files[1].region([pair])
        area = difference.area()
        polygons = difference.count()

        labels = 0
        first_label = ""
        if not library.same_texts(pair, files):
            texts = [file.texts(pair) for file in files]
            only = (texts[0] - texts[1], texts[1] - texts[0])
            labels = sum(only[0].values()) + sum(only[1].values())
            side = 0 if only[0] else 1
            if labels:
                string, x, y, _, _ = min(only[side])
                first_label = (f"first '{string}' at ({um(x, dbu)}, {um(y, dbu)}) only in the "
                               f"{('earlier', 'later')[side]}")

        print(f"{pair_name(pair):8} {name:14} {status:10} {area * dbu * dbu:14.6f} {polygons:9d} {labels:7d}",
              flush=True)
        if mask is None:
            failures.append(f"FAIL {pair_name(pair)}: no sky130 layer of that number")
        if not (area or polygons or labels):
            continue
        changed.setdefault(name, []).append(pair)
        if mask is None or mask in may_change:
            continue
        frozen_pairs += 1
        if area or polygons:
            box = difference.bbox()
            failures.append(f"FAIL {name} {pair_name(pair)}: xor {area * dbu * dbu:.6f} um2 in {polygons} polygons "
                            f"within ({um(box.left, dbu)}, {um(box.bottom, dbu)}; {um(box.right, dbu)}, "
                            f"{um(box.top, dbu)})")
        if labels:
            failures.append(f"FAIL {name} {pair_name(pair)}: {labels} labels differ, {first_label}")

    # cells matched by name, to show where a difference comes from
    print(f"\ncells: {files[0].layout.cells()} in the earlier, {files[1].layout.cells()} in the later, "
          f"{len(library.only[0])} only in the earlier, {len(library.only[1])} only in the later, "
          f"{len(library.changed())} differ")
    for side, label in ((0, "earlier"), (1, "later")):
        if library.only[side]:
            print(f"  only in the {label}: {' '.join(sorted(library.only[side]))}")
    for cell in library.changed():
        parts = [pair_name(pair) for pair in sorted(library.shapes.get(cell, ()))]
        if cell in library.instances:
            parts.append("instances")
        print(f"  {cell}: {' '.join(parts)}")

    # each changed mask as the XOR of the union of its pairs
    print("\nchanged masks:" + ("" if changed else " none"))
    for name, found in sorted(changed.items()):
        members = found if name == "?" else [pair for pair, mask in masks.items() if mask == name]
        area = (files[0].region(members) ^ files[1].region(members)).area() * dbu * dbu
        status = "may change" if name in may_change else "frozen"
        print(f"  {name:14} {area:14.6f} um2  {status:10}  {' '.join(pair_name(pair) for pair in found)}")

    print()
    for line in failures:
        print(line)
    unnamed = sum(1 for pair in pairs if pair not in masks)
    if failures:
        print(f"FAIL: {frozen_pairs} pairs of masks that must not change differ, {unnamed} pairs have no name")
        return 1
    print(f"PASS: no mask differs but {', '.join(sorted(may_change, key=list(MASKS).index)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
