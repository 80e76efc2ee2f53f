#!/usr/bin/env python3
"""Measure the clock trees of the layout in every mode and corner and hold them to their limits."""

import argparse
import csv
import os
import shlex
import subprocess
import sys
from pathlib import Path

LIMITS = {
    "insertion_clk_core": 3.5,
    "insertion_clk_map": 4.0,
    "insertion_clk_us": 4.0,
    "skew": 0.6,
    "crossing_skew": 0.7,
    "test_skew": 0.6,
}
MAIN_MODE = "func"
JUDGED_CORNER = "slow"
FUNCTIONAL_CLOCKS = ["clk_core", "clk_map", "clk_us", "hclk"]
TEST_CLOCK = "test_clk"
# pins of the clock network by kind, and whether every mode has them or only those with the test clock
SLEW_KINDS = [
    ("buffer", "buffers and inverters", "every"),
    ("gate", "clock gates", "every"),
    ("mux", "test muxes", "every"),
    ("delay", "delay cells", "test"),
    ("register", "register and macro clock pins", "every"),
    ("port", "clock ports", "every"),
    ("other", "other pins", None),
]
SESSION_SCRIPT = Path(__file__).with_name("clock_tree.tcl")


def parse_limits(entries):
    limits = dict(LIMITS)
    for entry in entries:
        name, _, value = entry.partition("=")
        if name not in LIMITS and name != "slew":
            raise SystemExit(f"unknown limit {name}; known: {', '.join(sorted(LIMITS))}, slew")
        limits[name] = float(value)
    return limits


def check_inputs(args):
    problems = []
    database = args.def_file or args.odb
    if not database:
        problems.append("no database or DEF given")
    elif not Path(database).is_file():
        problems.append(f"database {database} does not exist")
    for corner in args.corners:
        spef = getattr(args, f"spef_{corner}", "")
        if spef and not Path(spef).is_file():
            problems.append(f"SPEF {spef} for the {corner} corner does not exist")
    for name in ("MODE_SDCS", "PLATFORM_DIR", "CLOCK_ROOT_LOADS", "CROSSING_CLOCKS", "SCAN_DOMAINS"):
        if not os.environ.get(name):
            problems.append(f"{name} is not set")
    return problems


def run_session(args, script, mode, corner, log):
    env = dict(os.environ)
    env.update(
        CLOCK_MODE=mode,
        CLOCK_CORNER=corner,
        CLOCK_ODB=args.odb or "",
        CLOCK_DEF=args.def_file or "",
        CLOCK_LEFS=args.lefs,
        CLOCK_SPEF=getattr(args, f"spef_{corner}", "") or "",
    )
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(args.layout) + [str(script)], env=env,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip("\n").split("\t") for line in open(log)]
    if status != 0 or ["end"] not in lines:
        tail = "".join(open(log).readlines()[-5:])
        return None, f"session {mode} {corner} stopped (exit {status}), see {log}:\n{tail}"
    return lines, None


def read_session(lines):
    session = {"clocks": {}, "sinks": {}, "unclocked": [], "unannotated": [], "crossings": {}, "pairs": {},
               "slews": [], "gates": [], "traces": {}}
    for fields in lines:
        kind = fields[0]
        if kind == "session":
            session["parasitics"] = fields[3]
        elif kind == "clock":
            session["clocks"][fields[1]] = fields[2] == "1"
        elif kind == "sink":
            clock, role, pin, tree, early, late, mean = fields[1:8]
            session["sinks"].setdefault(clock, []).append(
                {"role": role, "pin": pin, "tree": tree == "1", "early": float(early),
                 "late": float(late), "mean": float(mean)})
        elif kind == "unclocked":
            session["unclocked"].append((fields[1], fields[2]))
        elif kind == "unannotated":
            session["unannotated"].append(fields[1])
        elif kind == "crossing":
            session["crossings"][(fields[1], fields[2])] = int(fields[4])
        elif kind == "pair":
            session["pairs"].setdefault((fields[1], fields[2]), []).append((fields[3], fields[4]))
        elif kind == "slew":
            session["slews"].append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
        elif kind == "gate":
            name, master, net, tree, clocks = fields[1:6]
            session["gates"].append(
                {"name": name, "master": master, "net": net, "tree": tree == "1",
                 "clocks": [] if clocks == "-" else clocks.split(","), **walk(fields[6:9])})
        elif kind == "trace":
            session["traces"][fields[1]] = walk(fields[2:5])
    return session


