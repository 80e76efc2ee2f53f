#!/usr/bin/env python3
"""Show that the LEF comparison fails on abstracts made bad on purpose, and passes on the abstract as built."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

COMPARE = Path(__file__).resolve().parent.parent.parent / "scripts" / "compare_lef.py"

MOVED_PIN = "map_ready"
REMOVED_PIN = "hresp"
FLIPPED_PIN = "scan_en"
ANTENNA_PIN = "frame_sync"
COPIED_PIN = "test_mode"
USE_PIN = "hready"
# one routing track of each pin layer, along the pin's edge
TRACKS = {"met2": (0.46, 0.0), "met3": (0.0, 0.68)}


def pin_block(text, pin):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if not match:
        raise SystemExit(f"no pin {pin} in the LEF")
    return match


def moved_by_a_track(pin):
    def edit(text):
        block = pin_block(text, pin)
        layer = re.search(r"LAYER (met\d) ;", block.group(0)).group(1)
        dx, dy = TRACKS[layer]

        def shift(match):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            return "RECT  {:g} {:g} {:g} {:g} ;".format(x0 + dx, y0 + dy, x1 + dx, y1 + dy)
        moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0))
        return text[:block.start()] + moved + text[block.end():]
    return edit


def without_pin(pin):
    def edit(text):
        block = pin_block(text, pin)
        return text[:block.start()] + text[block.end():]
    return edit


def one_site_wider(text):
    match = re.search(r"^(\s*SIZE )([\d.]+)( BY [\d.]+ ;)", text, re.M)
    return text[:match.start(2)] + f"{float(match.group(2)) + 0.46:g}" + text[match.end(2):]


def as_output(pin):
    def edit(text):
        block = pin_block(text, pin)
        flipped = block.group(0).replace("DIRECTION INPUT ;", "DIRECTION OUTPUT ;")
        if flipped == block.group(0):
            raise SystemExit(f"pin {pin} is not an input")
        return text[:block.start()] + flipped + text[block.end():]
    return edit


def as_clock(pin):
    def edit(text):
        block = pin_block(text, pin)
        changed = block.group(0).replace("USE SIGNAL ;", "USE CLOCK ;")
        if changed == block.group(0):
            raise SystemExit(f"pin {pin} is not a signal pin")
        return text[:block.start()] + changed + text[block.end():]
    return edit


def doubled_gate_area(pin):
    def edit(text):
        block = pin_block(text, pin)
        doubled, count = re.subn(r"(ANTENNAGATEAREA )([\d.]+)",
                                 lambda match: f"{match.group(1)}{2 * float(match.group(2)):.6f}", block.group(0))
        if not count:
            raise SystemExit(f"pin {pin} has no gate area")
        return text[:block.start()] + doubled + text[block.end():]
    return edit


def copied_pin(pin, name):
    def edit(text):
        block = pin_block(text, pin)
        copy = block.group(0).replace(f"PIN {pin}\n", f"PIN {name}\n").replace(f"END {pin}\n", f"END {name}\n")
        return text[:block.end()] + copy + text[block.end():]
    return edit


# name, edit of the abstract, and the start of a line that the comparison must fail with
CASES = [
    ("abstract as built", None, None),
    (f"{MOVED_PIN} one track along its edge", moved_by_a_track(MOVED_PIN), f"pin {MOVED_PIN}: shapes differ"),
    (f"without the pin {REMOVED_PIN}", without_pin(REMOVED_PIN), "pins: 1 missing"),
    ("one site wider", one_site_wider, "size:"),
    (f"{FLIPPED_PIN} an output", as_output(FLIPPED_PIN), f"pin {FLIPPED_PIN}: DIRECTION OUTPUT"),
    (f"{USE_PIN} a clock pin", as_clock(USE_PIN), f"pin {USE_PIN}: USE CLOCK"),
    (f"gate area of {ANTENNA_PIN} doubled", doubled_gate_area(ANTENNA_PIN), f"pin {ANTENNA_PIN}: ANTENNAGATEAREA"),
    (f"a copy of {COPIED_PIN} named spare_in", copied_pin(COPIED_PIN, "spare_in"), "pins: 1 not in the reference"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True,
                        help="abstract (LEF) or outline and pins (DEF) of the layout that the chip already has")
    parser.add_argument("--lef", required=True, help="abstract to compare, which must agree with the reference")
    parser.add_argument("--name", default="dba")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()

    root = Path(args.work)
    shutil.rmtree(root, ignore_errors=True)
    root.mkdir(parents=True)
    text = Path(args.lef).read_text()
    passed = failed = 0
    for number, (name, edit, expected) in enumerate(CASES, 1):
        if args.reference.endswith(".def") and expected and "ANTENNA" in expected:
            print(f"not run: {name}, since the reference DEF holds no antenna data")
            continue
        lef = root / f"case{number:02d}.lef"
        lef.write_text(edit(text) if edit else text)
        result = subprocess.run([sys.executable, str(COMPARE), "--reference", args.reference, "--name", args.name,
                                 str(lef)], capture_output=True, text=True)
        (root / f"case{number:02d}.log").write_text(result.stdout + result.stderr)
        failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if expected:
            ok = result.returncode == 1 and any(line.startswith(expected) for line in failures)
        else:
            ok = result.returncode == 0 and not failures
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}")
        for line in failures:
            print(f"    FAIL {line}")
        if not ok and expected:
            print(f"    missing: FAIL {expected}")
        if not ok and result.returncode not in (0, 1):
            print("    " + "\n    ".join((result.stdout + result.stderr).splitlines()[-5:]))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
