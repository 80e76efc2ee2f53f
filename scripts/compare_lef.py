#!/usr/bin/env python3
"""Compare the size and the pins of an abstract LEF with those of a reference abstract of the same block."""

import argparse
import re
import sys
from pathlib import Path

from check_handoff import lef_macro

GEOMETRY = ("PORT", "LAYER", "RECT", "END")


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
    old = lef_macro(reference, name)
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

    old_properties = pin_properties(reference, name)
    new_properties = pin_properties(candidate, name)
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
    parser.add_argument("--reference", required=True, help="abstract of the layout that the chip already has")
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

    print(f"reference {args.reference}")
    print(f"compared  {args.lef}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"... {len(problems) - 40} more")
    if problems:
        print(f"lef compare: FAIL, {len(problems)} differences")
        return 1
    print(f"size {size[0] / 1000:g} by {size[1] / 1000:g} um and {pins} pins with their shapes, directions, "
          f"uses and antenna data as in the reference")
    print("lef compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
