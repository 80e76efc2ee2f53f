#!/usr/bin/env python3
"""Run the workload of the bench with a monitor on every clock gate, and fail when a gate is closed for less
than the given share of the clk_core cycles of whole frames."""

import argparse
import fnmatch
import re
import shlex
import shutil
import sys
from pathlib import Path

from compare import read_bench, simulate, verdict_on_error

HERE = Path(__file__).resolve().parent
MONITOR = HERE / "gate_activity.sv"

GATE_LINE = re.compile(r"^gate activity: (\S+)\.u_activity: (\d+) frames, (\d+) cycles, (\d+) closed, (\d+) busy, "
                       r"(\d+) edges against the enable$", re.M)


def measure(rtl, models, design_file, command, work, run="workload", timeout=300, edit=None):
    """Simulate one bench run and return its status, log text and a record for each gate."""
    work = Path(work).resolve()
    rtl = [Path(source).resolve() for source in rtl]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if edit:
        copy = work / "rtl"
        copy.mkdir()
        for source in rtl:
            shutil.copy(source, copy)
        rtl = [copy / source.name for source in rtl]
        edit(copy)

    bench_files, runs = read_bench(design_file)
    plusargs = dict(runs).get(run)
    if plusargs is None:
        raise SystemExit(f"the bench has no run {run}")
    files = [Path(model).resolve() for model in models] + rtl + [MONITOR] + bench_files
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit("missing source: " + " ".join(missing))
    listing = work / "sources.f"
    listing.write_text("".join(f"{path}\n" for path in files))

    log = work / f"{run}.log"
    status, seconds = simulate(shlex.split(command) + [str(listing)] + plusargs, log, work, timeout)
    text = log.read_text(errors="replace")
    gates = {}
    for match in GATE_LINE.finditer(text):
        path = match.group(1)
        name = path.split(".", 2)[2] if path.count(".") >= 2 else path
        frames, cycles, closed, busy, disagreements = map(int, match.groups()[1:])
        gates[name] = {"frames": frames, "cycles": cycles, "closed": closed, "busy": busy,
                       "disagreements": disagreements}
    return {"run": run, "status": status, "seconds": seconds, "log": log, "text": text, "gates": gates}


def judge(result, minimum, min_frames, expected):
    """Print the figures and return the faults, each naming its gate where it has one."""
    faults = []
    text = result["text"]
    if result["status"] is None:
        faults.append("simulation: " + ("the simulator did not start" if text.startswith("cannot start") else "time-out"))
    elif result["status"] != 0:
        faults.append(f"simulation: exit {result['status']}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        faults.append("bench: no BENCH PASS")
    bench_busy = re.search(r"^workload: engine busy ([\d.]+)% ", text, re.M)

    unread = [line for line in text.splitlines()
              if line.startswith("gate activity: ") and not GATE_LINE.fullmatch(line)]
    faults += [f"monitor: cannot read {line!r}" for line in unread]

    gates = result["gates"]
    if not gates:
        faults.append("monitor: no gate reported")
        return faults
    for pattern in expected:
        if not any(fnmatch.fnmatchcase(f"{name}.u_cell", pattern) for name in gates):
            faults.append(f"{pattern}: not reported")

    counts = {(gate["frames"], gate["cycles"], gate["busy"]) for gate in gates.values()}
    frames, cycles, busy = sorted(counts)[0]
    if len(counts) != 1:
        faults.append("monitor: the gates saw different frames")
    print(f"frames counted: {frames}, {cycles} clk_core cycles")
    if frames < min_frames:
        faults.append(f"monitor: {frames} frames, fewer than {min_frames}")
    if cycles == 0:
        return faults + ["monitor: no cycle counted"]
    print(f"engine busy: {100.0 * busy / cycles:.1f}% of the cycles"
          + (f" (bench {bench_busy.group(1)}%)" if bench_busy else ""))

    for name, gate in sorted(gates.items()):
        share = 100.0 * gate["closed"] / cycles
        print(f"{name}: closed {share:.1f}% ({gate['closed']} cycles)")
        if share < minimum:
            faults.append(f"{name}: closed {share:.1f}%, below {minimum}%")
        if gate["disagreements"]:
            faults.append(f"{name}: {gate['disagreements']} edges passed or stopped against the latched enable")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--models", required=True, help="cell models, separated by spaces")
    parser.add_argument("--design", required=True, help="design.json, for the bench files and runs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with the bench top, to which a file list and plusargs are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-closed", type=float, required=True, help="least closed share of every gate, in percent")
    parser.add_argument("--min-frames", type=int, default=3)
    parser.add_argument("--gates", default="", help="instance patterns of gate cells that must be reported")
    parser.add_argument("--run", default="workload")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    result = measure(args.rtl.split(), args.models.split(), args.design, args.simulate, args.work, args.run,
                     args.timeout)
    print(f"{args.run} run: exit {result['status']}, {result['seconds']:.0f} s, log {result['log']}")
    faults = judge(result, args.min_closed, args.min_frames, args.gates.split())
    for fault in faults:
        print(f"FAIL {fault}")
    print("gate activity: " + ("PASS" if not faults else "FAIL"))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(verdict_on_error(main, "gate activity"))
