#!/usr/bin/env python3
"""Cut the pins of an abstract LEF out of its whole-layer obstructions."""

import argparse
import re
import sys
from pathlib import Path

UNITS = 1000


def microns(value):
    return round(float(value) * UNITS)


def text_of(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def pin_boxes(lef):
    boxes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                boxes.setdefault(layer, []).append(tuple(microns(value) for value in words[1:5]))
    return boxes


def uncovered(die, holes):
    """Rectangles that cover the die less the holes, merged band by band."""
    x0, y0, x1, y1 = die
    ys = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    bands = []
    for low, high in zip(ys, ys[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        free = []
        start = x0
        for left, right in spans:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < x1:
            free.append((start, x1))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, free])
    return [(left, low, right, high) for low, high, free in bands for left, right in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="abstract with whole-layer obstructions")
    parser.add_argument("output")
    args = parser.parse_args()

    lef = Path(args.input).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    die = (0, 0, microns(size.group(1)), microns(size.group(2)))
    holes = pin_boxes(lef)

    # The holes are the pin shapes alone. A wider clearance would leave the
    # block's own wire behind each pin uncovered, and the chip's router could
    # put another net beside it.
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.M | re.S)
    if not obstructions:
        sys.exit(f"{args.input}: no OBS section")
    lines = []
    counts = []
    for layer in re.findall(r"^\s*LAYER (\S+) ;", obstructions.group(1), re.M):
        rects = uncovered(die, holes[layer]) if layer in holes else [die]
        lines.append(f"    LAYER {layer} ;")
        lines += ["     RECT  " + " ".join(text_of(value) for value in rect) + " ;" for rect in rects]
        counts.append(f"{layer} {len(rects)}")
    body = "  OBS\n" + "\n".join(lines) + "\n  END\n"
    Path(args.output).write_text(lef[:obstructions.start()] + body + lef[obstructions.end():])
    print(f"{args.output}: obstruction rectangles by layer: {', '.join(counts)}")


if __name__ == "__main__":
    main()