def walk(fields):
    gates, root, reason = [None if field == "-" else field for field in fields]
    return {"gates": gates.split(",") if gates else [], "root": root, "reason": reason}


def insertion_range(sinks):
    means = [sink["mean"] for sink in sinks]
    flops = sum(sink["role"] == "flop" for sink in sinks)
    macros = len(sinks) - flops
    counted = f"{flops} flops" + (f", {macros} macro pins" if macros else "")
    return counted, f"{min(means):.3f} to {max(means):.3f}"


def spread(values):
    return max(values) - min(values)


def judge(mode, corner, session, limits):
    rows = []

    def row(figure, value, limit=None, passed=None):
        result = "info" if passed is None else ("PASS" if passed else "FAIL")
        limit_text = "" if limit is None else f"{limit:.3f}"
        rows.append([mode, corner, figure, value, limit_text, result])

    if session["unannotated"]:
        names = session["unannotated"]
        row(f"clock net drivers without parasitics, {len(names)}", ", ".join(names[:3]), passed=False)

    def gates_of(sink):
        trace = session["traces"].get(sink["pin"])
        return trace["gates"] if trace else []

    expected = FUNCTIONAL_CLOCKS if mode == MAIN_MODE else [TEST_CLOCK]
    for clock in expected:
        if clock not in session["clocks"]:
            row(f"{clock} tree", f"not defined in {mode}", passed=False)

    arrival = {}
    for clock, propagated in session["clocks"].items():
        sinks = session["sinks"].get(clock, [])
        flops = [sink for sink in sinks if sink["role"] == "flop"]
        macros = [sink for sink in sinks if sink["role"] == "macro"]
        roots = [sink for sink in sinks if sink["role"] == "root"]
        on_tree = sum(sink["tree"] for sink in flops + macros)
        for sink in sinks:
            arrival[sink["pin"]] = sink["mean"]

        # a clock without a tree gives no insertion or skew to pass
        if not propagated or on_tree == 0:
            state = "ideal" if not propagated else "no tree nets"
            row(f"{clock} tree", f"{state}, {len(flops) + len(macros)} sinks", passed=False)
            continue
        row(f"{clock} tree", f"{on_tree} of {len(flops) + len(macros)} sinks on tree nets",
            passed=on_tree == len(flops) + len(macros))
        if not flops:
            row(f"{clock} sinks", "no register", passed=False)
            continue

        means = [sink["mean"] for sink in flops + macros]
        late = max(sink["late"] for sink in flops + macros)
        value = f"{min(means):.3f} to {max(means):.3f} (late {late:.3f})"
        limit = limits.get(f"insertion_{clock}")
        judged = mode == MAIN_MODE and corner == JUDGED_CORNER and limit is not None
        counted = f"{len(flops)} flops" + (f", {len(macros)} macro pins" if macros else "")
        row(f"{clock} insertion, {counted}", value,
            limit if judged else None, max(means) <= limit if judged else None)

        skew = spread([sink["mean"] for sink in flops])
        limit = limits["skew"] if mode == MAIN_MODE else limits["test_skew"]
        label = "skew" if mode == MAIN_MODE else "skew across all sinks"
        row(f"{clock} {label}, {len(flops)} flops", f"{skew:.3f}", limit, skew <= limit)
        if macros and mode == MAIN_MODE:
            skew = spread([sink["mean"] for sink in flops + macros])
            row(f"{clock} skew with macro pins, {len(flops)} flops, {len(macros)} macro pins", f"{skew:.3f}",
                limit, skew <= limit)

        if macros:
            flop_mean = sum(sink["mean"] for sink in flops) / len(flops)
            offsets = [sink["mean"] - flop_mean for sink in macros]
            row(f"{clock} macro pins against the flop mean",
                f"{min(offsets):+.3f} to {max(offsets):+.3f}")
        for sink in roots:
            row(f"{clock} root load {sink['pin']}", f"{sink['mean']:.3f}")

        # ungated sinks and the sinks behind each gate, for information
        behind = {}
        for sink in flops + macros:
            for gate in gates_of(sink):
                behind.setdefault(gate, []).append(sink)
        ungated = [sink for sink in flops + macros if not gates_of(sink)]
        if ungated:
            counted, value = insertion_range(ungated)
            row(f"{clock} ungated insertion, {counted}", value)
        for gate in sorted(behind):
            counted, value = insertion_range(behind[gate])
            row(f"{clock} insertion behind {gate}, {counted}", value)

    unclocked = {}
    for clock, pin in session["unclocked"]:
        unclocked.setdefault(clock, []).append(pin)
    for clock, pins in unclocked.items():
        row(f"{clock} sinks without arrival, {len(pins)}", ", ".join(pins[:3]), passed=False)

    # the test clock reaches every register clock pin in a test mode
    if mode != MAIN_MODE and TEST_CLOCK in session["clocks"]:
        reached = len(session["sinks"].get(TEST_CLOCK, []))
        pins = len(session["traces"])
        row(f"{TEST_CLOCK} sinks", f"{reached} of {pins} register clock pins", passed=reached == pins and pins > 0)

    # every clock pin walked back to a root
    traces = session["traces"]
    if not traces:
        row("sinks walked to a root", "no clock pin walked", passed=False)
    unreached = [(pin, trace["reason"]) for pin, trace in traces.items() if trace["reason"]]
    if unreached:
        row(f"sinks not reached from a root, {len(unreached)}",
            "; ".join(f"{pin}: {reason}" for pin, reason in unreached[:3]), passed=False)
    unwalked = sorted({sink["pin"] for sinks in session["sinks"].values() for sink in sinks} - set(traces))
    if unwalked:
        row(f"sinks not walked, {len(unwalked)}", ", ".join(unwalked[:3]), passed=False)

    # clock gates, each on a tree net with a sink of every clock at its clock pin
    for gate in session["gates"]:
        name = gate["name"]
        if gate["reason"]:
            row(f"clock gate {name} not reached from a root", gate["reason"], passed=False)
        if not gate["tree"]:
            row(f"clock gate {name} output", f"{gate['net']} is no tree net", passed=False)
        if not gate["clocks"]:
            row(f"clock gate {name}", "no clock at its clock pin", passed=False)
        for clock in gate["clocks"]:
            sinks = [sink for sink in session["sinks"].get(clock, []) if name in gates_of(sink)]
            if not sinks:
                row(f"{clock} sinks behind {name}", "none", passed=False)

    # crossings, each pair of registers on either end of a path
    for launch, capture in session["crossings"]:
        pairs = sorted(set(session["pairs"].get((launch, capture), [])))
        if not pairs:
            row(f"{launch} to {capture} crossing", "no register pair")
            continue
        worst = max(pairs, key=lambda pair: abs(arrival[pair[1]] - arrival[pair[0]]))
        skew = arrival[worst[1]] - arrival[worst[0]]
        limit = limits["crossing_skew"]
        row(f"{launch} to {capture} crossing skew, {len(pairs)} pairs",
            f"{skew:+.3f} at {worst[1]}", limit, abs(skew) <= limit)
    if mode == MAIN_MODE:
        crossing_clocks = os.environ["CROSSING_CLOCKS"].split()
        for launch, capture in zip(crossing_clocks[0::2], crossing_clocks[1::2]):
            if not session["pairs"].get((launch, capture)) and not session["pairs"].get((capture, launch)):
                row(f"{launch} and {capture} crossing", "no register pair in either direction", passed=False)

    # clock network slew, which an ideal clock does not have
    ideal = [clock for clock, propagated in session["clocks"].items() if not propagated]
    if ideal:
        row("clock slew", f"not measured, {', '.join(ideal)} ideal", passed=False)
    elif session["slews"]:
        cap = limits.get("slew", float("inf"))
        pins = [(min(limit, cap) - slew, pin, min(limit, cap), slew, kind)
                for pin, limit, slew, kind in session["slews"]]
        margin, pin, limit, slew, _ = min(pins)
        over = sum(entry[0] < 0 for entry in pins)
        row(f"clock slew, {len(pins)} pins, {over} over", f"{slew:.3f} at {pin}", limit, over == 0)

        # each kind of pin, which must all be there
        with_test_clock = TEST_CLOCK in session["clocks"]
        for kind, label, where in SLEW_KINDS:
            group = [entry for entry in pins if entry[4] == kind]
            if not group:
                if where == "every" or (where == "test" and with_test_clock):
                    row(f"clock slew at {label}", "no pin measured", passed=False)
                continue
            margin, pin, limit, slew, _ = min(group)
            over = sum(entry[0] < 0 for entry in group)
            counted = f"{len(group)} pin" + ("s" if len(group) > 1 else "")
            row(f"clock slew at {label}, {counted}, {over} over", f"{slew:.3f} at {pin}", limit, over == 0)
    else:
        row("clock slew", "no clock net", passed=False)
    return rows


