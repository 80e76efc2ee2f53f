#!/usr/bin/env python3
"""Show that the gating comparison fails on an enable that closes a cycle early or opens a cycle late and on a
gate list that the open copy does not match, and that the gate activity check fails on a gate held open and on a
bad table of SRAM gate limits."""

import argparse
import contextlib
import io
import re
import sys
import time
from pathlib import Path

import activity
import compare
from copies import edit_port_enable, one_table

ENABLE = re.compile(r"^[ \t]*assign\s+compute_clock_en\s*=\s*(.+?);[ \t]*\n", re.M | re.S)

DRAINED = "({enable}) && !((state == FINAL) && sweep_done_final && (in_flight == {count}))"

SEARCH_GATE = re.compile(r"(dba_clock_gate\s+u_search_gate\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\()compute_clock_en\)")

FIRST_ERROR = re.compile(r"gating compare: (.+ differs at the falling edge of .+)$", re.M)


def change_enable(change):
    """Rewrite compute_clock_en at the end of the sequencer, where every signal that the change needs is declared."""
    def edit(folder):
        path = folder / "dba_sequencer.sv"
        text = path.read_text()
        found = list(ENABLE.finditer(text))
        if len(found) != 1:
            raise SystemExit(f"{path.name} does not assign compute_clock_en exactly once")
        expression = change(found[0].group(1))
        text = text[:found[0].start()] + text[found[0].end():]
        end = text.rindex("endmodule")
        path.write_text(text[:end] + f"  assign compute_clock_en = {expression};\n\n" + text[end:])
    return edit


def closed_when_drained(count):
    return change_enable(lambda enable: DRAINED.format(enable=enable, count=count))


def without_frame_start(enable):
    enable, count = re.subn(r"\bframe_start\b", "1'b0", enable)
    if not count:
        raise SystemExit("compute_clock_en has no frame_start term")
    return enable


def gates_not_held(folder):
    path = folder / "dba_clock_gate.sv"
    text, count = re.subn(r"\.GATE\s*\(\s*1'b1\s*\)", ".GATE(enable)", path.read_text())
    if count != 1:
        raise SystemExit(f"the open copy's {path.name} does not tie GATE to 1 exactly once")
    path.write_text(text)


def hold_search_gate_open(folder):
    path = folder / "dba_core.sv"
    text, count = SEARCH_GATE.subn(lambda match: match.group(1) + "1'b1)", path.read_text())
    if count != 1:
        raise SystemExit(f"the enable of u_search_gate in {path.name} is not written as this test expects")
    path.write_text(text)


