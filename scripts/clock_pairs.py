#!/usr/bin/env python3
"""Write the worst setup and hold slack between the related clocks of dba as a table."""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = Path(__file__).with_name("clock_pairs.tcl")
# test_clk drives every tree in shift and capture, where the functional clocks do not exist
MODES = {"func": ["clk_core", "clk_map", "clk_us"], "shift": ["test_clk"]}
CORNERS = ["slow", "fast"]
# capture pairs the register groups of the functional trees, all on test_clk
GROUPED_MODE = "capture"
TEST_CLOCK = "test_clk"
# column, check and corner
COLUMNS = [("setup at ss", "setup", "slow"), ("hold at ss", "hold", "slow"),
           ("setup at ff", "setup", "fast"), ("hold at ff", "hold", "fast")]


def check_inputs(args):
    problems = []
    database = args.def_file or args.odb
    if not database:
        problems.append("no database or DEF given")
    elif not Path(database).is_file():
        problems.append(f"database {database} does not exist")
    for corner in ("slow", "fast"):
        spef = getattr(args, f"spef_{corner}")
        if spef and not Path(spef).is_file():
            problems.append(f"SPEF {spef} for the {corner} corner does not exist")
    for name in ("MODE_SDCS", "PLATFORM_DIR", "SCAN_DOMAINS", "CLOCK_ROOT_LOADS"):
        if not os.environ.get(name):
            problems.append(f"{name} is not set")
    return problems


def trees():
    """Functional clock trees and their test muxes, in the order of SCAN_DOMAINS."""
    return [entry.split("=", 1) for entry in os.environ["SCAN_DOMAINS"].split()]


def members(mode):
    """Clocks of a mode, or the register groups of capture."""
    if mode == GROUPED_MODE:
        return [tree for tree, _ in trees()]
    return MODES[mode]


def run_session(args, mode, corner, log):
    env = dict(os.environ)
    grouped = mode == GROUPED_MODE
    env.update(
        CLOCK_MODE=mode,
        CLOCK_CORNER=corner,
        CLOCK_ODB=args.odb or "",
        CLOCK_DEF=args.def_file or "",
        CLOCK_LEFS=args.lefs,
        CLOCK_SPEF=getattr(args, f"spef_{corner}") or "",
        CLOCK_PAIR_CLOCKS=TEST_CLOCK if grouped else " ".join(MODES[mode]),
        CLOCK_PAIR_TREES=os.environ["SCAN_DOMAINS"] if grouped else "",
    )
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(args.layout) + [str(SESSION_SCRIPT)], env=env,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip("\n").split("\t") for line in open(log)]
    if status != 0 or ["end"] not in lines:
        tail = "".join(open(log).readlines()[-5:])
        return None, f"session {mode} {corner} stopped (exit {status}), see {log}:\n{tail}"
    return lines, None


def describe(path):
    """Name of a file relative to the repository, with the start of its digest."""
    path = Path(os.path.abspath(path))
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
    try:
        name = path.relative_to(ROOT)
    except ValueError:
        name = path
    return f"{name} (sha256 {digest})"


def commit():
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True).stdout.strip() or "unknown"
    status = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True).stdout.splitlines()
    changed = [line[3:] for line in status if line.strip()]
    if not changed:
        return f"commit {head} with no uncommitted changes"
    return f"commit {head} with uncommitted changes in {', '.join(changed)}"


def pairs(mode):
    return [(launch, capture) for launch in members(mode) for capture in members(mode)]


def write_doc(args, slacks, registers, parasitics):
    database = describe(args.def_file or args.odb)
    spefs = [describe(spef) for spef in (args.spef_slow, args.spef_fast) if spef]
    source = database + (", SPEF " + " and ".join(spefs) if spefs else "")
    sources = {corner: "read from its SPEF" if text.startswith("extracted") else text
               for corner, text in parasitics.items()}
    if sources["slow"] == sources["fast"]:
        wires = f"The parasitics of each corner were {sources['slow']}."
    else:
        wires = f"The parasitics were {sources['slow']} at ss and {sources['fast']} at ff."
    paragraphs = [
        "The table gives the worst slack of the register-to-register paths between the related clocks of "
        "``dba``, for each mode and each launch and capture clock, timed one mode and one corner a session on "
        f"the layout named in the first line. {wires} Setup and hold are shown at ss 1.60 V 100 C and at ff "
        "1.95 V -40 C. Paths from and to ports and the checks at asynchronous set and clear pins are left out, "
        "since the ports have budgets of their own. A pair without a path shows none.",
        "In func, clk_map and clk_us are divided from clk_core on the block and keep a fixed phase to it, so "
        "every ordered pair of the three is listed. In shift, test_clk drives all four trees and is the only "
        "clock, so that mode has the single pair from test_clk to itself.",
        "hclk is not in the first table. It is the 50 MHz clock of the AHB fabric and has no phase relation to "
        "clk_core. The register interface crosses between the two through synchronizers and a request and "
        "acknowledge handshake, whose paths are bounded by set_max_delay to one clk_core period and carry no "
        "hold check. A setup or hold slack between hclk and a clock of the core would describe no real "
        "transfer.",
    ]
    lines = [
        f".. generated by scripts/clock_pairs.py from {source}, in a checkout at {commit()}",
        "",
        "Clock pairs",
        "===========",
        "",
    ]
    for paragraph in paragraphs:
        lines += [*textwrap.wrap(paragraph, 110), ""]
    lines += table("Worst slack in ns", ["mode", "launch", "capture"],
                   [([mode, launch, capture], mode, launch, capture)
                    for mode in MODES for launch, capture in pairs(mode)], slacks)

    capture_paragraphs = [
        "In capture, test_mode is high and scan_en low. test_clk drives all four trees through the test muxes, "
        "as in shift, and every register loads its functional next state. Each register is counted in the "
        "group of the functional tree that clocks it, found by walking its clock pin back to a test mux. The "
        "second table gives the worst slack between the groups of each ordered pair at test_clk. Since one clock "
        "drives every tree, the transfers between hclk and the core are timed here as well, with no exception.",
    ]
    lines += ["Capture", "-------", ""]
    for paragraph in capture_paragraphs:
        lines += [*textwrap.wrap(paragraph, 110), ""]
    lines += [".. list-table:: Register groups in capture", "   :header-rows: 1", "",
              "   * - group", "     - test mux", "     - registers"]
    for tree, mux in trees():
        lines += [f"   * - {tree}", f"     - ``{mux}``", f"     - {registers.get(tree, 0):,}"]
    lines.append("")
    lines += table("Worst slack in ns in capture, by register group", ["launch group", "capture group"],
                   [([launch, capture], GROUPED_MODE, launch, capture) for launch, capture in pairs(GROUPED_MODE)],
                   slacks)
    Path(args.doc).write_text("\n".join(lines).rstrip("\n") + "\n")


