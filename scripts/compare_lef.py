#!/usr/bin/env python3
"""Compare the size and the pins of an abstract LEF with those of a reference abstract or DEF of the same block.

A reference DEF holds the die area and the pins, with their nets, directions,
uses and shapes, but no antenna data, so those are not compared against it.
"""

import argparse
import re
import sys
from pathlib import Path

from check_handoff import UNITS, lef_macro

GEOMETRY = ("PORT", "LAYER", "RECT", "END")


def def_macro(path):
    """Size and pins of a DEF's die area and PINS section, in the form of lef_macro."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = UNITS / int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layers and not place:
                raise ValueError(f"pin {name} has a shape without a place")
            if not layers:
                continue
            if place.group(3) != "N":
                raise ValueError(f"pin {name} has orientation {place.group(3)}, only N is read")
            px, py = int(place.group(1)) - x0, int(place.group(2)) - y0
            for layer, *box in layers:
                left, bottom, right, top = (int(value) for value in box)
                shapes.append((layer, tuple(round(value * scale) for value in
                                            (px + left, py + bottom, px + right, py + top))))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                      "properties": sorted(item for item in (
                          f"DIRECTION {direction.group(1)}" if direction else None,
                          f"USE {use.group(1)}" if use else None) if item)}
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return {"size": (round((x1 - x0) * scale), round((y1 - y0) * scale)), "pins": pins}


def pin_properties(path, name):
    """Every statement of each pin but its geometry, such as direction, use and antenna data."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    properties = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        lines = [" ".join(line.replace(";", " ").split()) for line in pin.group(2).splitlines()]
        properties[pin.group(1)] = sorted(line for line in lines if line and line.split()[0] not in GEOMETRY)
    return properties


def listed(statements):
    if not statements:
        return "nothing"
    more = f" and {len(statements) - 3} more" if len(statements) > 3 else ""
    return ", ".join(statements[:3]) + more


def shown(rects):
    return ", ".join(f"{layer} {' '.join(f'{value / 1000:g}' for value in box)}" for layer, box in rects[:2])


def compare(reference, candidate, name):
    """Lines naming each difference, empty when size and pins agree."""
    from_def = str(reference).endswith(".def")
    old = def_macro(reference) if from_def else lef_macro(reference, name)
    new = lef_macro(candidate, name)
    problems = []
    if old["size"] is None or new["size"] is None:
        problems.append("size: a LEF has no SIZE")
    elif old["size"] != new["size"]:
        problems.append("size: {:g} by {:g} um, reference {:g} by {:g} um".format(
            *(value / 1000 for value in new["size"] + old["size"])))

    missing = sorted(set(old["pins"]) - set(new["pins"]))
    extra = sorted(set(new["pins"]) - set(old["pins"]))
    if missing:
        problems.append(f"pins: {len(missing)} missing, first {', '.join(missing[:5])}")
    if extra:
        problems.append(f"pins: {len(extra)} not in the reference, first {', '.join(extra[:5])}")

    new_properties = pin_properties(candidate, name)
    if from_def:
        old_properties = {pin: old["pins"][pin]["properties"] for pin in old["pins"]}
        new_properties = {pin: [item for item in items if item.split()[0] in ("DIRECTION", "USE")]
                          for pin, items in new_properties.items()}
    else:
        old_properties = pin_properties(reference, name)
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][pin], new["pins"][pin]
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            moved = sorted(set(after["shapes"]) - set(before["shapes"]))
            problems.append(f"pin {pin}: shapes differ, {len(after['shapes'])} against {len(before['shapes'])}, "
                            f"new {shown(moved) or 'none'}")
        lost = sorted(set(old_properties[pin]) - set(new_properties[pin]))
        gained = sorted(set(new_properties[pin]) - set(old_properties[pin]))
        if lost or gained:
            problems.append(f"pin {pin}: {listed(gained)} in place of {listed(lost)}")
    return problems, len(old["pins"]), old["size"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True,
                        help="abstract (LEF) or outline and pins (DEF) of the layout that the chip already has")
    parser.add_argument("--name", default="dba")
    parser.add_argument("lef")
    args = parser.parse_args()

    for path in (args.reference, args.lef):
        if not Path(path).is_file():
            print(f"lef compare: FAIL, {path} does not exist")
            return 1
    try:
        problems, pins, size = compare(args.reference, args.lef, args.name)
    except (AttributeError, ValueError) as error:
        print(f"lef compare: FAIL, cannot read the abstracts: {error}")
        return 1
    compared = "shapes, directions, uses and antenna data"
    if args.reference.endswith(".def"):
        compared = "shapes, directions and uses (the reference DEF holds no antenna data, which are not compared)"

    print(f"reference {args.reference}")
    print(f"compared  {args.lef}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"... {len(problems) - 40} more")
    if problems:
        print(f"lef compare: FAIL, {len(problems)} differences")
        return 1
    print(f"size {size[0] / 1000:g} by {size[1] / 1000:g} um and {pins} pins with their {compared} as in the reference")
    print("lef compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
