#!/usr/bin/env python3
"""Count the markers of KLayout DRC reports by rule; exit 1 on any marker, 2 on a report that can't be read."""

import argparse
import sys
from xml.etree import ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--top", required=True, help="the cell that every report must be on")
    args = parser.parse_args()
    total = 0
    for path in args.reports:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            print(f"error: {path} can't be read: {error}", file=sys.stderr)
            return 2
        if root.findtext("top-cell") != args.top or root.find("items") is None:
            print(f"error: {path} is no report on {args.top}", file=sys.stderr)
            return 2
        rules = [entry.findtext("name") for entry in root.iterfind(".//categories/category")]
        counts = {}
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            counts[rule] = counts.get(rule, 0) + 1
        total += sum(counts.values())
        print(f"{path}: {len(rules)} rules, {sum(counts.values())} markers")
        for rule, count in sorted(counts.items()):
            print(f"  {rule}: {count}")
    print(f"{'PASS' if total == 0 else 'FAIL'}: {total} markers")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
