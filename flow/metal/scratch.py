#!/usr/bin/env python3
"""Scratch DEF of the metal-only stage's route, and the wiring on via3 and above put back after it.

The router cleans up a via3 that trimming left as a dangling stub, and merges the met4 segments that met at it, so
block takes each stub out of its net and puts blockages on its met3 and via3, and restore puts the stubs back and
gives the changed nets their wiring on via3 and above as the trimmed DEF has it, once the router is seen to have
left that metal as it was. The blockages on met4 and via3 take only the free space of those layers, because
blockages over the wires of held nets count as shorts in the route.
"""

import argparse
import re
import sys

import klayout.db as db

UPPER = ("via3", "met4", "via4", "met5")
# the widest spacing of met4 (its table) and of via3's cuts, in nm
SPACING = {"met4": 400, "via3": 200}


def fail(message):
    print(f"scratch: {message}", file=sys.stderr)
    sys.exit(1)


def read_tech(path):
    """default widths and the shapes of the technology LEF's vias (nm, about the via's point)"""
    text = open(path).read()
    widths, vias = {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width and re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            widths[name] = round(float(width.group(1)) * 1000)
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        layer, shapes = None, []
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        vias[name] = shapes
    if not widths or not vias:
        fail(f"{path} has no routing layers or no vias")
    return widths, vias


def read_generated(text, vias):
    """the DEF's own vias, drawn from their cut array and enclosures"""
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.findall(r"^\s*- .*?;\s*$", section.group(1) if section else "", re.M | re.S):
        name = entry.split()[1]
        if "+ VIARULE" not in entry:
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            shapes = [(layer, tuple(int(v) for v in box)) for layer, *box in rects]
            if not shapes:
                fail(f"via {name} of the DEF is neither generated nor drawn")
            vias[name] = shapes
            continue
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", entry):
            fail(f"via {name}: ORIGIN, OFFSET and PATTERN are not read")
        bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry).groups()
        size = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
        space = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
        enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * size[0] + (columns - 1) * space[0]
        height = rows * size[1] + (rows - 1) * space[1]
        box = (-width // 2, -height // 2, width - width // 2, height - height // 2)
        vias[name] = [(cut, box), (bottom, grown(box, enclosure[0], enclosure[1])),
                      (top, grown(box, enclosure[2], enclosure[3]))]


def grown(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")


def elements(entry):
    """the wiring elements of a DEF net entry, each as (text, layer, width or None, points, via, rect)"""
    at = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b", entry)
    if not at:
        return []
    wiring = entry[at.start():].rstrip().rstrip(";")
    found = []
    for text in re.split(r"\s+(?=NEW\s|\+ (?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\s)", wiring):
        words = text.split()
        if words[0] == "+" and words[1] in ("RECT", "POLYGON"):
            values = [int(v) for v in re.findall(r"-?\d+", text.split(None, 3)[3])]
            if words[1] == "POLYGON":
                fail(f"a special POLYGON is not read: '{text[:60]}'")
            found.append((text, words[2], None, [], None, tuple(values[:4])))
            continue
        body = text.split(None, 2 if words[0] == "NEW" else 3)[-1] if len(words) > 2 else ""
        layer = words[1] if words[0] == "NEW" else words[2]
        width = None
        rest = body
        first = rest.split(None, 1)
        if first and re.fullmatch(r"\d+", first[0]):
            width, rest = int(first[0]), first[1] if len(first) > 1 else ""
        rest = re.sub(r"\+ SHAPE \S+|\+ STYLE \d+|\+ MASK \d+|TAPER\b", " ", rest)
        points, last = [], None
        for x, y, _ in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", " ", rest)):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            points.append(last)
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        named = [word for word in re.sub(r"\([^)]*\)", " ", rest).split() if not word.startswith("RECT")]
        found.append((text, layer, width, points, named[0] if named else None,
                      tuple(int(v) for v in patch.groups()) if patch else None))
    return found


def bare(text):
    """an element's text without its NEW or + ROUTED and with single spaces"""
    return re.sub(r"^(NEW|\+ (ROUTED|FIXED|COVER|SHIELD)) ", "", " ".join(text.split()))


def shapes_of(element, widths, vias):
    """(layer, box) of the metal and cuts of one element"""
    text, layer, width, points, via, rect = element
    if not points:
        return [(layer, rect)]
    if rect:
        x, y = points[0]
        return [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))]
    out = []
    half = (width if width is not None else widths.get(layer, 0)) // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        out.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    if via:
        if via not in vias:
            fail(f"unknown via {via} in '{text[:60]}'")
        x, y = points[-1]
        out += [(shape_layer, (x + b[0], y + b[1], x + b[2], y + b[3])) for shape_layer, b in vias[via]]
    return out


