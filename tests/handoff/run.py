#!/usr/bin/env python3
"""Show that the hand-off check fails on views made bad on purpose, and route the abstract in a small top."""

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
CHECK = SCRIPTS / "check_handoff.py"
sys.path.insert(0, str(SCRIPTS))
from check_handoff import CORNERS, MODES, expected_files, netlist_ports

FILES = "every file present and non-empty"
LEF_PINS = "LEF pins equal the netlist ports"
LEF_SIZE = "LEF size equals the die"
SUPPLY_PINS = "LEF supply pins on met5 at the west and east edges"
OBSTRUCTIONS = "LEF obstructions cover the outline but the pins"
LIBERTY_PINS = "each Liberty has every port with its direction"
LIBERTY_CORNER = "each Liberty is of its corner"
TEST_ARCS = "each Liberty times the test ports that its mode leaves free, and no other"
SPEF = "each SPEF has every port with its direction"
SDC = "no SDC sets a driving cell, each creates a clock"
PLAIN_SDC = "each SDC is plain SDC with its budgets as numbers"
SDC_TIMING = "each corner's SDC gives the port slacks of the block's own SDC"
GDS = "GDS top cell, outline and pin shapes on the drawing datatype"

REMOVED_PIN = "map_ready"
FLIPPED_PIN = "hresp"


def remove_pin(pin):
    def edit(text):
        kept, count = re.subn(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), "", text,
                              flags=re.M | re.S)
        if not count:
            raise SystemExit(f"no pin {pin} in the LEF")
        return kept
    return edit


def widen_by_a_site(text):
    match = re.search(r"^(\s*SIZE )([\d.]+)( BY [\d.]+ ;)", text, re.M)
    wider = f"{float(match.group(2)) + 0.46:.3f}".rstrip("0").rstrip(".")
    return text[:match.start()] + match.group(1) + wider + match.group(3) + text[match.end():]


def drop_east_strap_ends(supply):
    def edit(text):
        pin = re.search(r"^  PIN %s\n.*?^  END %s\n" % (supply, supply), text, re.M | re.S)
        width = re.search(r"^\s*SIZE ([\d.]+) BY", text, re.M).group(1)
        ports = re.split(r"(?m)^(?=    PORT\n)", pin.group(0))
        kept = [port for port in ports if not re.search(r"RECT\s+\S+ \S+ %s " % re.escape(width), port)]
        if len(kept) == len(ports):
            raise SystemExit(f"no strap end of {supply} on the east edge")
        return text[:pin.start()] + "".join(kept) + text[pin.end():]
    return edit


def flip_direction(pin):
    def edit(text):
        pattern = r'(pin\("%s"\) \{\s*direction : )output;' % re.escape(pin)
        flipped, count = re.subn(pattern, r"\1input;", text)
        if not count:
            raise SystemExit(f"no output pin {pin} in the Liberty")
        return flipped
    return edit


def empty(text):
    return ""


def later_budget(clock, nanoseconds):
    """The first input -max budget of the clock moved later."""
    def edit(text):
        pattern = r"^(set_input_delay -clock %s -max )([\d.]+)" % re.escape(clock)
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit(f"no input -max budget of {clock} in the SDC")
        value = f"{float(match.group(2)) + nanoseconds:.3f}"
        return text[:match.start(2)] + value + text[match.end(2):]
    return edit


def without_port(port):
    """The port taken out of every port list of the SDC."""
    def edit(text):
        lines = []
        count = 0
        for line in text.splitlines():
            if not line.lstrip().startswith("#"):
                line, found = re.subn(r"(?<=[\s{])%s(?=[\s}\]])" % re.escape(port), "", line)
                count += found
            lines.append(line)
        if not count:
            raise SystemExit(f"no {port} in a port list of the SDC")
        return "\n".join(lines) + "\n"
    return edit