def format_table(rows):
    header = ["mode", "corner", "figure (ns)", "value", "limit", "result"]
    widths = [max(len(str(line[i])) for line in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--odb", default="")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--lefs", default="", help="LEF files for a DEF, in reading order")
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--modes", nargs="+", help="modes to measure, by default every mode of MODE_SDCS")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limit", action="append", default=[], help="NAME=VALUE in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--script", default=str(SESSION_SCRIPT))
    args = parser.parse_args()
    limits = parse_limits(" ".join(args.limit).split())

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = check_inputs(args)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    modes = args.modes or [entry.split("=", 1)[0] for entry in os.environ["MODE_SDCS"].split()]
    rows = []
    notes = [f"database: {args.def_file or args.odb}"]
    failed = False
    for mode in modes:
        for corner in args.corners:
            lines, error = run_session(args, args.script, mode, corner, out / f"{mode}_{corner}.log")
            if error:
                print(f"FAIL {error}")
                rows.append([mode, corner, "session", "stopped", "", "FAIL"])
                failed = True
                continue
            session = read_session(lines)
            notes.append(f"{mode} {corner}: parasitics {session['parasitics']}")
            rows += judge(mode, corner, session, limits)
            with open(out / f"sinks_{mode}_{corner}.csv", "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["clock", "role", "pin", "early", "late", "mean", "gates"])
                for clock, sinks in session["sinks"].items():
                    for sink in sinks:
                        trace = session["traces"].get(sink["pin"], {"gates": []})
                        writer.writerow([clock, sink["role"], sink["pin"], sink["early"], sink["late"],
                                         sink["mean"], " ".join(trace["gates"])])

    table = "\n".join(notes) + "\n\n" + format_table(rows) + "\n"
    (out / "clock_tree.txt").write_text(table)
    print(table)
    failures = [line for line in rows if line[5] == "FAIL"]
    if failures or failed:
        print(f"{len(failures)} of {len(rows)} figures over their limits or not measured")
    else:
        print(f"all {len(rows)} figures within their limits")
    return 1 if failures or failed else 0


if __name__ == "__main__":
    sys.exit(main())
