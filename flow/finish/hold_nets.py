#!/usr/bin/env python3
"""Scratch DEF for routing the finishing stage's changed nets alone.

The router moves the wires of nets next to new cells, whatever their wire type
or flags. In the scratch DEF that this script writes, every net but the
changed ones becomes a special net whose wires are special wires of the same
shapes: the router takes those as fixed metal of other nets and routes only
the changed nets, which stay in NETS. The changed nets' routing is then taken
back into the stage's database (flow/finish/route.tcl).

A regular wire extends half its width past each end point; a special wire
ends flush. Each segment is therefore written with its end points moved out by
half the width, so that the metal is the same. Patches (RECT) become RECT
shapes of the special net (one 5 nm grid step taller where both sides are
odd, since the reader wants one even side), vias stay vias. Widths are the technology LEF's
default widths, which the one non-default rule of the layout repeats.

Usage:
  hold_nets.py hold --def IN.def --changed NETS.txt --lef TECH.lef --out SCRATCH.def
  hold_nets.py take --def ROUTED.def --into SPARES.def --changed NETS.txt --out ROUTED_SPARES.def
The second form writes the spares' DEF with the routing of the changed nets
from the routed scratch DEF, which the stage's next session reads.
"""

import argparse
import re
import sys


def layer_widths(lef_path):
    """Default width of each routing layer in microns, from the technology LEF."""
    widths = {}
    text = open(lef_path).read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not found:
                raise SystemExit(f"hold_nets: no WIDTH for routing layer {name} in {lef_path}")
            widths[name] = float(found[1])
    if not widths:
        raise SystemExit(f"hold_nets: no routing layer in {lef_path}")
    return widths


def split_section(text, name):
    """(head, entries, tail): the entries of a DEF section, each from '- ' to its ';'."""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"hold_nets: no {name} section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)
    if re.sub(r"\s", "", "".join(entries)) != re.sub(r"\s", "", body):
        raise SystemExit(f"hold_nets: could not read the {name} section whole")
    return text[:start.start()], entries, text[end.end():]


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def special_wiring(net, routing, widths, units):
    """Special wiring and RECT shapes for the regular wiring of one net."""
    paths, rects = [], []
    for element in re.split(r"\s(?=NEW\s)", routing.strip()):
        words = element.split(None, 2)
        if words[0] == "+":
            words = element.split(None, 3)[1:]
            if words[0] not in ("ROUTED", "FIXED"):
                raise SystemExit(f"hold_nets: {net}: cannot hold wiring of kind {words[0]}")
        elif words[0] != "NEW":
            raise SystemExit(f"hold_nets: {net}: unread wiring '{element[:60]}'")
        layer, rest = words[1], words[2] if len(words) > 2 else ""
        if layer not in widths:
            raise SystemExit(f"hold_nets: {net}: layer {layer} is no routing layer")
        width = round(widths[layer] * units)
        half = width // 2
        points, vias, point, patches = [], [], None, 0
        for x, y, ext, rx1, ry1, rx2, ry2, word in TOKEN.findall(rest):
            if x:
                px = point[0] if x == "*" else int(x)
                py = point[1] if y == "*" else int(y)
                point = (px, py)
                points.append((px, py, int(ext) if ext else half))
            elif rx1:
                if point is None:
                    raise SystemExit(f"hold_nets: {net}: a patch without its point")
                patches += 1
                rects.append((layer, point[0] + int(rx1), point[1] + int(ry1), point[0] + int(rx2), point[1] + int(ry2)))
            elif word == "TAPER":
                continue
            elif word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                raise SystemExit(f"hold_nets: {net}: cannot hold wiring with {word}")
            else:
                if point is None:
                    raise SystemExit(f"hold_nets: {net}: a via without its point")
                vias.append((point, word))
        if len(points) >= 2:
            if len(vias) > 0 and vias[0][0] != points[-1][:2]:
                raise SystemExit(f"hold_nets: {net}: a via inside a path")
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if x1 == x2 and y1 == y2:
                    continue
                if x1 != x2 and y1 != y2:
                    raise SystemExit(f"hold_nets: {net}: a diagonal segment")
                if x1 == x2:
                    low, high = sorted([(y1, e1), (y2, e2)])
                    paths.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
                else:
                    low, high = sorted([(x1, e1), (x2, e2)])
                    paths.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
        elif len(points) == 1 and not vias and not patches:
            raise SystemExit(f"hold_nets: {net}: a wire of one point")
        for (x, y), name in vias:
            paths.append(f"{layer} 0 ( {x} {y} ) {name}")
    return paths, rects