def compare_tests(args):
    # The last result of the final sweep leaves the lanes at the edge that ends the cycle in which in_flight
    # equals result_valid, so closing there is a cycle early and closing at in_flight == 0 is just in time.
    cases = [
        ("RTL as it is", None, "PASS"),
        ("enable closed once the final sweep has drained", closed_when_drained("4'd0"), "PASS"),
        ("enable closed a cycle before the last result of the final sweep retires",
         closed_when_drained("4'(result_valid)"), "FAIL"),
        ("enable without frame_start, open a cycle late", change_enable(without_frame_start), "FAIL"),
    ]
    passed = 0
    rtl_results = None
    for number, (title, edit, expected) in enumerate(cases):
        start = time.monotonic()
        results = compare.compare(args.rtl.split(), args.models.split(), args.design, args.simulate,
                                  Path(args.work) / f"compare{number}", args.jobs, args.timeout, edit)
        if edit is None:
            rtl_results = results
        failed = [result for result in results if result["faults"]]
        mismatched = [result for result in results if result["mismatches"]]
        if expected == "PASS":
            good = not failed
        else:
            good = bool(mismatched)
        passed += good
        print(f"{'ok ' if good else 'BAD'} {title}: {len(results) - len(failed)} of {len(results)} runs pass, "
              f"mismatches in {len(mismatched)}, {time.monotonic() - start:.0f} s")
        if edit:
            edited = (Path(args.work) / f"compare{number}" / "copies" / "gated" / "dba_sequencer.sv").read_text()
            print("    " + " ".join(ENABLE.search(edited).group(0).split()))
        for result in mismatched:
            first = FIRST_ERROR.search(result["log"].read_text(errors="replace"))
            bench = "BENCH PASS" if result["bench_pass"] else "no BENCH PASS"
            print(f"    {result['name']}: {bench}, {result['mismatches']} mismatches, first: "
                  + (first.group(1) if first else "not printed"))
        for result in failed:
            if result not in mismatched:
                print(f"    {result['name']}: " + ", ".join(result["faults"]))

    # an open copy whose gates follow their enables again must be reported gate by gate
    start = time.monotonic()
    results = compare.compare(args.rtl.split(), args.models.split(), args.design, args.simulate,
                              Path(args.work) / "compare-gated", args.jobs, args.timeout, open_edit=gates_not_held)
    unheld = [result for result in results if any(fault.endswith("is not held open") for fault in result["faults"])]
    good = len(unheld) == len(results) and not any(result["mismatches"] for result in results)
    passed += good
    print(f"{'ok ' if good else 'BAD'} open copy with its gates on their enables: not held open reported in "
          f"{len(unheld)} of {len(results)} runs, {time.monotonic() - start:.0f} s")
    if unheld:
        count = sum(fault.endswith("is not held open") for fault in unheld[0]["faults"])
        print(f"    {unheld[0]['name']}: {count} gates not held open")

    # the gates that the open copy holds, judged against a gate list of the RTL's runs
    print(f"gates held open in the runs of the RTL: {len(compare.held_open(rtl_results, [])[0])}")
    patterns = args.gates.split()
    older = [pattern for pattern in patterns if pattern not in args.sram_gates.split()]
    lists = [
        ("gate list as given", patterns, args.gate_count, True),
        ("gate list without the SRAM gates", older, None, False),
        ("gate list with a gate that the RTL does not have", patterns + ["u_core.u_spare_gate.u_cell"],
         args.gate_count, False),
        ("one gate more expected", patterns, (args.gate_count or 0) + 1, False),
    ]
    for title, gates, count, good_list in lists:
        _, faults = compare.held_open(rtl_results, gates, count)
        good = not faults if good_list else bool(faults)
        passed += good
        print(f"{'ok ' if good else 'BAD'} {title}: {'PASS' if not faults else 'FAIL'}")
        for fault in faults[:3]:
            print(f"    {fault}")
        if len(faults) > 3:
            print(f"    and {len(faults) - 3} more")
    total = len(cases) + 1 + len(lists)

    print(f"{passed} passed, {total - passed} failed")
    print("gating compare tests: " + ("PASS" if passed == total else "FAIL"))
    return 0 if passed == total else 1


def usage_even_port1_open(folder):
    # the change of mutant 15 of the default draw: the reset term of the gate stuck at 1
    one_table("u_usage_even", lambda text: edit_port_enable(text, 1, "!rst_n", "1'b1"))(folder)


def limit_tables(path):
    """Edited copies of the table of SRAM gate limits, each with the gate or word that it must be failed on."""
    lines = Path(path).read_text().splitlines()
    rows = [line for line in lines[1:] if line.strip()]
    if len(rows) < 3:
        raise SystemExit(f"{path} has fewer than three limits")
    first, second = rows[0].split(",")[0], rows[1].split(",")[0]
    header = lines[0]
    return [
        ("table as it is", lines, None),
        (f"limit of {first} above its share", [header, f"{first},99.9"] + rows[1:], first),
        (f"no limit for {second}", [header, rows[0]] + rows[2:], second),
        ("limit for a gate that the RTL does not have", lines + ["u_core.u_spare_bank.u_gate0,80"],
         "u_core.u_spare_bank.u_gate0"),
        ("limit that is not a number", [header, f"{first},eighty"] + rows[1:], "limits"),
        (f"limit of {first} above 100%", [header, f"{first},180"] + rows[1:], first),
        (f"two limits for {first}", lines + [rows[0]], first),
        ("table without its first line", rows, "limits"),
    ]


