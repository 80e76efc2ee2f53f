#!/usr/bin/env python3
"""Show that the four-copy timing run passes on the chip SDCs and fails on copies made bad on purpose."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

RUNNER = Path(__file__).resolve().parent.parent.parent / "scripts" / "chip_sta.py"


def commands(text):
    """The SDC as a list of commands, a command with its continued lines as one entry."""
    found = []
    current = []
    for line in text.splitlines():
        current.append(line)
        if not line.rstrip().endswith("\\"):
            found.append("\n".join(current))
            current = []
    if current:
        found.append("\n".join(current))
    return found


def pin_of(command):
    """A word that every problem line of the dropped multicycle names."""
    for word, named in (("us_", "us_"), ("map_ready", "map_ready"), ("map_valid", "map_data")):
        if word in command:
            return named
    raise SystemExit(f"no port named in: {command}")


def func_cases(func_sdc):
    text = Path(func_sdc).read_text()
    found = [("func", "the chip SDC as it stands", text, None)]
    entries = commands(text)
    for index, command in enumerate(entries):
        if command.startswith("set_multicycle_path"):
            summary = " ".join(command.replace("\\", " ").split()[:4])
            kept = "\n".join(entries[:index] + entries[index + 1:]) + "\n"
            found.append(("func", f"without `{summary}` for {pin_of(command)}", kept, pin_of(command)))
    if len(found) != 7:
        raise SystemExit(f"{func_sdc}: {len(found) - 1} multicycles, 6 expected")
    misspelt = text.replace("u_dba*/map_ready", "u_dba*/map_rdy")
    found.append(("func", "map_ready misspelt in its multicycles", misspelt, "not found"))
    unbudgeted = "\n".join(line for line in text.splitlines()
                           if not line.startswith("set_input_delay") or "frame_sync" not in line) + "\n"
    found.append(("func", "frame_sync without an input delay", unbudgeted, "frame_sync"))
    return found


def ports_of(command):
    match = re.search(r"\[get_ports \{?([^\]}]+)\}?\]", command)
    if not match:
        raise SystemExit(f"no port named in: {command}")
    return match.group(1).split()


def capture_cases(capture_sdc):
    """Each case analysis and each input delay of scan_en dropped in turn, then both delays and a misspelt port."""
    text = Path(capture_sdc).read_text()
    found = [("capture", "the capture SDC as it stands", text, None)]
    entries = commands(text)
    controls = [index for index, command in enumerate(entries) if command.startswith("set_case_analysis")
                or (command.startswith("set_input_delay") and ports_of(command) == ["scan_en"])]
    for index in controls:
        command = entries[index]
        summary = " ".join(re.sub(r"(-reference_pin )?\[[^\]]*\]", "", command).split() + ports_of(command))
        kept = "\n".join(entries[:index] + entries[index + 1:]) + "\n"
        found.append(("capture", f"without `{summary}`", kept, ports_of(command)[0]))
    if len(found) != 5:
        raise SystemExit(f"{capture_sdc}: {len(found) - 1} case analyses and input delays of scan_en, 4 expected")
    undelayed = "\n".join(entry for entry in entries
                          if not (entry.startswith("set_input_delay") and ports_of(entry) == ["scan_en"])) + "\n"
    found.append(("capture", "scan_en without an input delay", undelayed, "scan_en"))
    misspelt = text.replace("[get_ports scan_en]", "[get_ports scan_enable]")
    found.append(("capture", "scan_en misspelt in its input delays", misspelt, "not found"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func-sdc", required=True, help="the chip SDC of mode func")
    parser.add_argument("--shift-sdc", required=True, help="the chip SDC of mode shift, for the clock balance")
    parser.add_argument("--capture-sdc", required=True, help="the chip SDC of mode capture")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    args, runner_args = parser.parse_known_args()
    root = Path(args.work)
    shutil.rmtree(root, ignore_errors=True)
    root.mkdir(parents=True)

    passed = failed = 0
    for number, (mode, name, sdc_text, expected) in enumerate(func_cases(args.func_sdc)
                                                              + capture_cases(args.capture_sdc), 1):
        work = root / f"case{number:02d}"
        work.mkdir()
        sdc = work / f"{mode}.sdc"
        sdc.write_text(sdc_text)
        sdcs = {"func": args.func_sdc, "shift": args.shift_sdc, mode: str(sdc)}
        command = [sys.executable, str(RUNNER), "--modes", mode, "--corners", *args.corners, "--work", str(work)]
        command += [item for entry in sdcs.items() for item in ("--sdc", "=".join(entry))] + runner_args
        result = subprocess.run(command, capture_output=True, text=True)
        (work / "run.out").write_text(result.stdout + result.stderr)
        problems = [line.strip() for line in result.stdout.splitlines() if re.match(r"    \S+ \S+: ", line)]
        failing = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if expected is None:
            named = []
            ok = result.returncode == 0 and not failing and not problems
        else:
            named = [line for line in problems if expected in line]
            ok = result.returncode == 1 and len(failing) == len(args.corners) and bool(named)
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {mode}, {name}: exit {result.returncode}, "
              f"{len(failing)} of {len(args.corners)} corners failed")
        for line in (named or problems)[:2]:
            print(f"    {line}")
        if not ok and expected is not None and not named:
            print(f"    no problem names {expected!r}, output in {work / 'run.out'}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
