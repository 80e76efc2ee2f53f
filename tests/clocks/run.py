#!/usr/bin/env python3
"""Show that the clock measurement and the clock-pair table fail on bad inputs and pass on good ones."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent.parent / "scripts"
TREE = SCRIPTS / "clock_tree.py"
PAIRS = SCRIPTS / "clock_pairs.py"

# The test database's tree may miss the insertion targets of the
# specification, so the cases that judge something else loosen them.
LOOSE = ["--limit", "insertion_clk_core=10 insertion_clk_map=10 insertion_clk_us=10"]
MOVED_FLOP = "u_map_builder.map_valid*"


def layout(args, script, work, **settings):
    env = dict(os.environ, **settings)
    log = work / f"{Path(script).stem}.log"
    with open(log, "w") as handle:
        subprocess.run(shlex.split(args.layout) + [str(script)], env=env, stdout=handle,
                       stderr=subprocess.STDOUT, check=True)


def moved_sink(args, work):
    copy = work / "moved.odb"
    layout(args, HERE / "move_sink.tcl", work, IN_ODB=args.tree_odb, OUT_ODB=str(copy),
           EDIT_PATTERN=MOVED_FLOP)
    return ["--odb", str(copy)]


def estimated_spef(args, work):
    spef = work / "slow.spef"
    layout(args, HERE / "write_spef.tcl", work, CLOCK_ODB=args.tree_odb, CLOCK_DEF="", CLOCK_SPEF="",
           CLOCK_CORNER="slow", OUT_SPEF=str(spef))
    return spef


def spef_as_estimated(args, work):
    return ["--odb", args.tree_odb, "--spef-slow", str(estimated_spef(args, work))]


def spef_without_clock_nets(args, work):
    """The estimate written as SPEF, less the nets of the clock tree."""
    spef = estimated_spef(args, work)
    text = spef.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    clock_nets = {index for index, name in names.items() if name.startswith("clknet_")}
    if not clock_nets:
        raise SystemExit("the SPEF holds no net of the clock tree")
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [block for block in blocks if not (block.startswith("*D_NET ") and block.split()[1] in clock_nets)]
    spef.write_text("".join(kept))
    return ["--odb", args.tree_odb, "--spef-slow", str(spef)]


def tree_odb(args, work):
    return ["--odb", args.tree_odb]


def placed_odb(args, work):
    return ["--odb", args.placed_odb]


def missing_spef(args, work):
    return ["--odb", args.tree_odb, "--spef-slow", str(work / "none.spef")]


def missing_odb(args, work):
    return ["--odb", str(work / "none.odb")]


# name, script, inputs, options, lines that must fail (empty: the run must pass)
CASES = [
    ("measurement on the tree database, insertion limits at 10 ns", TREE, tree_odb, LOOSE, []),
    ("measurement with an estimated SPEF at ss", TREE, spef_as_estimated, LOOSE, []),
    ("measurement with a SPEF that leaves out the clock nets", TREE, spef_without_clock_nets, LOOSE,
     ["clock net drivers without parasitics"]),
    ("measurement on the placed database, clocks ideal", TREE, placed_odb, [],
     ["clk_core tree", "clk_map tree", "clk_us tree", "hclk tree", "test_clk tree"]),
    ("measurement with one clk_map flop moved to the die corner", TREE, moved_sink, LOOSE,
     ["clk_map skew"]),
    ("measurement with the domain skew limit at 0.01 ns", TREE, tree_odb,
     ["--limit", LOOSE[1] + " skew=0.01"], ["clk_core skew", "clk_map skew", "clk_us skew"]),
    ("measurement with a SPEF that does not exist", TREE, missing_spef, [], ["does not exist"]),
    ("measurement of a database that does not exist", TREE, missing_odb, [], ["does not exist"]),
    ("clock pairs on the tree database", PAIRS, tree_odb, [], []),
    ("clock pairs on the placed database, clocks ideal", PAIRS, placed_odb, [], ["clocks are ideal"]),
    ("clock pairs with a SPEF that leaves out the clock nets", PAIRS, spef_without_clock_nets, [],
     ["has no parasitics"]),
    ("clock pairs with a SPEF that does not exist", PAIRS, missing_spef, [], ["does not exist"]),
    ("clock pairs of a database that does not exist", PAIRS, missing_odb, [], ["does not exist"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--tree-odb", required=True, help="database with the clock tree and without routes")
    parser.add_argument("--placed-odb", required=True, help="database before the clock tree")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()

    root = Path(args.work)
    shutil.rmtree(root, ignore_errors=True)
    passed = failed = 0
    for number, (name, script, inputs, options, expected) in enumerate(CASES, 1):
        work = root / f"case{number:02d}"
        work.mkdir(parents=True)
        command = [sys.executable, str(script), "--layout", args.layout, "--out", str(work)]
        command += inputs(args, work) + options
        if script == PAIRS:
            command += ["--doc", str(work / "clock_pairs.rst")]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / "run.log").write_text(result.stdout + result.stderr)
        failures = [line for line in result.stdout.splitlines()
                    if line.startswith("FAIL") or line.rstrip().endswith("FAIL")]
        missing = [text for text in expected if not any(text in line for line in failures)]
        if expected:
            ok = result.returncode == 1 and not missing
        else:
            ok = result.returncode == 0 and not failures
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}")
        for line in failures:
            print(f"    {' '.join(line.split())}")
        for text in missing:
            print(f"    missing: a failure naming {text}")
        for stale in [*work.glob("*.odb"), *work.glob("*.spef")]:
            stale.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
