#!/usr/bin/env python3
"""Write a copy of a DEF without the routes of its signal nets."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.routed).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not section:
        print(f"{args.routed}: no NETS section")
        return 1
    kept = []
    dropped = 0
    for line in section.group(1).splitlines():
        words = line.split()
        if words[:2] == ["+", "ROUTED"] or words[:1] == ["NEW"]:
            dropped += 1
            if line.rstrip().endswith(";"):
                kept[-1] += " ;"
            continue
        kept.append(line)
    body = "\n".join(kept) + "\n"
    Path(args.out).write_text(text[:section.start(1)] + body + text[section.end(1):])
    print(f"{args.out}: {dropped} route lines left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
