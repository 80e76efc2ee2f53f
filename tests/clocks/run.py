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
CORNERS = ["slow", "fast"]
MOVED_FLOP = "u_map_builder.map_valid*"
SEARCH_GATE = "u_core.u_search_gate.u_cell"
LANE_GATE = "u_core.g_lane*.u_gate.u_cell"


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


def cut_clock(args, work, gate, cut):
    copy = work / "cut.odb"
    layout(args, HERE / "cut_clock.tcl", work, IN_ODB=args.tree_odb, OUT_ODB=str(copy), EDIT_GATE=gate,
           EDIT_CUT=cut)
    return ["--odb", str(copy)]


def gated_sink_cut_off(args, work):
    return cut_clock(args, work, SEARCH_GATE, "sink")


def gate_without_sinks(args, work):
    return cut_clock(args, work, SEARCH_GATE, "gate")


def gate_output_as_signal(args, work):
    return cut_clock(args, work, LANE_GATE, "signal")


def estimated_spef(args, work, corner="slow"):
    spef = work / f"{corner}.spef"
    layout(args, HERE / "write_spef.tcl", work, CLOCK_ODB=args.tree_odb, CLOCK_DEF="", CLOCK_SPEF="",
           CLOCK_CORNER=corner, OUT_SPEF=str(spef))
    return spef


def spef_as_estimated(args, work):
    return ["--odb", args.tree_odb, "--spef-slow", str(estimated_spef(args, work))]


def spef_without_clock_nets(args, work, corner="slow"):
    """The estimate written as SPEF, less the nets of the clock tree."""
    spef = estimated_spef(args, work, corner)
    text = spef.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    clock_nets = {index for index, name in names.items() if name.startswith("clknet_")}
    if not clock_nets:
        raise SystemExit("the SPEF holds no net of the clock tree")
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [block for block in blocks if not (block.startswith("*D_NET ") and block.split()[1] in clock_nets)]
    spef.write_text("".join(kept))
    return ["--odb", args.tree_odb, f"--spef-{corner}", str(spef)]


def fast_spef_without_clock_nets(args, work):
    return spef_without_clock_nets(args, work, "fast")


def session_without_fast_setup(args, work):
    wrapper = f"{shlex.quote(sys.executable)} {shlex.quote(str(HERE / 'drop_setup.py'))}"
    return ["--odb", args.tree_odb, "--layout", f"{wrapper} {args.layout}"]


def dropped_in(mode):
    def settings(args, work):
        return {"DROP_MODE": mode}
    return settings


def mode_sdcs(sdcs):
    return {"MODE_SDCS": " ".join(f"{mode}={sdc}" for mode, sdc in sdcs.items())}


def sdc_without_test_clk(mode):
    """The func SDC given as a test mode's, so test_clk is not defined there."""
    def settings(args, work):
        sdcs = dict(entry.split("=", 1) for entry in os.environ["MODE_SDCS"].split())
        sdcs[mode] = sdcs["func"]
        return mode_sdcs(sdcs)
    return settings


def capture_sdc_with_test_mode_low(args, work):
    """The capture SDC with the test muxes turned back to the functional clocks."""
    sdcs = dict(entry.split("=", 1) for entry in os.environ["MODE_SDCS"].split())
    copy = work / "capture.sdc"
    copy.write_text(Path(sdcs["capture"]).read_text() + "set_case_analysis 0 [get_ports test_mode]\n")
    sdcs["capture"] = str(copy)
    return mode_sdcs(sdcs)


