#!/usr/bin/env python3
"""Show that every rule of flow/check_place.tcl fails on a layout or SDC made bad on purpose."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parent.parent / "flow" / "check_place.tcl"

SDC_NAMES = "every SDC name matches an object"
ENDPOINTS = "every endpoint is constrained"
PLACED = "every one placed"
CORE = "macros inside the core"
GRID = "manufacturing grid"
MACRO_OVERLAP = "macros overlap no other macro"
FIXED_OVERLAP = "macros overlap no fixed object"
SUPPLY_NET = "every supply pin on a supply net of its own kind"
SUPPLY_REACH = "every macro supply pin reaches the grid"

SLA0 = "u_core.u_sla_bank0.u_ram"
SLA1 = "u_core.u_sla_bank1.u_ram"
GRANT0 = "u_core.u_grant_bank0.u_ram"
GRANT1 = "u_core.u_grant_bank1.u_ram"
HISTORY0 = "u_core.u_history_bank0.u_ram"
USAGE_EVEN = "u_core.u_usage_even.u_ram"
USAGE_ODD = "u_core.u_usage_odd.u_ram"


def macro_places(text):
    found = re.finditer(r"^\s*- (\S+\.u_ram) \S+ \+ FIXED \( (\d+) (\d+) \)", text, re.M)
    return {match.group(1): (int(match.group(2)), int(match.group(3))) for match in found}


def move_macro(name, place):
    """place maps the macro locations to the new one, or to None for an unplaced macro."""
    def edit(text):
        pattern = re.compile(r"(- %s \S+ \+ )FIXED \( (\d+) (\d+) \) (\S+)" % re.escape(name))
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"no fixed macro {name} in the DEF")
        location = place(macro_places(text))
        if location is None:
            new = match.group(1) + "UNPLACED"
        else:
            new = f"{match.group(1)}FIXED ( {location[0]} {location[1]} ) {match.group(4)}"
        return text[:match.start()] + new + text[match.end():]
    return edit


def add_blockage(name, offset, size):
    def edit(text):
        x, y = macro_places(text)[name]
        match = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
        if not match:
            raise SystemExit("no BLOCKAGES section in the DEF")
        count = int(match.group(1)) + 1
        box = (x + offset, y + offset, x + offset + size, y + offset + size)
        entry = "    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;\n" % box
        return text[:match.start()] + f"BLOCKAGES {count} ;\n" + entry + text[match.end():]
    return edit


def drop_lines(pattern):
    def edit(text):
        kept, count = re.subn(pattern, "", text, flags=re.M)
        if not count:
            raise SystemExit(f"nothing to drop for {pattern!r}")
        return kept
    return edit


def append_file(name):
    def edit(text):
        return text + "\n" + (HERE / name).read_text()
    return edit


# name, input, edit, rules that must fail
# inputs: odb (the placed database), def (its DEF), func, shift and capture (the SDCs on the placed database)
CASES = [
    ("placed database as built", "odb", None, []),
    ("func SDC as written", "func", None, []),
    ("shift SDC as written", "shift", None, []),
    ("capture SDC as written", "capture", None, []),
    ("func SDC naming a pin and a port that do not exist", "func", append_file("unmatched_func.sdc"), [SDC_NAMES]),
    ("shift SDC naming a clock that does not exist", "shift", append_file("unmatched_shift.sdc"), [SDC_NAMES]),
    ("capture SDC naming a port that does not exist", "capture", append_file("unmatched_capture.sdc"),
     [SDC_NAMES]),
    ("capture SDC without its output delays", "capture",
     drop_lines(r"^set_output_delay .*\[all_outputs\]\n"), [ENDPOINTS]),
    ("func SDC without the map output delays", "func",
     drop_lines(r"^set_output_delay .*\$map_outputs\n"), [ENDPOINTS]),
    ("func SDC without the reset set_max_delay", "func",
     drop_lines(r"^set_max_delay .*-from \[get_ports \{rst_core_n rst_us_n rst_map_n\}\]\n"), [ENDPOINTS]),
    ("DEF with sla bank 0 moved 100 um east of the west edge of usage even", "def",
     move_macro(SLA0, lambda places: (places[USAGE_EVEN][0] + 100000, places[SLA0][1])), [MACRO_OVERLAP]),
    ("DEF with usage even moved to the die corner", "def",
     move_macro(USAGE_EVEN, lambda places: (0, 0)), [CORE]),
    ("DEF with grant bank 1 moved 0.001 um east", "def",
     move_macro(GRANT1, lambda places: (places[GRANT1][0] + 1, places[GRANT1][1])), [GRID]),
    ("DEF with history bank 0 unplaced", "def",
     move_macro(HISTORY0, lambda places: None), [PLACED]),
    ("DEF with sla bank 1 moved halfway down to sla bank 0, over the taps of the logic band", "def",
     move_macro(SLA1, lambda places: (places[SLA1][0], (places[SLA0][1] + places[SLA1][1]) // 20 * 10)),
     [FIXED_OVERLAP]),
    ("DEF with a hard placement blockage on grant bank 0", "def",
     add_blockage(GRANT0, 10000, 10000), [FIXED_OVERLAP]),
    ("database with VPWR of a cell disconnected", "odb",
     ("edit_supply_pin.tcl", {"EDIT_PIN": "VPWR", "EDIT_NET": ""}), [SUPPLY_NET]),
    ("database with VGND of a cell on VDD", "odb",
     ("edit_supply_pin.tcl", {"EDIT_PIN": "VGND", "EDIT_NET": "VDD"}), [SUPPLY_NET]),
    ("database with the vias on vccd1 of sla bank 0 removed", "odb",
     ("cut_macro_vias.tcl", {"EDIT_MACRO": SLA0, "EDIT_PIN": "vccd1"}),
     [SUPPLY_REACH, "grid of VDD connected"]),
    ("database with the vias on vssd1 of usage odd removed", "odb",
     ("cut_macro_vias.tcl", {"EDIT_MACRO": USAGE_ODD, "EDIT_PIN": "vssd1"}),
     [SUPPLY_REACH, "grid of VSS connected"]),
]


def run_check(args, work, environment):
    env = dict(os.environ, **environment)
    log = work / "check.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.layout) + [str(CHECK)], env=env, stdout=handle,
                                stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    return result.returncode, [line for line in lines if line.startswith("FAIL ")]


def prepare(args, work, source, edit):
    if source in ("func", "shift", "capture"):
        sdc = work / f"{source}.sdc"
        text = Path(args.sdc[source]).read_text()
        sdc.write_text(edit(text) if edit else text)
        return {"PLACE_CHECKS": "constraints", "CHECK_SDC": str(sdc), "CHECK_ODB": args.odb,
                "CHECK_LIBS": args.libs}
    if source == "def":
        design = work / "placed.def"
        design.write_text(edit(Path(args.def_file).read_text()))
        return {"PLACE_CHECKS": "layout", "CHECK_DEF": str(design), "CHECK_LEFS": args.lefs}
    if edit is None:
        return {"PLACE_CHECKS": "layout", "CHECK_ODB": args.odb}
    script, settings = edit
    copy = work / "placed.odb"
    env = dict(os.environ, IN_ODB=args.odb, OUT_ODB=str(copy), **settings)
    with open(work / "edit.log", "w") as handle:
        subprocess.run(shlex.split(args.layout) + [str(HERE / script)], env=env, stdout=handle,
                       stderr=subprocess.STDOUT, check=True)
    return {"PLACE_CHECKS": "layout", "CHECK_ODB": str(copy)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed database")
    parser.add_argument("--lefs", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--libs", required=True, help="Liberty files of one corner")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--capture-sdc", required=True)
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()
    args.sdc = {"func": args.func_sdc, "shift": args.shift_sdc, "capture": args.capture_sdc}

    root = Path(args.work)
    shutil.rmtree(root, ignore_errors=True)
    passed = failed = 0
    for number, (name, source, edit, expected) in enumerate(CASES, 1):
        work = root / f"case{number:02d}"
        work.mkdir(parents=True)
        environment = prepare(args, work, source, edit)
        status, failures = run_check(args, work, environment)
        missing = [rule for rule in expected if not any(rule in line for line in failures)]
        if expected:
            ok = status == 1 and not missing
        else:
            ok = status == 0 and not failures
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}")
        for line in failures:
            print(f"    {line}")
        for rule in missing:
            print(f"    missing: FAIL {rule}")
        for stale in work.glob("placed.*"):
            stale.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
