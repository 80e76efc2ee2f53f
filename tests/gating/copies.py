#!/usr/bin/env python3
"""Write two copies of the RTL whose modules carry the suffixes _gated and _open, with every clock gate of the
open copy held open, and a file list that puts them under the comparing dba of compare_top.sv."""

import argparse
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
COMPARE_TOP = HERE / "compare_top.sv"

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+\w+", re.M)
GATE_PIN = re.compile(r"\.GATE\s*\(\s*enable\s*\)")


def hold_gate_open(folder):
    path = folder / "dba_clock_gate.sv"
    text, count = GATE_PIN.subn(".GATE(1'b1)", path.read_text())
    if count != 1:
        raise SystemExit(f"{path.name} does not drive the cell's GATE from enable exactly once")
    path.write_text(text)


def one_table(instance, change):
    """Return an edit that gives one table wrapper of dba_core a changed copy of its module, so that the
    other tables keep theirs."""
    def edit(folder):
        core = folder / "dba_core.sv"
        text = core.read_text()
        found = list(re.finditer(rf"^([ \t]*)(dba_sram_\w+)(\s+{instance}\s*\()", text, re.M))
        if len(found) != 1:
            raise SystemExit(f"dba_core.sv does not instantiate {instance} exactly once")
        module = found[0].group(2)
        copy = f"{module}_{instance[2:]}"
        source, count = re.subn(rf"\bmodule\s+{module}\b", f"module {copy}", (folder / f"{module}.sv").read_text())
        if count != 1:
            raise SystemExit(f"{module}.sv does not hold module {module}")
        (folder / f"{copy}.sv").write_text(change(source))
        match = found[0]
        core.write_text(text[:match.start()] + match.group(1) + copy + match.group(3) + text[match.end():])
    return edit


def edit_port_enable(text, port, term, new=None):
    """Replace one term of the OR that enables the gate of a port of a table wrapper, or take it out."""
    pattern = re.compile(rf"^([ \t]*assign\s+clock{port}_enable\s*=\s*)(.+?);", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"clock{port}_enable is not assigned exactly once")
    terms = [" ".join(term_text.split()) for term_text in found[0].group(2).split("||")]
    if terms.count(term) != 1:
        raise SystemExit(f"clock{port}_enable has no single term {term}")
    terms = [new if each == term else each for each in terms if each != term or new]
    match = found[0]
    return text[:match.start()] + match.group(1) + " || ".join(terms) + ";" + text[match.end():]


def rename_modules(text, names, suffix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: match.group(1) + suffix, text)


def write_copies(rtl, folder, gated_edit=None, open_edit=None):
    """Fill folder and return the file list, packages first, then the gated copy, the open copy and the top."""
    folder = Path(folder).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    texts = {Path(source).name: Path(source).read_text() for source in rtl}
    if len(texts) != len(rtl):
        raise SystemExit("two RTL files share a name")

    packages = [name for name, text in texts.items() if PACKAGE.search(text)]
    names = {module for text in texts.values() for module in MODULE.findall(text)}
    if "dba" not in names:
        raise SystemExit("no module dba among the RTL files")

    files = []
    common = folder / "common"
    common.mkdir(parents=True)
    for name in packages:
        if MODULE.search(texts[name]):
            raise SystemExit(f"{name} holds a package and a module")
        (common / name).write_text(texts[name])
        files.append(common / name)

    for suffix, edits in (("_gated", [gated_edit]), ("_open", [hold_gate_open, open_edit])):
        copy = folder / suffix[1:]
        copy.mkdir()
        for name, text in texts.items():
            if name not in packages:
                (copy / name).write_text(rename_modules(text, names, suffix))
        for edit in edits:
            if edit:
                edit(copy)
        files += sorted(copy / name for name in texts if name not in packages)

    files.append(COMPARE_TOP)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--out", required=True, help="folder of the copies, emptied first")
    args = parser.parse_args()

    files = write_copies(args.rtl.split(), args.out)
    listing = Path(args.out) / "rtl.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    print(f"{len(files)} files in {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