def upper(element, vias):
    """an element on via3 or above, or a via that reaches via3"""
    _, layer, _, _, via, _ = element
    return layer in UPPER or (via is not None and any(shape_layer in UPPER for shape_layer, _ in vias.get(via, [])))


def net_entries(text, section):
    found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\n", text, re.M | re.S)
    if not found:
        fail(f"no {section} section")
    start = found.start(2)
    return [(start + m.start(), start + m.end(), m.group(0))
            for m in re.finditer(r"^\s*- .*?;\s*$", found.group(2), re.M | re.S)]


def read_stubs(path):
    stubs = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            net, element = line.rstrip("\n").split("\t")
            stubs.setdefault(net, []).append(element.strip())
    return stubs


def region(boxes):
    found = db.Region()
    for box in boxes:
        found.insert(db.Box(*box))
    found.merge()
    return found


def block(args):
    widths, vias = read_tech(args.lef)
    text = open(args.def_file).read()
    read_generated(text, vias)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    stubs = read_stubs(args.stubs)

    # the changed nets' reach: their wires and their cells' origins
    nets = net_entries(text, "NETS")
    points, instances, edits, taken = [], set(), [], {}
    for begin, end, entry in nets:
        name = entry.split()[1]
        if name not in changed:
            fail(f"{name} is routed in the scratch DEF but is no changed net")
        at = entry.find("+ ROUTED")
        instances.update(i for i, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:at if at >= 0 else None]))
        parts = elements(entry)
        for part in parts:
            points += part[3]
        if name in stubs:
            kept = [part for part in parts if bare(part[0]) not in stubs[name]]
            removed = [part for part in parts if bare(part[0]) in stubs[name]]
            if len(removed) != len(stubs[name]):
                fail(f"{name}: {len(removed)} of its {len(stubs[name])} stub elements found")
            taken[name] = removed
            body = "\n".join(("      + ROUTED " if n == 0 else "      NEW ") + bare(part[0])
                             for n, part in enumerate(kept))
            edits.append((begin, end, entry[:at].rstrip() + "\n" + body + " ;"))
    for line in re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1).splitlines():
        words = line.split()
        if len(words) > 2 and words[1] in instances:
            origin = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if origin:
                points.append((int(origin.group(1)), int(origin.group(2))))
    missing = set(stubs) - set(taken)
    if missing:
        fail(f"stubs of nets not in the scratch DEF: {', '.join(sorted(missing))}")
    margin = round(args.margin * 1000)
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    area = db.Box(max(die[0], min(p[0] for p in points) - margin), max(die[1], min(p[1] for p in points) - margin),
                  min(die[2], max(p[0] for p in points) + margin), min(die[3], max(p[1] for p in points) + margin))

    # every met4 and via3 shape in reach, of every net, the held ones and the supplies included
    occupied = {"met4": [], "via3": []}
    for section in ("SPECIALNETS", "NETS"):
        for _, _, entry in net_entries(text, section):
            stub_texts = stubs.get(entry.split()[1], [])
            for part in elements(entry):
                if bare(part[0]) in stub_texts:
                    continue
                for layer, box in shapes_of(part, widths, vias):
                    if layer in occupied and db.Box(*box).overlaps(area.enlarged(1000, 1000)):
                        occupied[layer].append(box)
    blockages = []
    for layer in ("met4", "via3"):
        free = db.Region(area) - region(occupied[layer]).sized(SPACING[layer])
        boxes = free.decompose_trapezoids_to_region(db.TrapezoidDecompositionMode.TD_htrapezoids.to_i())
        blockages += [(layer, box) for box in boxes.each()]
    # the stubs' met3 and via3, which the route does not see as wire of their net
    for name, parts in taken.items():
        for part in parts:
            for layer, box in shapes_of(part, widths, vias):
                if layer in ("met3", "via3"):
                    blockages.append((layer, db.Polygon(db.Box(*box))))

    lines = []
    for layer, polygon in blockages:
        box = polygon.bbox()
        if not polygon.is_box():
            fail(f"a {layer} blockage is no rectangle: {polygon}")
        lines.append(f"    - LAYER {layer} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;")
    out, position = [], 0
    for begin, end, entry in sorted(edits):
        out += [text[position:begin], entry]
        position = end
    out.append(text[position:])
    text = "".join(out)
    section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.M | re.S)
    if section:
        text = (text[:section.start()] + f"BLOCKAGES {int(section.group(1)) + len(lines)} ;\n" + section.group(2)
                + "\n".join(lines) + "\nEND BLOCKAGES\n" + text[section.end():])
    else:
        at = re.search(r"^SPECIALNETS \d+ ;", text, re.M).start()
        text = text[:at] + f"BLOCKAGES {len(lines)} ;\n" + "\n".join(lines) + "\nEND BLOCKAGES\n" + text[at:]
    with open(args.out, "w") as handle:
        handle.write(text)
    counts = {layer: sum(1 for found, _ in blockages if found == layer) for layer in ("met3", "met4", "via3")}
    print(f"scratch: blockages over ({area.left / 1000:.2f}, {area.bottom / 1000:.2f}) to ({area.right / 1000:.2f}, "
          f"{area.top / 1000:.2f}) um: {counts['met4']} on met4, {counts['via3']} on via3 and {counts['met3']} "
          f"on met3; "
          f"{len(occupied['met4'])} met4 and {len(occupied['via3'])} via3 shapes kept clear; "
          + (", ".join(f"{len(parts)} stub elements of {name} taken out" for name, parts in sorted(taken.items()))
             or "no stubs"))
    return 0