# name, file of the hand-off to replace, edit of it or a file to put in its place, rules that must fail,
# and whether the check runs its timing sessions
def cases(args):
    name = args.name
    return [
        ("views as built", None, None, [], True),
        (f"LEF without the pin {REMOVED_PIN}", f"{name}.lef", remove_pin(REMOVED_PIN), [LEF_PINS], False),
        ("LEF one site wider than the die", f"{name}.lef", widen_by_a_site, [LEF_SIZE], False),
        ("LEF without the strap ends of VSS on the east edge", f"{name}.lef", drop_east_strap_ends("VSS"),
         [SUPPLY_PINS], False),
        ("abstract as the router writes it, pins under the obstructions", f"{name}.lef", Path(args.abstract),
         [OBSTRUCTIONS], False),
        (f"func Liberty at ss with {FLIPPED_PIN} an input", f"lib/{name}_func_ss.lib",
         flip_direction(FLIPPED_PIN), [LIBERTY_PINS], False),
        ("tt Liberty in place of the ff one", f"lib/{name}_shift_ff.lib",
         Path(args.handoff) / f"lib/{name}_shift_tt.lib", [LIBERTY_CORNER], False),
        ("func SDC of the block in place of the hand-off one", f"sdc/{name}_func.sdc", Path(args.constraints),
         [SDC, PLAIN_SDC], False),
        ("empty SPEF at tt", f"spef/{name}_tt.spef", empty, [FILES, SPEF], False),
        ("merged GDS before the pin shapes are copied", f"{name}.gds", Path(args.merged_gds), [GDS], False),
        ("func SDC at ss with the upstream budget 0.5 ns later", f"sdc/{name}_func_ss.sdc",
         later_budget("clk_us", 0.5), [SDC_TIMING], True),
        ("shift SDC of ss in place of the one of ff", f"sdc/{name}_shift_ff.sdc",
         Path(args.handoff) / f"sdc/{name}_shift_ss.sdc", [SDC_TIMING], True),
        ("shift Liberty in place of the capture one at ff", f"lib/{name}_capture_ff.lib",
         Path(args.handoff) / f"lib/{name}_shift_ff.lib", [LIBERTY_PINS, TEST_ARCS], False),
        ("capture Liberty in place of the shift one at ss", f"lib/{name}_shift_ss.lib",
         Path(args.handoff) / f"lib/{name}_capture_ss.lib", [LIBERTY_PINS, TEST_ARCS], False),
        ("capture Liberty of tt in place of the one of ff", f"lib/{name}_capture_ff.lib",
         Path(args.handoff) / f"lib/{name}_capture_tt.lib", [LIBERTY_CORNER], False),
        ("capture SDC at ss without the input delays of scan_en", f"sdc/{name}_capture_ss.sdc",
         without_port("scan_en"), [SDC_TIMING], True),
        ("capture SDC of ss in place of the one of ff", f"sdc/{name}_capture_ff.sdc",
         Path(args.handoff) / f"sdc/{name}_capture_ss.sdc", [SDC_TIMING], True),
    ]


def prepare(args, work, replaced, edit):
    """Links to the hand-off files, with one file edited or replaced."""
    for name in expected_files(args.name, MODES, CORNERS):
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        source = Path(args.handoff).resolve() / name
        if name != replaced:
            target.symlink_to(source)
        elif isinstance(edit, Path):
            target.symlink_to(edit.resolve())
        else:
            target.write_text(edit(source.read_text()))


def run_check(args, work, timing):
    command = [sys.executable, str(CHECK), "--dir", str(work), "--def", args.def_file, "--name", args.name,
               "--mode-sdcs", args.mode_sdcs]
    if timing:
        command += ["--layout", args.layout, "--lefs", args.timing_lefs, "--work", str(work / "sdc-check")]
        command += [item for entry in args.libs for item in ("--libs", entry)]
    else:
        command.append("--no-timing")
    log = work / "check.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    return result.returncode, [line for line in lines if line.startswith("FAIL ")]