def take(args):
    """The spares' DEF with the changed nets' entries of the routed scratch DEF in place of their own."""
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    routed_text = open(args.def_file).read()
    routed_head, routed_nets, _ = split_section(routed_text, "NETS")
    routed = {entry.split()[1]: entry for entry in routed_nets if entry.split()[1] in changed}
    unrouted = sorted(name for name, entry in routed.items() if "+ ROUTED" not in entry)
    if len(routed) != len(changed) or unrouted:
        raise SystemExit(f"take: {len(routed)} of {len(changed)} changed nets found, unrouted: {', '.join(unrouted[:5])}")
    text = open(args.into).read()
    head, nets, tail = split_section(text, "NETS")
    vias = [re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", part, re.M | re.S) for part in (routed_head, head)]
    if (vias[0] and vias[0][0]) != (vias[1] and vias[1][0]):
        raise SystemExit("take: the routed scratch DEF has vias that the spares' DEF does not")
    # cells that the router's antenna cure added (diodes) join the layout
    _, routed_cells, _ = split_section(routed_text, "COMPONENTS")
    cells_head, cells, cells_tail = split_section(head, "COMPONENTS")
    known = {entry.split()[1] for entry in cells}
    added = [entry for entry in routed_cells if entry.split()[1] not in known]
    if added:
        head = (cells_head + f"COMPONENTS {len(cells) + len(added)} ;\n"
                + "".join(entry.strip("\n") + "\n" for entry in cells + added) + "END COMPONENTS\n" + cells_tail)
    out, swapped = [], 0
    for entry in nets:
        name = entry.split()[1]
        if name in routed:
            entry = routed[name]
            swapped += 1
        out.append(entry.strip("\n") + "\n")
    if swapped != len(changed):
        raise SystemExit(f"take: {swapped} of {len(changed)} changed nets are in the spares' DEF")
    number = re.search(r"^NETS (\d+) ;", text, re.M)[1]
    with open(args.out, "w") as handle:
        handle.write(head + f"NETS {number} ;\n" + "".join(out) + "END NETS\n" + tail)
    print(f"take: the routing of {swapped} nets taken into the spares' DEF, and {len(added)} cells added by the router: "
          + " ".join(entry.split()[1] for entry in added))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["hold", "take"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--into", help="take: the spares' DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "take":
        if not args.into:
            parser.error("take needs --into")
        return take(args)
    if not args.lef:
        parser.error("hold needs --lef")

    widths = layer_widths(args.lef)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    head, nets, tail = split_section(text, "NETS")
    special_head, specials, between = split_section(head, "SPECIALNETS")

    kept, held, found = [], [], set()
    for entry in nets:
        name = entry.split()[1]
        if name in changed:
            kept.append(entry)
            found.add(name)
            continue
        at = entry.find("+ ROUTED")
        at = entry.find("+ FIXED") if at < 0 else at
        header = entry[:at] if at >= 0 else entry.rstrip().rstrip(";")
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header).rstrip()
        lines = [header]
        if at >= 0:
            routing = entry[at:].rstrip().rstrip(";")
            paths, rects = special_wiring(name, routing, widths, units)
            for number, path in enumerate(paths):
                lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {path}")
            for layer, x1, y1, x2, y2 in rects:
                # The reader takes a special RECT with one even side only:
                # an odd patch grows by one step of the 5 nm grid upwards.
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    y2 += 5
                lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        held.append("\n".join(lines) + " ;")
    missing = changed - found
    if missing:
        raise SystemExit(f"hold_nets: changed nets not in the DEF: {', '.join(sorted(missing)[:5])}")

    out = [special_head, f"SPECIALNETS {len(specials) + len(held)} ;\n"]
    out += [entry.strip("\n") + "\n" for entry in specials]
    out += [entry + "\n" for entry in held]
    out += ["END SPECIALNETS\n", between, f"NETS {len(kept)} ;\n"]
    out += [entry.strip("\n") + "\n" for entry in kept]
    out += ["END NETS\n", tail]
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} nets left to route")


if __name__ == "__main__":
    sys.exit(main())
