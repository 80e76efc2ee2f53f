#!/usr/bin/env python3
"""Run the workload of the bench with a monitor on every clock gate, and fail when a gate is closed for less
than its share of the clk_core cycles of whole frames: its own share for an SRAM gate, one share for the others."""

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
RUN_LINE = re.compile(r"^gate run: (\S+)\.u_activity: (\d+) edges, (\d+) passed$", re.M)
PORT_LINE = re.compile(r"^port activity: (\S+): (\d+) edges, (\d+) selected, (\d+) closing, (\d+) in reset, "
                       r"(\d+) passed$", re.M)
LIMITS_HEADER = "gate,closed_min_percent"


def gate_name(path):
    """The instance below dba, as CLOCK_GATE_CELLS names it without the cell."""
    return path.split(".", 2)[2] if path.count(".") >= 2 else path


def measure(rtl, models, design_file, command, work, run="workload", timeout=300, edit=None):
    """Simulate one bench run and return its status, log text and the figures of each gate."""
    work = Path(work).resolve()
    rtl = [Path(source).resolve() for source in rtl]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    if edit:
        copy = work / "rtl"
        copy.mkdir()
        for source in rtl:
            shutil.copy(source, copy)
        edit(copy)
        names = [source.name for source in rtl]
        rtl = [copy / name for name in names] + sorted(path for path in copy.iterdir() if path.name not in names)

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
        frames, cycles, closed, busy, disagreements = map(int, match.groups()[1:])
        gates[gate_name(match.group(1))] = {"frames": frames, "cycles": cycles, "closed": closed, "busy": busy,
                                            "disagreements": disagreements}
    whole = {gate_name(match.group(1)): {"edges": int(match.group(2)), "passed": int(match.group(3))}
             for match in RUN_LINE.finditer(text)}
    ports = {}
    for match in PORT_LINE.finditer(text):
        edges, selected, closing, in_reset, passed = map(int, match.groups()[1:])
        ports[match.group(1)] = {"edges": edges, "selected": selected, "closing": closing, "in_reset": in_reset,
                                 "passed": passed}
    return {"run": run, "status": status, "seconds": seconds, "log": log, "text": text, "gates": gates,
            "whole": whole, "ports": ports}