def domains_without_hclk(args, work):
    entries = [entry for entry in os.environ["SCAN_DOMAINS"].split() if not entry.startswith("hclk=")]
    return {"SCAN_DOMAINS": " ".join(entries)}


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
    ("measurement with a register behind the search gate on a net without a driver", TREE, gated_sink_cut_off,
     LOOSE, ["sinks not reached from a root, 1"]),
    ("measurement with the search gate driving a net without loads", TREE, gate_without_sinks, LOOSE,
     ["clk_core sinks behind u_core.u_search_gate.u_cell", "test_clk sinks behind u_core.u_search_gate.u_cell",
      "sinks not reached from a root"]),
    ("measurement with a lane gate's output net marked as a signal net", TREE, gate_output_as_signal, LOOSE,
     ["is no tree net"]),
    ("measurement with the domain skew limit at 0.01 ns", TREE, tree_odb,
     ["--limit", LOOSE[1] + " skew=0.01"],
     ["clk_core skew, ", "clk_core skew with macro pins", "clk_map skew", "clk_us skew"]),
    ("measurement with the test skew limit at 0.01 ns", TREE, tree_odb,
     ["--limit", LOOSE[1] + " test_skew=0.01"],
     [f"{mode} {corner} test_clk skew across all sinks" for mode in ("shift", "capture") for corner in CORNERS]),
    ("measurement with the clock slew limit at 0.05 ns", TREE, tree_odb,
     ["--limit", LOOSE[1] + " slew=0.05"],
     [f"{mode} slow clock slew at {kind}" for mode in ("func", "shift", "capture")
      for kind in ("buffers and inverters", "clock gates", "test muxes", "register and macro clock pins")]
     + [f"{mode} slow clock slew at delay cells" for mode in ("shift", "capture")]),
    ("measurement with a shift SDC that has no test_clk", TREE, tree_odb, LOOSE,
     [f"shift {corner} test_clk tree not defined in shift" for corner in CORNERS], sdc_without_test_clk("shift")),
    ("measurement with a capture SDC that has no test_clk", TREE, tree_odb, LOOSE,
     [f"capture {corner} test_clk tree not defined in capture" for corner in CORNERS],
     sdc_without_test_clk("capture")),
    ("measurement with a capture SDC that holds test_mode low", TREE, tree_odb, LOOSE,
     [f"capture {corner} test_clk sinks 0 of" for corner in CORNERS], capture_sdc_with_test_mode_low),
    ("measurement with a SPEF that does not exist", TREE, missing_spef, [], ["does not exist"]),
    ("measurement of a database that does not exist", TREE, missing_odb, [], ["does not exist"]),
    ("clock pairs on the tree database", PAIRS, tree_odb, [], []),
    ("clock pairs on the placed database, clocks ideal", PAIRS, placed_odb, [], ["clocks are ideal"]),
    ("clock pairs with a SPEF that leaves out the clock nets", PAIRS, spef_without_clock_nets, [],
     ["has no parasitics"]),
    ("clock pairs with a SPEF that does not exist", PAIRS, missing_spef, [], ["does not exist"]),
    ("clock pairs of a database that does not exist", PAIRS, missing_odb, [], ["does not exist"]),
    ("clock pairs with a fast SPEF that leaves out the clock nets", PAIRS, fast_spef_without_clock_nets, [],
     ["has no parasitics in the SPEF at fast"]),
    ("clock pairs from a session without its setup results at ff", PAIRS, session_without_fast_setup, [],
     ["no result in func at fast for setup"]),
    ("clock pairs from a capture session without its setup results at ff", PAIRS, session_without_fast_setup, [],
     ["no result in capture at fast for setup"], dropped_in("capture")),
    ("clock pairs with a shift SDC that has no test_clk", PAIRS, tree_odb, [],
     ["clock test_clk is not defined in shift"], sdc_without_test_clk("shift")),
    ("clock pairs with a capture SDC that has no test_clk", PAIRS, tree_odb, [],
     ["clock test_clk is not defined in capture"], sdc_without_test_clk("capture")),
    ("clock pairs with hclk left out of the scan domains", PAIRS, tree_odb, [],
     ["register clock pins in capture at slow are on no functional tree"], domains_without_hclk),
]
SLACK_COLUMNS = ["setup at ss", "hold at ss", "setup at ff", "hold at ff"]
GROUPS = ["clk_core", "clk_map", "clk_us", "hclk"]
# title, leading columns, rows, and the rows that have paths in every corner on any layout with a tree
TABLES = [
    ("Worst slack in ns", ["mode", "launch", "capture"],
     [("func", launch, capture) for launch in GROUPS[:3] for capture in GROUPS[:3]]
     + [("shift", "test_clk", "test_clk")],
     [("func", "clk_core", "clk_core"), ("func", "clk_core", "clk_map"), ("shift", "test_clk", "test_clk")]),
    ("Worst slack in ns in capture, by register group", ["launch group", "capture group"],
     [(launch, capture) for launch in GROUPS for capture in GROUPS],
     [("clk_core", "clk_core"), ("clk_core", "hclk"), ("hclk", "clk_core"), ("clk_us", "clk_core")]),
]


def table_problems(doc):
    """What the written table lacks: its header line, a column, a row or a slack."""
    if not doc.is_file():
        return ["no table was written"]
    text = doc.read_text()
    problems = []
    if not text.startswith(".. generated by scripts/clock_pairs.py from "):
        problems.append("the header line")
    if "hclk is not in the first table" not in text:
        problems.append("the reason why hclk is left out")
    tables = {}
    for block in text.split(".. list-table:: ")[1:]:
        title, _, body = block.partition("\n")
        tables[title] = re.findall(r"^   [* ] - (.*)$", body, re.M)
    for title, leading, table_rows, timed in TABLES:
        columns = leading + SLACK_COLUMNS
        cells = tables.get(title, [])
        width = len(columns)
        rows = [cells[index:index + width] for index in range(0, len(cells), width)]
        if not rows or rows[0] != columns:
            problems.append(f"a table {title} with the columns {', '.join(columns)}")
            continue
        found = {tuple(row[:len(leading)]): row[len(leading):] for row in rows[1:]}
        for key in table_rows:
            values = found.get(key)
            if values is None or len(values) != 4:
                problems.append(f"the row {' '.join(key)} of {title}")
            elif not all(re.fullmatch(r"-?\d+\.\d{3}|none", value) for value in values):
                problems.append(f"a slack or none in every column of {' '.join(key)}")
            elif key in timed and "none" in values:
                problems.append(f"a slack in every column of {' '.join(key)}")
    return problems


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
    for number, (name, script, inputs, options, expected, *settings) in enumerate(CASES, 1):
        work = root / f"case{number:02d}"
        work.mkdir(parents=True)
        env = dict(os.environ)
        for setting in settings:
            env.update(setting(args, work))
        doc = work / "clock_pairs.rst"
        command = [sys.executable, str(script), "--layout", args.layout, "--out", str(work)]
        command += inputs(args, work) + options
        if script == PAIRS:
            command += ["--doc", str(doc)]
        result = subprocess.run(command, capture_output=True, text=True, env=env)
        (work / "run.log").write_text(result.stdout + result.stderr)
        failures = [" ".join(line.split()) for line in result.stdout.splitlines()
                    if line.startswith("FAIL") or line.rstrip().endswith("FAIL")]
        missing = [f"a failure naming {text}" for text in expected
                   if not any(text in line for line in failures)]
        if script == PAIRS and expected and doc.exists():
            missing.append("no table, but one was written")
        if script == PAIRS and not expected:
            missing += [f"in the table, {problem}" for problem in table_problems(doc)]
        if expected:
            ok = result.returncode == 1 and not missing
        else:
            ok = result.returncode == 0 and not failures and not missing
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}")
        for line in failures:
            print(f"    {line}")
        for text in missing:
            print(f"    missing: {text}")
        for stale in [*work.glob("*.odb"), *work.glob("*.spef")]:
            stale.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
