#!/usr/bin/env python3
"""Show that the gating comparison fails on an enable that closes a cycle early or opens a cycle late, and that
the gate activity check fails on a gate held open."""

import argparse
import re
import sys
import time
from pathlib import Path

import activity
import compare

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
    for number, (title, edit, expected) in enumerate(cases):
        start = time.monotonic()
        results = compare.compare(args.rtl.split(), args.models.split(), args.design, args.simulate,
                                  Path(args.work) / f"compare{number}", args.jobs, args.timeout, edit)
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

    print(f"{passed} passed, {len(cases) - passed} failed")
    print("gating compare tests: " + ("PASS" if passed == len(cases) else "FAIL"))
    return 0 if passed == len(cases) else 1


def activity_tests(args):
    cases = [
        ("RTL as it is", None, None),
        ("enable of u_search_gate held at 1", hold_search_gate_open, "u_core.u_search_gate"),
    ]
    passed = 0
    for number, (title, edit, culprit) in enumerate(cases):
        print(f"{title}:")
        result = activity.measure(args.rtl.split(), args.models.split(), args.design, args.simulate,
                                  Path(args.work) / f"activity{number}", args.run, args.timeout, edit)
        faults = activity.judge(result, args.min_closed, args.min_frames, args.gates.split())
        for fault in faults:
            print(f"FAIL {fault}")
        named = {fault.split(":")[0] for fault in faults}
        good = (named == {culprit}) if culprit else not faults
        passed += good
        print(f"{'ok ' if good else 'BAD'} {title}: {'FAIL' if faults else 'PASS'}, {result['seconds']:.0f} s")

    print(f"{passed} passed, {len(cases) - passed} failed")
    print("gate activity tests: " + ("PASS" if passed == len(cases) else "FAIL"))
    return 0 if passed == len(cases) else 1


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
    parser.add_argument("--min-closed", type=float, help="least closed share of every gate, in percent")
    parser.add_argument("--min-frames", type=int, default=3)
    parser.add_argument("--gates", default="", help="instance patterns of gate cells that must be reported")
    parser.add_argument("--run", default="workload")
    args = parser.parse_args()

    if args.check == "compare":
        return compare_tests(args)
    if args.min_closed is None:
        parser.error("the activity tests need --min-closed")
    return activity_tests(args)


if __name__ == "__main__":
    label = "gate activity tests" if "activity" in sys.argv[1:2] else "gating compare tests"
    sys.exit(compare.verdict_on_error(main, label))
