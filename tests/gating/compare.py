#!/usr/bin/env python3
"""Run every bench run on the gated RTL and on a copy with every clock gate held open, side by side, and fail
on any difference at the ports of dba or at the SRAM macros' inputs."""

import argparse
import fnmatch
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from copies import write_copies

SUMMARY = re.compile(r"^gating compare: (\d+) samples, (\d+) mismatches$", re.M)
FIRST = re.compile(r"^gating compare: (.+) first differs at (\S+)$", re.M)
HELD = re.compile(r"^gating compare: (held open|not held open) \S+\.u_open\.(\S+)\.u_held$", re.M)


def read_bench(design_file):
    design_file = Path(design_file).resolve()
    root = design_file.parent
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(periods) != 1:
        raise SystemExit(f"{design_file.name} gives no single clk_core period")
    runs = []
    for plusargs in bench["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusargs)
        if not match:
            raise SystemExit(f"cannot read the bench run {plusargs!r}")
        runs.append((match.group(1), shlex.split(plusargs) + [f"+period_ns={periods[0]}"]))
    if not runs:
        raise SystemExit(f"{design_file.name} lists no bench run")
    return [root / name for name in bench["files"]], runs


def simulate(command, log, folder, timeout):
    """Return the exit status, None after a time-out or when the command cannot start, and the seconds taken."""
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                       start_new_session=True)
        except OSError as error:
            handle.write(f"cannot start {command[0]}: {error}\n")
            return None, 0.0
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"stopped after {timeout} s\n")
            status = None
    return status, time.monotonic() - start


def judge(name, status, seconds, log):
    text = log.read_text(errors="replace")
    faults = []
    if status is None:
        faults.append("the simulator did not start" if text.startswith("cannot start") else "time-out")
    elif status != 0:
        faults.append(f"exit {status}")
    if not re.search(rf"^run {name} seed ", text, re.M):
        faults.append("the bench did not start this run")
    bench_pass = "BENCH FAIL" not in text and bool(re.search(r"^BENCH PASS$", text, re.M))
    if not bench_pass:
        faults.append("no BENCH PASS")
    summary = SUMMARY.search(text)
    samples = mismatches = None
    if not summary:
        faults.append("no comparison summary")
    else:
        samples, mismatches = int(summary.group(1)), int(summary.group(2))
        if mismatches:
            faults.append(f"{mismatches} mismatches")
        if samples == 0:
            faults.append("nothing compared")
    unread = [line for line in text.splitlines() if line.startswith("gating compare: ")
              and not (SUMMARY.fullmatch(line) or FIRST.fullmatch(line) or HELD.fullmatch(line))]
    faults += [f"cannot read {line!r}" for line in unread]
    held = sorted(name for state, name in HELD.findall(text) if state == "held open")
    faults += [f"{name} is not held open" for state, name in HELD.findall(text) if state != "held open"]
    return {
        "name": name,
        "faults": faults,
        "bench_pass": bench_pass,
        "samples": samples,
        "mismatches": mismatches,
        "first": FIRST.findall(text),
        "held": held,
        "seconds": seconds,
        "log": log,
    }


def compare(rtl, models, design_file, command, work, jobs=2, timeout=300, gated_edit=None, expected_runs=None,
            open_edit=None):
    """Run every bench run on one build of both copies and return a result for each."""
    work = Path(work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    bench_files, runs = read_bench(design_file)
    if expected_runs is not None and len(runs) != expected_runs:
        raise SystemExit(f"the bench lists {len(runs)} runs, not {expected_runs}")
    copies = write_copies(rtl, work / "copies", gated_edit, open_edit)
    files = [Path(model).resolve() for model in models] + copies + bench_files
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit("missing source: " + " ".join(missing))
    listing = work / "sources.f"
    listing.write_text("".join(f"{path}\n" for path in files))

    def run(entry):
        name, plusargs = entry
        log = work / f"{name}.log"
        status, seconds = simulate(shlex.split(command) + [str(listing)] + plusargs, log, work, timeout)
        return judge(name, status, seconds, log)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(run, runs))


def held_open(results, patterns, count=None):
    """Return the gates that the open copy holds open, and the faults against the expected gates."""
    faults = []
    sets = {tuple(result["held"]) for result in results}
    held = sorted(sets)[0] if sets else ()
    if len(sets) > 1:
        faults.append("the runs hold different gates open")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(f"{name}.u_cell", pattern) for name in held):
            faults.append(f"{pattern}: no gate held open")
    for name in held:
        if not any(fnmatch.fnmatchcase(f"{name}.u_cell", pattern) for pattern in patterns):
            faults.append(f"{name}: held open, but not a gate of the list")
    if count is not None and len(held) != count:
        faults.append(f"{len(held)} gates held open, {count} expected")
    return held, faults


def report(results):
    for result in results:
        counts = f"{result['samples']} samples" if result["samples"] is not None else "no count"
        verdict = "PASS" if not result["faults"] else "FAIL, " + ", ".join(result["faults"])
        print(f"{result['name']}: {verdict} ({counts}, {result['seconds']:.0f} s)")
        for what, when in result["first"]:
            print(f"  {what} first differs at {when}")
        if result["faults"]:
            print(f"  log {result['log']}")


def verdict_on_error(main, label):
    """Run main, and end with a FAIL line whatever stops it short."""
    try:
        return main()
    except SystemExit as stop:
        if stop.code in (0, None):
            raise
        if isinstance(stop.code, str):
            print(stop.code)
    except Exception:
        traceback.print_exc(file=sys.stdout)
    print(f"{label}: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--models", required=True, help="cell models, separated by spaces")
    parser.add_argument("--design", required=True, help="design.json, for the bench files and runs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with the bench top, to which a file list and plusargs are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--runs", type=int, help="number of bench runs that the design must list")
    parser.add_argument("--gates", default="", help="instance patterns of the gate cells that must be held open")
    parser.add_argument("--gate-count", type=int, help="number of gates that must be held open")
    args = parser.parse_args()

    start = time.monotonic()
    results = compare(args.rtl.split(), args.models.split(), args.design, args.simulate, args.work,
                      args.jobs, args.timeout, expected_runs=args.runs)
    report(results)
    failed = [result["name"] for result in results if result["faults"]]
    held, gate_faults = held_open(results, args.gates.split(), args.gate_count)
    print(f"gates held open in the open copy: {len(held)}")
    for name in held:
        print(f"  {name}")
    for fault in gate_faults:
        print(f"FAIL {fault}")
    print(f"{len(results)} runs in {time.monotonic() - start:.0f} s")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print("gating compare: " + ("PASS" if not failed and not gate_faults else "FAIL"))
    return 0 if not failed and not gate_faults else 1


if __name__ == "__main__":
    sys.exit(verdict_on_error(main, "gating compare"))