def normal(parts, widths, vias):
    """the metal of elements on via3 and above as merged polygons by layer, for a comparison"""
    found = {}
    for part in parts:
        for layer, box in shapes_of(part, widths, vias):
            found.setdefault(layer, []).append(box)
    return {layer: sorted(str(p) for p in region(boxes).each()) for layer, boxes in found.items()}


def restore(args):
    widths, vias = read_tech(args.lef)
    text = open(args.def_file).read()
    before_text = open(args.before).read()
    read_generated(before_text, vias)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    stubs = read_stubs(args.stubs)
    before = {entry.split()[1]: entry for _, _, entry in net_entries(before_text, "NETS")
              if entry.split()[1] in changed}

    edits, lines = [], []
    for begin, end, entry in net_entries(text, "NETS"):
        name = entry.split()[1]
        if name not in changed:
            continue
        routed = elements(entry)
        old = elements(before[name]) if name in before else []
        stub_texts = stubs.get(name, [])
        old_upper = [part for part in old if upper(part, vias)]
        new_upper = [part for part in routed if upper(part, vias)]
        expected = [part for part in old_upper if bare(part[0]) not in stub_texts]
        if normal(expected, widths, vias) != normal(new_upper, widths, vias):
            fail(f"{name}: the router changed the wiring on via3 and above, which is not put back")
        if not old_upper and not stub_texts:
            continue
        routed_texts = {bare(part[0]) for part in routed}
        back = [bare(part[0]) for part in old_upper]
        back += [element for element in stub_texts if element not in back and element not in routed_texts]
        kept = [bare(part[0]) for part in routed if not upper(part, vias)]
        at = entry.find("+ ROUTED")
        body = "\n".join(("      + ROUTED " if n == 0 else "      NEW ") + element
                         for n, element in enumerate(back + kept))
        edits.append((begin, end, entry[:at].rstrip() + "\n" + body + " ;"))
        lines.append(f"{name}: {len(old_upper)} elements on via3 and above put back for {len(new_upper)} routed, "
                     f"{len(stub_texts)} stub elements")
    out, position = [], 0
    for begin, end, entry in sorted(edits):
        out += [text[position:begin], entry]
        position = end
    out.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print("\n".join(f"scratch: {line}" for line in lines) or "scratch: no net has wiring on via3 and above")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["block", "restore"])
    parser.add_argument("--def", dest="def_file", required=True,
                        help="block: the scratch DEF; restore: the stage's DEF with the routed nets taken in")
    parser.add_argument("--before", help="restore: the trimmed DEF, whose wiring above met3 goes back")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--stubs", required=True, help="the stubs that trimming left: net, tab, element")
    parser.add_argument("--lef", required=True, help="the technology LEF")
    parser.add_argument("--margin", type=float, default=20.0, help="block: um around the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "restore":
        if not args.before:
            parser.error("restore needs --before")
        return restore(args)
    return block(args)


if __name__ == "__main__":
    sys.exit(main())
