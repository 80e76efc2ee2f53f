#!/usr/bin/env python3
"""Table of worst setup and hold slack in each mode at ss and ff, on extractions with and without the metal fill."""

import argparse
import os
import re
import sys

CORNERS = (("slow", "ss"), ("fast", "ff"))
CAPACITANCE_CORNERS = CORNERS + (("typ", "tt"),)
VARIANTS = (("placed", "without fill"), ("filled", "with fill"))


def read_report(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError:
        return None
    for name, value in re.findall(r"^(setup_wns_ns|hold_worst_ns) (-?[0-9.]+)$", text, re.M):
        figures[name] = float(value)
    return figures if len(figures) == 2 else None


def total_capacitance(path):
    try:
        text = open(path).read()
    except OSError:
        return None
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", text, re.M)
    values = [float(value) for value in re.findall(r"^\*D_NET \S+ ([\d.eE+-]+)", text, re.M)]
    if unit is None or not values:
        return None
    scale = float(unit.group(1)) * {"FF": 1e-3, "PF": 1.0}.get(unit.group(2).upper(), float("nan"))
    return sum(values) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--spefs", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = []
    rows = []
    for mode in args.modes:
        for corner, label in CORNERS:
            figures = {}
            for variant, _ in VARIANTS:
                report = read_report(os.path.join(args.reports, f"{variant}_{mode}_{corner}.txt"))
                if report is None:
                    missing.append(f"{variant}_{mode}_{corner}")
                    report = {"setup_wns_ns": float("nan"), "hold_worst_ns": float("nan")}
                figures[variant] = report
            rows.append((mode, label, figures))
    capacitance = {}
    for corner, label in CAPACITANCE_CORNERS:
        for variant, _ in VARIANTS:
            value = total_capacitance(os.path.join(args.spefs, f"{variant}_{corner}.spef"))
            if value is None:
                missing.append(f"{variant}_{corner}.spef")
            capacitance[(variant, label)] = value

    lines = [".. list-table:: Worst slack (ns) without and with the metal fill, on the kit's RC rules",
             "   :header-rows: 1", "",
             "   * - mode", "     - corner", "     - setup without fill", "     - setup with fill", "     - change",
             "     - hold without fill", "     - hold with fill", "     - change"]
    for mode, label, figures in rows:
        before, after = figures["placed"], figures["filled"]
        lines += [f"   * - {mode}", f"     - {label}",
                  f"     - {before['setup_wns_ns']:+.3f}", f"     - {after['setup_wns_ns']:+.3f}",
                  f"     - {after['setup_wns_ns'] - before['setup_wns_ns']:+.3f}",
                  f"     - {before['hold_worst_ns']:+.3f}", f"     - {after['hold_worst_ns']:+.3f}",
                  f"     - {after['hold_worst_ns'] - before['hold_worst_ns']:+.3f}"]
    lines.append("")
    for _, label in CAPACITANCE_CORNERS:
        before, after = capacitance[("placed", label)], capacitance[("filled", label)]
        if before and after:
            lines.append(f"Total net capacitance at {label}: {before:.1f} pF without fill, {after:.1f} pF with fill "
                         f"({100 * (after / before - 1):+.1f}%).")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)
    if missing:
        print(f"FAIL: no figures from {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
