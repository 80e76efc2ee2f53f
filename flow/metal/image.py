#!/usr/bin/env python3
"""Picture of a metal-only change: met1 to met3 around it, with the metal that differs from the earlier GDS on top."""

import argparse
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    print("error: no klayout module, run with $PYTHON_EXE", file=sys.stderr)
    sys.exit(2)

# drawn and fill datatypes of met1 to met3 and their cuts
SHOWN = {"met1": ["68/20", "36/28"], "met2": ["69/20", "41/28"], "met3": ["70/20", "34/28"],
         "mcon": ["67/44"], "via": ["68/44"], "via2": ["69/44"]}
COLORS = {"met1": 0xb0b8d8, "met2": 0xd8b0b0, "met3": 0xb0d0b0, "mcon": 0x9090a0, "via": 0xa09090,
          "via2": 0x90a090}
# the changed metal is drawn this much wider, so that it shows at the window's scale
WIDEN_UM = 0.3
CHANGED = (1000, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--earlier", required=True)
    parser.add_argument("--later", required=True)
    parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1200)
    args = parser.parse_args()
    x0, y0, x1, y1 = (float(value) for value in args.box.split(","))

    earlier = db.Layout()
    earlier.read(args.earlier)
    view = lay.LayoutView()
    view.load_layout(args.later, True)
    later = view.active_cellview().layout()
    box = db.DBox(x0, y0, x1, y1)
    clip = db.Region(db.Box(box.to_itype(later.dbu)))

    # the metal that the change added or took away, over the window
    changed = db.Region()
    for pairs in SHOWN.values():
        for pair in pairs:
            layer, datatype = (int(value) for value in pair.split("/"))
            regions = []
            for layout in (earlier, later):
                index = layout.find_layer(layer, datatype)
                top = layout.top_cells()[0]
                regions.append(db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
                               if index is not None else db.Region())
            changed += (regions[0] ^ regions[1]) & clip
    marker = later.layer(*CHANGED)
    later.top_cells()[0].shapes(marker).insert(changed.merged().sized(round(WIDEN_UM / later.dbu)))

    view.clear_layers()
    for name, pairs in SHOWN.items():
        for pair in pairs:
            node = lay.LayerPropertiesNode()
            node.source = f"{pair}@1"
            node.fill_color = COLORS[name]
            node.frame_color = COLORS[name]
            node.dither_pattern = 2 if pair.endswith("/28") else 1
            node.transparent = True
            view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{CHANGED[0]}/{CHANGED[1]}@1"
    node.fill_color = 0xe01010
    node.frame_color = 0x600000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    height = round(args.pixels * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.pixels, height)
    print(f"image: {args.out}, {changed.count()} changed shapes, {changed.area() * later.dbu ** 2:.3f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
