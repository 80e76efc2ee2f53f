#!/usr/bin/env python3
"""Write a copy of a design description with the paths of its files made absolute."""

import argparse
import json
import sys
from pathlib import Path

# keys whose values name files, as lists or as one path
FILE_KEYS = ("files", "inc", "data", "model", "spec")


def absolute(name, root, moves):
    for old, new in moves:
        if name == old or name.startswith(old.rstrip("/") + "/"):
            name = new.rstrip("/") + name[len(old.rstrip("/")):]
            break
    return str((root / name).resolve()) if not Path(name).is_absolute() else name


def rewrite(entry, root, moves):
    for key in FILE_KEYS:
        value = entry.get(key)
        if isinstance(value, list):
            entry[key] = [absolute(name, root, moves) for name in value]
        elif isinstance(value, str):
            entry[key] = absolute(value, root, moves)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder that the description's paths count from")
    parser.add_argument("--move", action="append", default=[], metavar="OLD=NEW",
                        help="a folder of the description that stands elsewhere")
    parser.add_argument("design")
    parser.add_argument("out")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    moves = [tuple(entry.split("=", 1)) for entry in args.move]
    design = json.loads(Path(args.design).read_text())
    rewrite(design, root, moves)
    if isinstance(design.get("bench"), dict):
        rewrite(design["bench"], root, moves)
    missing = [name for name in design.get("files", []) + design.get("bench", {}).get("files", [])
               if not Path(name).is_file()]
    if missing:
        print(f"{args.design}: missing {' '.join(missing[:5])}")
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: {len(design.get('files', []))} design files, "
          f"{len(design.get('bench', {}).get('files', []))} bench files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