def table(title, header, rows, slacks):
    """A list table with a slack at ss and ff for each row of (cells, mode, launch, capture)."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    cells = header + [column for column, _, _ in COLUMNS]
    lines += [f"   * - {cells[0]}", *[f"     - {cell}" for cell in cells[1:]]]
    for first, mode, launch, capture in rows:
        lines += [f"   * - {first[0]}", *[f"     - {cell}" for cell in first[1:]]]
        for _, check, corner in COLUMNS:
            slack = slacks[mode, corner][launch, capture, check]
            lines.append(f"     - {'none' if slack is None else f'{slack:.3f}'}")
    return lines + [""]


def fault(message):
    return None, None, None, None, message


def read_session(mode, corner, lines):
    """Slacks, register counts and worst paths of one session, or the first fault found."""
    slacks = {}
    registers = {}
    paths = []
    parasitics = None
    ungrouped = []
    for fields in lines:
        if fields[0] == "session":
            if fields[1:3] != [mode, corner]:
                return fault(f"session for {mode} {corner} reports {' '.join(fields[1:3])}")
            parasitics = fields[3]
            if fields[4] != "1":
                return fault(f"the clocks are ideal in {mode} at {corner}: the layout has no clock tree")
        elif fields[0] == "missing":
            return fault(f"clock {fields[1]} is not defined in {mode}")
        elif fields[0] == "ungrouped":
            ungrouped.append(fields[1:3])
        elif fields[0] == "group":
            registers[fields[1]] = int(fields[2])
        elif fields[0] == "unannotated":
            return fault(f"clock net driver {fields[1]} has no parasitics in the SPEF at {corner}")
        elif fields[0] == "pair":
            launch, capture, check, slack = fields[1:5]
            slacks[launch, capture, check] = None if slack == "none" else float(slack)
            if slack != "none":
                paths.append(f"{mode:7} {corner:5} {check:5} {launch:8} -> {capture:8} {float(slack):8.3f}  "
                             f"{fields[5]} -> {fields[6]}")
    if parasitics is None:
        return fault(f"session for {mode} {corner} printed no session line")
    if ungrouped:
        pin, reason = ungrouped[0]
        return fault(f"{len(ungrouped)} register clock pins in {mode} at {corner} are on no functional tree, "
                     f"first {pin}: {reason}")
    missing = [f"{check} {launch} -> {capture}" for launch, capture in pairs(mode)
               for check in ("setup", "hold") if (launch, capture, check) not in slacks]
    if missing:
        return fault(f"no result in {mode} at {corner} for {', '.join(missing)}")
    return slacks, registers, paths, parasitics, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--odb", default="")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--lefs", default="", help="LEF files for a DEF, in reading order")
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--doc", required=True, help="reStructuredText file to write")
    parser.add_argument("--out", required=True, help="folder for the session logs and the worst paths")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = check_inputs(args)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    slacks = {}
    registers = {}
    parasitics = {}
    paths = []
    for mode in [*MODES, GROUPED_MODE]:
        for corner in CORNERS:
            lines, error = run_session(args, mode, corner, out / f"pairs_{mode}_{corner}.log")
            if not error:
                found, counted, worst, wires, error = read_session(mode, corner, lines)
            if error:
                print(f"FAIL {error}")
                return 1
            slacks[mode, corner] = found
            registers[mode, corner] = counted
            paths += worst
            parasitics.setdefault(corner, wires)

    write_doc(args, slacks, registers[GROUPED_MODE, "slow"], parasitics)
    (out / "clock_pairs.txt").write_text("\n".join(paths) + "\n")
    print(Path(args.doc).read_text())
    print("\n".join(paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
