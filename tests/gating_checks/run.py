#!/usr/bin/env python3
"""Show that the gating checks fail on bad layouts and constraints and pass on good ones."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
WRITE_SPEF = HERE.parent / "clocks" / "write_spef.tcl"

REGISTER_GATE = "u_registers.u_register_gate.u_cell"
SEARCH_GATE = "u_core.u_search_gate.u_cell"
LANE_GATE = "u_core.g_lane[1].u_gate.u_cell"
# Eight of these add about 9.5 ns at ss, past the 2 to 5 ns of setup slack
# that the register gate's enable has in func, and less than its 9 ns at ff.
DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
DELAY_COUNT = 8


def layout(args, script, work, **settings):
    env = dict(os.environ, **settings)
    log = work / f"{Path(script).stem}.log"
    with open(log, "a") as handle:
        subprocess.run(shlex.split(args.layout) + [str(script)], env=env, stdout=handle,
                       stderr=subprocess.STDOUT, check=True)


def estimated(args, work, odb):
    """The database with one SPEF estimated from its placement, read at both corners.

    The estimate leaves out nets that the mode holds constant, so it is made in capture, where scan_en is free.
    """
    spef = work / "estimated.spef"
    layout(args, WRITE_SPEF, work, CLOCK_ODB=str(odb), CLOCK_DEF="", CLOCK_SPEF="", CLOCK_CORNER="slow",
           SPEF_MODE="capture", OUT_SPEF=str(spef))
    return {"CLOCK_ODB": str(odb), "CLOCK_SPEF_SLOW": str(spef), "CLOCK_SPEF_FAST": str(spef)}


def edited(edit, gate, **settings):
    def inputs(args, work):
        copy = work / "edited.odb"
        layout(args, HERE / "edit_gate.tcl", work, IN_ODB=args.odb, OUT_ODB=str(copy), EDIT=edit, EDIT_GATE=gate,
               **settings)
        return estimated(args, work, copy)
    return inputs


def capture_sdc(*lines):
    """The capture SDC with lines added at its end."""
    def inputs(args, work):
        sdcs = dict(entry.split("=", 1) for entry in os.environ["MODE_SDCS"].split())
        copy = work / "capture.sdc"
        copy.write_text(Path(sdcs["capture"]).read_text() + "\n".join(lines) + "\n")
        sdcs["capture"] = str(copy)
        return reference(args, work) | {"MODE_SDCS": " ".join(f"{mode}={sdc}" for mode, sdc in sdcs.items())}
    return inputs


def reference(args, work):
    return {"CLOCK_ODB": args.odb, "CLOCK_SPEF_SLOW": args.spef_slow, "CLOCK_SPEF_FAST": args.spef_fast}


def reference_estimated(args, work):
    return estimated(args, work, args.odb)


def missing_spef(args, work):
    return reference(args, work) | {"CLOCK_SPEF_SLOW": str(work / "none.spef")}


# name, inputs, texts that the failures must hold (empty: the run must pass)
CASES = [
    ("reference layout with its extracted SPEFs", reference, []),
    ("reference layout with parasitics estimated from the placement", reference_estimated, []),
    (f"{DELAY_COUNT} delay cells before the GATE pin of the register gate",
     edited("delay", REGISTER_GATE, EDIT_DELAY_CELL=DELAY_CELL, EDIT_DELAY_COUNT=str(DELAY_COUNT)),
     [f"FAIL func ss {REGISTER_GATE}/GATE setup -"]),
    ("register gate renamed", edited("rename", REGISTER_GATE, EDIT_NAME="u_registers.u_spare_gate.u_cell"),
     ["FAIL clock gate u_registers.u_spare_gate.u_cell (sky130_fd_sc_hd__sdlclkp_4) is not in CLOCK_GATE_CELLS",
      f"FAIL no clock gate matches {REGISTER_GATE}"]),
    ("second lane gate removed", edited("remove", LANE_GATE),
     ["FAIL {fewer} clock gates in the layout, {count} expected"]),
    ("search gate's SCE pin on the test_mode net", edited("test_enable", SEARCH_GATE),
     [f"FAIL capture ss {SEARCH_GATE}/SCE setup none hold none, driven from test_mode, not scan_en"]),
    ("capture SDC with scan_en held low", capture_sdc("set_case_analysis 0 [get_ports scan_en]"),
     [f"FAIL capture ss {gate}/SCE setup none hold none" for gate in (SEARCH_GATE, LANE_GATE, REGISTER_GATE)]),
    ("capture SDC with a scan_en budget of 45 ns",
     capture_sdc("set_input_delay {*}[at_mean_arrival test_clk] -max 45.0 [get_ports scan_en]"),
     [f"FAIL capture ss {gate}/SCE setup -" for gate in (SEARCH_GATE, LANE_GATE, REGISTER_GATE)]),
    ("SPEF at ss that does not exist", missing_spef, ["none.spef does not exist"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--check", required=True, help="command that runs the gating checks, without settings")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--count", required=True, type=int, help="clock gates that the layout holds")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    args = parser.parse_args()

    root = Path(args.work)
    shutil.rmtree(root, ignore_errors=True)
    passed = failed = 0
    for number, (name, inputs, expected) in enumerate(CASES, 1):
        expected = [text.format(count=args.count, fewer=args.count - 1) for text in expected]
        work = root / f"case{number:02d}"
        work.mkdir(parents=True)
        settings = inputs(args, work) | {"GATE_CHECKS": str(work / "logs")}
        command = shlex.split(args.check) + [f"{key}={value}" for key, value in settings.items()]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / "run.log").write_text(result.stdout + result.stderr)
        lines = [" ".join(line.split()) for line in result.stdout.splitlines()]
        failures = [line for line in lines if line.startswith("FAIL")]
        missing = [f"a line with {text}" for text in expected if not any(text in line for line in lines)]
        verdict = "gating checks: FAIL" if expected else "gating checks: PASS"
        if verdict not in lines:
            missing.append(verdict)
        if expected:
            ok = result.returncode != 0 and not missing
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
