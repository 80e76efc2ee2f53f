#!/usr/bin/env python3
"""Time four copies of the block in a small top with the chip SDCs and the hand-off timing views."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
STA_SCRIPT = HERE / "chip_sta.tcl"
TOP_SCRIPT = HERE / "chip_top.py"
CELL_LIBS = {"ss": "sky130_fd_sc_hd__ss_100C_1v60.lib", "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib",
             "ff": "sky130_fd_sc_hd__ff_n40C_1v95.lib"}
BIG_STAGE = "clkdlybuf4s50_1"
SMALL_STAGE = "clkbuf_2"
TRIAL_CHAIN = [BIG_STAGE, BIG_STAGE, SMALL_STAGE, SMALL_STAGE]
ROOTS = {"core": "clk_core", "divider": "clk_core", "ahb": "hclk", "test": "test_clk"}
GROUP_CLOCKS = {"core": "u_core_buffer0/X", "us": "u_us_buffer0/X", "map": "u_map_buffer0/X",
                "ahb": "u_ahb_buffer0/X", "divider": "u_divider_mux0/X"}
# port groups of a copy, in the order of the tables
GROUPS = [("upstream", r"us_"), ("map_ready", r"map_ready$"), ("map outputs", r"map_(valid|data|first|last)"),
          ("frame_sync", r"frame_sync$"), ("AHB inputs", r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hresetn)\b"),
          ("AHB outputs", r"(hrdata|hreadyout|hresp)\b"), ("scan_in", r"scan_in"), ("scan_out", r"scan_out"),
          ("resets", r"rst_"), ("clocks and test pins", r"(clk_core|hclk|test_clk|test_mode|scan_en)$")]
FRAMER_CLOCK = re.compile(r"clk_(us|map)\d+$")
# modes that put test_clk on every flop
TEST_CLOCK_MODES = ("shift", "capture")


def group_of(pin):
    port = pin.split("/", 1)[1]
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    raise ValueError(f"{pin} is in no port group")


def run_sta(args, work, label, netlist, mode, corner, sdc, arrivals, instances):
    log = work / f"{label}.log"
    env = {"CHIP_LIBS": f"{args.cell_libs}/{CELL_LIBS[corner]} {args.handoff}/lib/{args.block}_{mode}_{corner}.lib",
           "CHIP_NETLIST": str(netlist), "CHIP_TOP": args.top, "CHIP_SDC": str(sdc),
           "CHIP_ARRIVALS": " ".join(arrivals), "CHIP_INSTANCES": " ".join(instances)}
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(STA_SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, [f"{label}: no result after {args.timeout} s, log {log}"]
    except OSError as error:
        return None, [f"{label}: cannot run {args.sta}: {error.strerror}"]
    text = log.read_text()
    problems = []
    if result.returncode:
        problems.append(f"{label}: exit {result.returncode}, log {log}")
    if not text.rstrip().endswith("chip_sta: done"):
        problems.append(f"{label}: the session stopped before its end, log {log}")
    return text, problems


def section(text, name):
    match = re.search(r"^%s: begin\n(.*?)^%s: end$" % (name, name), text, re.M | re.S)
    return match.group(1).strip().splitlines() if match else None


def arrivals_of(text):
    """{pin: mid arrival of the rising clock edge}"""
    found = {}
    for pin, body in re.findall(r"^arrival: (\S+)\n((?:\(.*\n)+)", text, re.M):
        for early, late in re.findall(r"^\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)", body, re.M):
            found[pin] = (float(early) + float(late)) / 2
            break
    return found


def parse_paths(text):
    """Pins with their roles, and {(pin, max or min): path} with clocks, edge times and slack."""
    pins = {}
    for pin, direction, roles in re.findall(r"^pin: (\S+) (\w+) ?(\S*)$", text, re.M):
        pins[pin] = (direction, [role for role in roles.split(",") if role])
    paths = {}
    for pin, side, body in re.findall(r"^path: (\S+) (max|min)\n(.*?)(?=^path: |^pin: |^clock: |^chip_sta: done)",
                                      text, re.M | re.S):
        edges = re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)", body, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
        if "No paths found" in body or len(edges) < 2 or not slack:
            paths[(pin, side)] = None
            continue
        paths[(pin, side)] = {"launch": edges[0][1], "launch_time": float(edges[0][0]),
                              "capture": edges[1][1], "capture_time": float(edges[1][0]),
                              "slack": float(slack.group(1))}
    return pins, paths


def insertions(args, mode, corner):
    """{clock: mean insertion} from the hand-off report of a timing view."""
    path = Path(args.handoff) / f"reports/model_{mode}_{corner}.txt"
    found = {clock: float(mean) for clock, mean in
             re.findall(r"^insertion_(\w+)_ns [\d.]+ ([\d.]+) [\d.]+$", path.read_text(), re.M)}
    if not found:
        raise ValueError(f"{path}: no insertion figures")
    return found


def chain_for(need, big, small):
    """Delay cells that come nearest to the delay needed without passing it.

    A chip flop clocked later than the copies' registers loses hold against
    their earliest outputs at ff, so the chain stops short of the need rather
    than pass it."""
    if need <= 0:
        return []
    count = int(math.floor(need / big))
    rest = int(math.floor((need - count * big) / small))
    return [BIG_STAGE] * count + [SMALL_STAGE] * max(rest, 0)


def balance(args, work):
    """Size the delay chains so that the chip's flops are clocked as late as the copies' registers at ss."""
    trial = work / "trial.v"
    write_top(args, trial, {branch: TRIAL_CHAIN for branch in ROOTS})
    chain_pins = [f"u_{branch}_chain0_{index}/X" for branch in ROOTS for index in range(len(TRIAL_CHAIN))]
    root_pins = [f"u_{clock}_root/X" for clock in set(ROOTS.values())]
    figures = {}
    for mode, pins in (("func", ["u_dba0/clk_core", "u_dba0/hclk"]), ("shift", ["u_dba0/test_clk"])):
        text, problems = run_sta(args, work, f"trial_{mode}", trial, mode, "ss", args.sdc[mode],
                                 pins + root_pins + chain_pins + list(GROUP_CLOCKS.values()), [])
        if problems:
            raise ValueError("; ".join(problems))
        figures[mode] = arrivals_of(text)
    targets = {**insertions(args, "func", "ss"), **insertions(args, "shift", "ss")}

    chains = {}
    notes = []
    for branch, clock in ROOTS.items():
        mode = "shift" if branch == "test" else "func"
        found = figures[mode]
        root = found[f"u_{clock}_root/X"]
        stages = [found[f"u_{branch}_chain0_{index}/X"] for index in range(len(TRIAL_CHAIN))]
        big = (stages[1] - root) / 2
        small = (stages[3] - stages[1]) / 2
        chain = stages[3] - root
        if branch == "test":
            pin = found["u_dba0/test_clk"]
            groups = {group: targets["test_clk"] for group in ("core", "us", "map", "ahb")}
        elif branch == "core":
            pin = found["u_dba0/clk_core"]
            groups = {"core": targets["clk_core"]}
        elif branch == "divider":
            pin = found["u_dba0/clk_core"]
            groups = {"us": targets["clk_us"], "map": targets["clk_map"]}
        else:
            pin = found["u_dba0/hclk"]
            groups = {"ahb": targets["hclk"]}
        needs = [pin + insertion - (found[GROUP_CLOCKS[group]] - chain) for group, insertion in groups.items()]
        chains[branch] = chain_for(sum(needs) / len(needs), big, small)
        notes.append(f"{branch}: {len(chains[branch])} delay cells for {sum(needs) / len(needs):.2f} ns "
                     f"({big:.3f} and {small:.3f} ns a cell)")
    (work / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    return chains, notes


def balance_note(arrival, mode):
    """Clock arrival at each group of the chip's flops after the copy's clock pin."""
    shown = []
    for group, pin in GROUP_CLOCKS.items():
        if mode in TEST_CLOCK_MODES:
            reference = "u_dba0/test_clk"
        else:
            reference = "u_dba0/hclk" if group == "ahb" else "u_dba0/clk_core"
        if pin in arrival and reference in arrival:
            shown.append(f"{group} {arrival[pin] - arrival[reference]:.2f}")
    return "chip flops clocked after the copy's clock pin by (ns) " + ", ".join(shown)


def write_top(args, path, chains):
    command = [sys.executable, str(TOP_SCRIPT), "--netlist", f"{args.handoff}/{args.block}.v", "--block", args.block,
               "--top", args.top, "--output", str(path)]
    command += [f"--chain={branch}={','.join(cells)}" for branch, cells in chains.items()]
    command.append(f"--comment=delay chains sized by scripts/chip_sta.py for the mean insertion at ss in "
                   f"{args.handoff}/reports/model_func_ss.txt and model_shift_ss.txt")
    subprocess.run(command, check=True)


def judge(args, text, mode, corner, copies):
    """Problems of one session, and its rows: copy, group, pins, timed paths, setup and hold slack."""
    problems = []
    for name in ("sdc", "check"):
        lines = section(text, name)
        if lines is None:
            problems.append(f"{mode} {corner}: no {name} section in the log")
        elif lines:
            problems += [f"{mode} {corner}: {line}" for line in lines[:10]]
    periods = {clock: float(period) for clock, period in re.findall(r"^clock: (\S+) ([\d.]+)$", text, re.M)}
    pins, paths = parse_paths(text)
    rows = {}
    for copy in copies:
        for name, _ in GROUPS:
            rows[(copy, name)] = {"pins": 0, "paths": 0, "setup": None, "hold": None}
    for pin, (direction, roles) in sorted(pins.items()):
        copy = pin.split("/")[0]
        row = rows[(copy, group_of(pin))]
        row["pins"] += 1
        sides = []
        if "setup" in roles or "recovery" in roles or "Reg_Clk_to_Q" in roles:
            sides.append("max")
        if "hold" in roles or "removal" in roles or "Reg_Clk_to_Q" in roles:
            sides.append("min")
        for side in sides:
            path = paths.get((pin, side))
            if path is None:
                problems.append(f"{mode} {corner}: {pin} has a {'setup' if side == 'max' else 'hold'} arc in its "
                                "view but no timed path")
                continue
            row["paths"] += 1
            check = "setup" if side == "max" else "hold"
            row[check] = path["slack"] if row[check] is None else min(row[check], path["slack"])
            framer = [clock for clock in (path["launch"], path["capture"]) if FRAMER_CLOCK.match(clock)]
            relation = path["capture_time"] - path["launch_time"]
            if side == "max":
                expected = periods.get(framer[0] if framer else path["capture"])
            else:
                expected = 0.0
            if expected is None:
                problems.append(f"{mode} {corner}: no period of {path['capture']} in the log")
            elif abs(relation - expected) > 0.001:
                problems.append(f"{mode} {corner}: {pin} {check} from {path['launch']} at {path['launch_time']:.3f} "
                                f"to {path['capture']} at {path['capture_time']:.3f} ns, "
                                f"expected {expected:.3f} ns apart")
            if path["slack"] < 0:
                problems.append(f"{mode} {corner}: {pin} {check} slack {path['slack']:+.3f} ns")
    if not pins:
        problems.append(f"{mode} {corner}: no pin of a copy was reported")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--cell-libs", required=True, help="folder of the sky130_fd_sc_hd Liberty files")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=PATH of a chip SDC")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--block", default="dba")
    parser.add_argument("--top", default="dba_x4")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--sta", default="sta", help="the OpenSTA binary")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a session may take")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        chains, notes = balance(args, work)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL clock balance of the top: {error}")
        print("chip_sta: 0 passed, 1 failed")
        return 1
    for note in notes:
        print(f"NOTE chain {note}")
    netlist = work / f"{args.top}.v"
    write_top(args, netlist, chains)

    instances = [f"u_{args.block}{copy}" for copy in range(args.copies)]
    balance_pins = ["u_dba0/clk_core", "u_dba0/hclk", "u_dba0/test_clk"] + list(GROUP_CLOCKS.values())
    summary = []
    passed = failed = 0
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode}_{corner}"
            text, problems = run_sta(args, work, label, netlist, mode, corner, args.sdc[mode], balance_pins,
                                     instances)
            rows = {}
            if text is not None:
                found, rows = judge(args, text, mode, corner, instances)
                problems += found
                print(f"NOTE {mode} {corner}: {balance_note(arrivals_of(text), mode)}")
            for (copy, group), row in rows.items():
                summary.append({"mode": mode, "corner": corner, "copy": copy, "group": group, **row})
            status = "PASS" if not problems else "FAIL"
            passed += not problems
            failed += bool(problems)
            timed = sum(row["paths"] for row in rows.values())
            print(f"{status} {mode} {corner}: {timed} port paths timed over {len(instances)} copies")
            for copy in instances:
                own = {group: row for (name, group), row in rows.items() if name == copy}
                worst = {check: min(((row[check], group) for group, row in own.items() if row[check] is not None),
                                    default=(None, None)) for check in ("setup", "hold")}
                shown = ", ".join(f"{check} {value:+.3f} ns ({group})" for check, (value, group) in worst.items()
                                  if value is not None)
                print(f"    {copy}: {sum(row['paths'] for row in own.values())} paths, worst {shown}")
            for problem in problems[:20]:
                print(f"    {problem}")
            if len(problems) > 20:
                print(f"    and {len(problems) - 20} more")

    lines = ["mode corner copy group pins paths setup_ns hold_ns"]
    for row in summary:
        setup = "-" if row["setup"] is None else f"{row['setup']:+.3f}"
        hold = "-" if row["hold"] is None else f"{row['hold']:+.3f}"
        lines.append(f"{row['mode']} {row['corner']} {row['copy']} {row['group'].replace(' ', '_')} {row['pins']} "
                     f"{row['paths']} {setup} {hold}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"NOTE table of every copy and port group in {work / 'summary.txt'}")
    print(f"chip_sta: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