def activity_tests(args):
    cases = [
        ("RTL as it is", None, None),
        ("enable of u_search_gate held at 1", hold_search_gate_open, "u_core.u_search_gate"),
        ("reset term of the port 1 gate of u_usage_even stuck at 1", usage_even_port1_open,
         "u_core.u_usage_even.u_gate1"),
    ]
    limits, limit_faults = activity.read_limits(args.sram_limits)
    passed = 0
    measured = None
    for number, (title, edit, culprit) in enumerate(cases):
        print(f"{title}:")
        result = activity.measure(args.rtl.split(), args.models.split(), args.design, args.simulate,
                                  Path(args.work) / f"activity{number}", args.run, args.timeout, edit)
        if edit is None:
            measured = result
        faults = activity.judge(result, args.min_closed, args.min_frames, args.gates.split(), args.sram_gates.split(),
                                limits, limit_faults, args.gate_count)
        for fault in faults:
            print(f"FAIL {fault}")
        named = {fault.split(":")[0] for fault in faults}
        good = (named == {culprit}) if culprit else not faults
        passed += good
        print(f"{'ok ' if good else 'BAD'} {title}: {'FAIL' if faults else 'PASS'}, {result['seconds']:.0f} s")

    # tables of limits judged on the run of the RTL as it is
    tables = limit_tables(args.sram_limits)
    folder = Path(args.work) / "limits"
    folder.mkdir(parents=True, exist_ok=True)
    for number, (title, lines, culprit) in enumerate(tables):
        table = folder / f"limits{number}.csv"
        table.write_text("".join(f"{line}\n" for line in lines))
        table_limits, table_faults = activity.read_limits(table)
        with contextlib.redirect_stdout(io.StringIO()):
            faults = activity.judge(measured, args.min_closed, args.min_frames, args.gates.split(),
                                    args.sram_gates.split(), table_limits, table_faults, args.gate_count)
        # a bad row also leaves its gate without a limit, so the culprit need not stand alone
        named = {fault.split(":")[0] for fault in faults}
        good = (culprit in named) if culprit else not faults
        passed += good
        print(f"{'ok ' if good else 'BAD'} {title}: {'FAIL' if faults else 'PASS'}")
        for fault in faults[:2]:
            print(f"    {fault}")
        if len(faults) > 2:
            print(f"    and {len(faults) - 2} more")
    total = len(cases) + len(tables)

    print(f"{passed} passed, {total - passed} failed")
    print("gate activity tests: " + ("PASS" if passed == total else "FAIL"))
    return 0 if passed == total else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["compare", "activity"])
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--models", required=True, help="cell models, separated by spaces")
    parser.add_argument("--design", required=True, help="design.json, for the bench files and runs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with the bench top, to which a file list and plusargs are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--min-closed", type=float,
                        help="least closed share of every gate that is not an SRAM gate, in percent")
    parser.add_argument("--sram-gates", default="", help="instance patterns of the SRAM gate cells")
    parser.add_argument("--sram-limits", help="table of the least closed share of each SRAM gate")
    parser.add_argument("--min-frames", type=int, default=3)
    parser.add_argument("--gates", default="", help="instance patterns of gate cells that must be reported")
    parser.add_argument("--gate-count", type=int, help="number of gates that must be reported")
    parser.add_argument("--run", default="workload")
    args = parser.parse_args()

    if args.check == "compare":
        return compare_tests(args)
    if args.min_closed is None or args.sram_limits is None:
        parser.error("the activity tests need --min-closed and --sram-limits")
    return activity_tests(args)


if __name__ == "__main__":
    label = "gate activity tests" if "activity" in sys.argv[1:2] else "gating compare tests"
    sys.exit(compare.verdict_on_error(main, label))
