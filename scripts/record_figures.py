#!/usr/bin/env python3
"""Write the recorded figures of a sign-off run's report.json into runs/signoff.csv, which the record check reads.

With --name, the rows of that configuration are replaced by the figures that
the run marks as recorded, and added where the table has none; the rows of
other configurations stay. Without it, every row of the table takes the
run's value of its figure, as for a table of one configuration.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def recorded(report):
    """{figure: value} of the figures that the run's checks mark as recorded."""
    found = {}
    for check in report.get("checks", {}).values():
        for name, figure in (check.get("figures") or {}).items():
            if figure.get("recorded"):
                found[name] = figure["value"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", default=str(ROOT / "build" / "signoff" / "dba" / "report.json"))
    parser.add_argument("--table", default=str(ROOT / "runs" / "signoff.csv"))
    parser.add_argument("--name", help="the configuration whose rows the run gives")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if report.get("verdict") is None or "figures" not in report:
        print(f"FAIL {args.report} has no verdict or figures")
        return 1
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows and not args.name:
        print(f"FAIL {args.table} names no figure")
        return 1

    if args.name:
        if report.get("name") != args.name:
            print(f"FAIL {args.report} is a run of {report.get('name')}, not of {args.name}")
            return 1
        figures = recorded(report)
        if not figures:
            print(f"FAIL {args.report} has no recorded figure")
            return 1
        old = {row["figure"]: row["value"] for row in rows if row["name"] == args.name}
        rows = [row for row in rows if row["name"] != args.name]
        rows += [{"name": args.name, "figure": name, "value": figures[name], "old": old.get(name, "none")}
                 for name in sorted(figures)]
    else:
        missing = [row["figure"] for row in rows if row["figure"] not in report["figures"]]
        if missing:
            print(f"FAIL the run has no figure {', '.join(missing)}")
            return 1
        for row in rows:
            row["old"], row["value"] = row["value"], report["figures"][row["figure"]]
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for row in rows:
            value = row["value"]
            text = f"{value:.6g}" if isinstance(value, (int, float)) else value
            writer.writerow([row["name"], row["figure"], text])
            if "old" in row:
                print(f"{row['name']} {row['figure']}: {row['old']} -> {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
