#!/usr/bin/env python3
"""Write the figures of a sign-off run's report.json into runs/signoff.csv, which the record check reads."""

import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default=str(ROOT / "build" / "signoff" / "dba" / "report.json"))
    parser.add_argument("--table", default=str(ROOT / "runs" / "signoff.csv"))
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if report.get("verdict") is None or "figures" not in report:
        print(f"FAIL {args.report} has no verdict or figures")
        return 1
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        print(f"FAIL {args.table} names no figure")
        return 1

    missing = [row["figure"] for row in rows if row["figure"] not in report["figures"]]
    if missing:
        print(f"FAIL the run has no figure {', '.join(missing)}")
        return 1
    with open(args.table, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for row in rows:
            value = report["figures"][row["figure"]]
            writer.writerow([row["name"], row["figure"], f"{value:.6g}"])
            print(f"{row['figure']}: {row['value']} -> {value:.6g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
