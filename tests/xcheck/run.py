#!/usr/bin/env python3
"""Show that the unknown-output check fails on RTL with the reset taken off one control flop."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH = HERE.parent.parent / "scripts" / "xcheck_tb.sv"

MAP_VALID_FLOP = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (!sync_rst_n) begin
      map_valid <= 1'b0;
    end else if (load) begin
      map_valid <= held_valid;
    end
  end
"""

MAP_VALID_WITHOUT_RESET = """  always_ff @(posedge clk) begin
    if (load) begin
      map_valid <= held_valid;
    end
  end
"""


def drop_map_valid_reset(folder):
    path = folder / "dba_map_builder.sv"
    text = path.read_text()
    if MAP_VALID_FLOP not in text:
        raise SystemExit(f"the map_valid flop in {path.name} is not written as this test expects")
    path.write_text(text.replace(MAP_VALID_FLOP, MAP_VALID_WITHOUT_RESET))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL files in compile order, separated by spaces")
    parser.add_argument("--sources", required=True, help="cell and macro models, separated by spaces")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the sources are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    cases = [
        ("RTL as it is", None, "PASS", None),
        ("map_valid without reset", drop_map_valid_reset, "FAIL", "map_valid"),
    ]
    passed = 0
    for number, (title, edit, expected, culprit) in enumerate(cases):
        folder = Path(args.work).resolve() / f"case{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        rtl = []
        for source in args.rtl.split():
            shutil.copy(source, folder)
            rtl.append(str(folder / Path(source).name))
        if edit:
            edit(folder)

        command = shlex.split(args.simulate) + args.sources.split() + rtl + [str(BENCH)]
        log = folder / "sim.log"
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        text = log.read_text()
        verdict = re.search(r"^xcheck: (PASS|FAIL)", text, re.M)
        verdict = verdict.group(1) if verdict else "no verdict"
        unknown = re.findall(r"^(\S+) unknown at ", text, re.M)

        if expected == "PASS":
            good = status == 0 and verdict == "PASS"
        else:
            good = status not in (0, None) and verdict == "FAIL" and unknown == [culprit]
        passed += good
        found = f", unknown: {' '.join(unknown)}" if unknown else ""
        print(f"{'ok ' if good else 'BAD'} {title}: {verdict}, exit {status}{found}")

    print(f"{passed} passed, {len(cases) - passed} failed")
    print("xcheck tests: " + ("PASS" if passed == len(cases) else "FAIL"))
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