def trial_route(args, work, orientation, halo, edge_violations):
    """The abstract in a top, every pin on a port of its own, with or without a halo of rows."""
    ports = netlist_ports(Path(args.handoff) / f"{args.name}.v", args.name)
    buses = {}
    for port, direction in ports.items():
        base, _, bit = port.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit.rstrip("]")))
    declarations = []
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base}")
    connections = ", ".join(f".{base}({base})" for base in buses)
    verilog = work / "top.v"
    verilog.write_text("module trial_top (\n" + ",\n".join(declarations) + ");\n"
                       f"  {args.name} u_block ({connections});\nendmodule\n")
    env = dict(os.environ, TRIAL_LEFS=args.lefs, TRIAL_ABSTRACT=str(Path(args.handoff) / f"{args.name}.lef"),
               TRIAL_VERILOG=str(verilog), TRIAL_TOP="trial_top", TRIAL_INSTANCE="u_block",
               TRIAL_ORIENT=orientation, TRIAL_HALO=str(halo), TRIAL_DRC=str(work / "route_drc.rpt"),
               TRIAL_CELL_DRC=str(work / "cell_drc.rpt"))
    log = work / "route.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.layout) + [str(HERE / "route_top.tcl")], env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    problems = []
    if result.returncode:
        problems.append(f"exit {result.returncode}")
    routed = re.search(r"^trial: (\d+) of (\d+) nets routed", text, re.M)
    if not routed or routed.group(1) != routed.group(2) or int(routed.group(2)) != len(ports):
        problems.append(routed.group(0) if routed else "no count of routed nets")
    final = re.findall(r"Number of violations = (\d+)", text)
    if not final or final[-1] != "0":
        problems.append(f"{final[-1] if final else 'unknown'} routing violations")
    cell_report = work / "cell_drc.rpt"
    shorts = cell_report.read_text().count("violation type") if cell_report.is_file() else None
    if shorts is None:
        problems.append("no report of the violations at the block's edge")
    elif bool(shorts) != edge_violations:
        problems.append(f"{shorts} violations at the block's edge")
    summary = f"{routed.group(0) if routed else 'no count'}, {shorts} violations at the block's edge"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--name", default="dba")
    parser.add_argument("--abstract", required=True, help="abstract LEF as the router wrote it")
    parser.add_argument("--merged-gds", required=True, help="merged GDS before the pin shapes were copied")
    parser.add_argument("--constraints", required=True, help="func SDC with its driving cells")
    parser.add_argument("--layout", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--lefs", required=True, help="technology and cell LEFs for the trial top")
    parser.add_argument("--mode-sdcs", required=True, help="the block's own SDCs as MODE=PATH")
    parser.add_argument("--timing-lefs", required=True, help="LEFs of the check's timing sessions")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES of the timing sessions")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()

    root = Path(args.work)
    shutil.rmtree(root, ignore_errors=True)
    passed = failed = 0
    for number, (name, replaced, edit, expected, timing) in enumerate(cases(args), 1):
        work = root / f"case{number:02d}"
        work.mkdir(parents=True)
        prepare(args, work, replaced, edit)
        status, failures = run_check(args, work, timing)
        missing = [rule for rule in expected if not any(line == f"FAIL {rule}" for line in failures)]
        ok = (status == 1 and not missing) if expected else (status == 0 and not failures)
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}")
        for line in failures:
            print(f"    {line}")
        for rule in missing:
            print(f"    missing: FAIL {rule}")

    # Cells of the top that abut the block overlap its obstructions, so the
    # trial without a halo must show violations at the edge.
    for orientation, halo, edge_violations in (("R0", 2.72, False), ("MX", 2.72, False), ("R0", 0, True)):
        work = root / f"route_{orientation}_halo{halo}"
        work.mkdir(parents=True)
        problems, summary = trial_route(args, work, orientation, halo, edge_violations)
        passed += not problems
        failed += bool(problems)
        print(f"{'PASS' if not problems else 'FAIL'} abstract routed in a top, {orientation}, "
              f"row halo {halo} um: {summary}")
        for problem in problems:
            print(f"    {problem}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
