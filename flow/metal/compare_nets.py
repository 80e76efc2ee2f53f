#!/usr/bin/env python3
"""Compare a layout of the metal-only stage with the finished release 1.4 DEF.

Cells, pins, special nets and every net that the edits left alone must be as
release 1.4 has them, wire for wire. The changed nets may have new wires on
met1 to met3 only: their met4 and via3 wiring must be that of release 1.4,
which is none for a new net. With --frozen-fill, the fill of those layers must
be the same shapes as well.
"""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
FROZEN_LAYERS = ("via3", "met4", "via4", "met5")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    entries = re.findall(r"^\s*- .*?;\s*$", found.group(2), re.M | re.S)
    if len(entries) != int(found.group(1)):
        fail(f"{path}: {name} says {found.group(1)} entries, {len(entries)} read")
    return entries


def split_entry(entry):
    """name, the header up to the wiring, and the wiring as a sorted list of elements"""
    words = " ".join(entry.split())
    name = words.split()[1]
    at = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b", words)
    if not at:
        return name, words, []
    header, wiring = words[:at.start()], words[at.start():].rstrip(" ;")
    # the options that follow the wiring belong to the header
    tail = re.search(r" \+ (?!ROUTED|FIXED|COVER|SHIELD|SHAPE|MASK|RECT|POLYGON|VIA)\w+.*$", wiring)
    if tail:
        header += tail.group(0)
        wiring = wiring[:tail.start()]
    elements = re.split(r" (?=NEW |\+ (?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA) )", wiring)
    return name, header, sorted(re.sub(r"^(NEW|\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD) ", "", e) for e in elements)


def via_layers(paths, texts):
    """the layers of each via, from the LEFs and the DEFs' VIAS sections"""
    layers = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    for text in texts:
        vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
        if vias:
            for entry in re.findall(r"^\s*- .*?;\s*$", vias.group(1), re.M | re.S):
                words = entry.split()
                found = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry))
                layers[words[1]] = {layer for group in found for layer in group} | set(
                    re.findall(r"\+ RECT (\S+)", entry))
    if not layers:
        fail("no via definitions")
    return layers


def frozen(elements, vias):
    """elements of a net's wiring that lie on a frozen layer or hold a via to one"""
    kept = []
    for element in elements:
        words = element.replace("+ RECT ", "").split()
        if not words:
            continue
        if words[0] in FROZEN_LAYERS:
            kept.append(element)
            continue
        named = [word for word in words[1:] if word in vias]
        if any(vias[name] & set(FROZEN_LAYERS) for name in named):
            kept.append(element)
    return kept


def fills(text, path):
    found = re.search(r"^FILLS (\d+) ;\n(.*?)^END FILLS\n", text, re.M | re.S)
    shapes = {}
    if not found:
        return shapes
    for entry in re.findall(r"^\s*- .*?;\s*$", found.group(2), re.M | re.S):
        layer = re.search(r"- LAYER (\S+)", entry)
        if not layer:
            continue
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.setdefault(layer.group(1), []).append(tuple(int(value) for value in box))
    return {layer: sorted(boxes) for layer, boxes in shapes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="DEF of release 1.4")
    parser.add_argument("--after", required=True, help="DEF of the stage")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the via definitions")
    parser.add_argument("--frozen-fill", default="", help="layers whose fill must be unchanged, comma-separated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.changed) if line.strip()}
    if not changed:
        fail(f"{args.changed} names no net")
    before_text = open(args.before).read()
    after_text = open(args.after).read()
    vias = via_layers(args.lef, (before_text, after_text))
    lines = []
    faults = 0

    for name in SECTIONS:
        before = {}
        for entry in section(before_text, name, args.before):
            key, header, elements = split_entry(entry)
            before[key] = (header, elements)
        after = {}
        for entry in section(after_text, name, args.after):
            key, header, elements = split_entry(entry)
            after[key] = (header, elements)
        others = [key for key in sorted(set(before) | set(after)) if not (name == "NETS" and key in changed)]
        differ = [key for key in others if before.get(key) != after.get(key)]
        lines.append(f"{name}: {len(others)} entries besides the changed nets, {len(differ)} differ"
                     + (f": {', '.join(differ[:10])}" if differ else ""))
        faults += len(differ)
        if name != "NETS":
            continue
        missing = sorted(changed - set(after))
        if missing:
            lines.append(f"changed nets missing from {args.after}: {', '.join(missing)}")
            faults += len(missing)
        for key in sorted(changed & set(after)):
            old = frozen(before[key][1], vias) if key in before else []
            new = frozen(after[key][1], vias)
            state = "same as release 1.4" if sorted(old) == sorted(new) else "DIFFERENT from release 1.4"
            origin = "new net" if key not in before else f"{len(before[key][1])} wiring elements before"
            lines.append(f"changed net {key}: {origin}, {len(after[key][1])} now; "
                         f"met4 and via3 wiring {len(old)} before, {len(new)} now, {state}")
            if sorted(old) != sorted(new):
                faults += 1

    if args.frozen_fill:
        before_fill = fills(before_text, args.before)
        after_fill = fills(after_text, args.after)
        for layer in args.frozen_fill.split(","):
            if not before_fill.get(layer):
                lines.append(f"fill on {layer}: none in {args.before}")
                faults += 1
                continue
            same = before_fill.get(layer) == after_fill.get(layer)
            lines.append(f"fill on {layer}: {len(before_fill[layer])} shapes before, "
                         f"{len(after_fill.get(layer, []))} now, {'the same' if same else 'DIFFERENT'}")
            faults += 0 if same else 1

    lines.append(f"wiring against release 1.4: {'PASS' if faults == 0 else 'FAIL'}, {faults} faults")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
