#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow."""

import argparse
import os
import re
import sys

# The kit LEFs carry no antenna values, so the router would leave the nets
# into the SRAMs unprotected. The kit Liberty asks 0.04 ns of transition at
# the address and mask pins, which no driver meets and which stops design
# repair at the slow corner; the SDC bounds those pins instead.
MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def lef_with_antenna(text):
    lines = []
    pin = None
    count = 0
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        lines.append(line)
        if pin and words[:2] == ["DIRECTION", "INPUT"]:
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(indent + GATE_AREA)
            count += 1
    return "\n".join(lines) + "\n", count


def lib_without_limit(text):
    source = text.splitlines()
    lines = [line for line in source if not PIN_LIMIT.match(line)]
    return "\n".join(lines) + "\n", len(source) - len(lines)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = os.path.join(args.pdk, "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)
    for macro in MACROS:
        with open(os.path.join(source, "lef", macro + ".lef")) as handle:
            lef, pins = lef_with_antenna(handle.read())
        if pins < 40:
            sys.exit(f"{macro}: only {pins} input pins found in the LEF")
        write_if_changed(os.path.join(args.out, macro + ".lef"), lef)

        with open(os.path.join(source, "lib", macro + "_TT_1p8V_25C.lib")) as handle:
            lib, dropped = lib_without_limit(handle.read())
        if dropped == 0:
            sys.exit(f"{macro}: no 0.04 ns pin limit found in the Liberty file")
        write_if_changed(os.path.join(args.out, macro + "_TT_1p8V_25C.lib"), lib)
        print(f"{macro}: {pins} input pins with antenna area, {dropped} pin limits dropped")


if __name__ == "__main__":
    main()