def read_limits(path):
    """Return the least closed share of each SRAM gate from its table, and the faults of the table."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return {}, [f"limits: cannot read {path} ({error.strerror})"]
    if not lines or lines[0].strip() != LIMITS_HEADER:
        return {}, [f"limits: {path} does not begin with the line {LIMITS_HEADER}"]
    limits = {}
    faults = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 2 or not re.fullmatch(r"u_[\w.\[\]]+", fields[0]) \
                or not re.fullmatch(r"\d+(\.\d+)?", fields[1]):
            faults.append(f"limits: line {number} cannot be read: {line!r}")
            continue
        gate, value = fields[0], float(fields[1])
        if value > 100:
            faults.append(f"{gate}: limit of {value:g}% is above 100%")
        if gate in limits:
            faults.append(f"{gate}: two limits")
        limits[gate] = value
    return limits, faults


def is_sram_gate(name, patterns):
    return any(fnmatch.fnmatchcase(f"{name}.u_cell", pattern) for pattern in patterns)


def print_whole_run(result, sram_patterns):
    whole = result["whole"]
    ports = result["ports"]
    if not whole:
        return
    print(f"whole run, from power-up to the end of the {result['run']} run:")
    print(f"  {'SRAM gate':34} {'edges':>8} {'selected':>9} {'closing':>8} {'in reset':>9} {'passed':>8} {'closed':>7}")
    for name in sorted(name for name in whole if is_sram_gate(name, sram_patterns)):
        port = ports.get(name)
        run = whole[name]
        if port:
            share = 100.0 * (run["edges"] - run["passed"]) / run["edges"] if run["edges"] else 0.0
            print(f"  {name:34} {run['edges']:>8} {port['selected']:>9} {port['closing']:>8} {port['in_reset']:>9} "
                  f"{run['passed']:>8} {share:>6.1f}%")
    print(f"  {'other gate':34} {'edges':>8} {'passed':>8} {'closed':>7}")
    for name in sorted(name for name in whole if not is_sram_gate(name, sram_patterns)):
        run = whole[name]
        share = 100.0 * (run["edges"] - run["passed"]) / run["edges"] if run["edges"] else 0.0
        print(f"  {name:34} {run['edges']:>8} {run['passed']:>8} {share:>6.1f}%")


def judge(result, minimum, min_frames, expected, sram_patterns=(), limits=None, limit_faults=(), gate_count=None):
    """Print the figures and return the faults, each naming its gate where it has one."""
    limits = limits or {}
    faults = list(limit_faults)
    text = result["text"]
    if result["status"] is None:
        faults.append("simulation: " + ("the simulator did not start" if text.startswith("cannot start") else "time-out"))
    elif result["status"] != 0:
        faults.append(f"simulation: exit {result['status']}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        faults.append("bench: no BENCH PASS")
    bench_busy = re.search(r"^workload: engine busy ([\d.]+)% ", text, re.M)

    for prefix, pattern in (("gate activity: ", GATE_LINE), ("gate run: ", RUN_LINE), ("port activity: ", PORT_LINE)):
        unread = [line for line in text.splitlines() if line.startswith(prefix) and not pattern.fullmatch(line)]
        faults += [f"monitor: cannot read {line!r}" for line in unread]

    gates = result["gates"]
    if not gates:
        faults.append("monitor: no gate reported")
        return faults
    for pattern in expected:
        if not any(fnmatch.fnmatchcase(f"{name}.u_cell", pattern) for name in gates):
            faults.append(f"{pattern}: not reported")
    print(f"gates reported: {len(gates)}")
    if gate_count is not None and len(gates) != gate_count:
        faults.append(f"monitor: {len(gates)} gates reported, {gate_count} expected")

    sram = {name for name in gates if is_sram_gate(name, sram_patterns)}
    for name in sorted(set(gates) - set(result["whole"])):
        faults.append(f"{name}: no figures of the whole run")
    for name in sorted(sram - set(result["ports"])):
        faults.append(f"{name}: no port figures")
    for name in sorted(set(result["ports"]) & set(result["whole"])):
        if result["ports"][name]["passed"] != result["whole"][name]["passed"]:
            faults.append(f"{name}: the gate and port monitors count different passed edges")
    for name in sorted(set(limits) - sram):
        faults.append(f"{name}: limit for a gate that is not an SRAM gate of this run")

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
        bound = limits.get(name) if name in sram else minimum
        print(f"{name}: closed {share:.1f}% ({gate['closed']} cycles), at least "
              + (f"{bound:g}%" if bound is not None else "?"))
        if bound is None:
            faults.append(f"{name}: no closed-share limit")
        elif share < bound:
            faults.append(f"{name}: closed {share:.1f}%, below {bound:g}%")
        if gate["disagreements"]:
            faults.append(f"{name}: {gate['disagreements']} edges passed or stopped against the latched enable")
    print_whole_run(result, sram_patterns)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--models", required=True, help="cell models, separated by spaces")
    parser.add_argument("--design", required=True, help="design.json, for the bench files and runs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with the bench top, to which a file list and plusargs are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-closed", type=float, required=True,
                        help="least closed share of every gate that is not an SRAM gate, in percent")
    parser.add_argument("--sram-gates", default="", help="instance patterns of the SRAM gate cells")
    parser.add_argument("--sram-limits", required=True, help="table of the least closed share of each SRAM gate")
    parser.add_argument("--min-frames", type=int, default=3)
    parser.add_argument("--gates", default="", help="instance patterns of gate cells that must be reported")
    parser.add_argument("--gate-count", type=int, help="number of gates that must be reported")
    parser.add_argument("--run", default="workload")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    limits, limit_faults = read_limits(args.sram_limits)
    result = measure(args.rtl.split(), args.models.split(), args.design, args.simulate, args.work, args.run,
                     args.timeout)
    print(f"{args.run} run: exit {result['status']}, {result['seconds']:.0f} s, log {result['log']}")
    faults = judge(result, args.min_closed, args.min_frames, args.gates.split(), args.sram_gates.split(), limits,
                   limit_faults, args.gate_count)
    for fault in faults:
        print(f"FAIL {fault}")
    print("gate activity: " + ("PASS" if not faults else "FAIL"))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(verdict_on_error(main, "gate activity"))
