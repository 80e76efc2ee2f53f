#!/usr/bin/env python3
"""The metal-only stage's trimming, restoring and comparison scripts on the stage's files and on copies with one
fault each, which must fail on it."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
METAL = os.path.join(HERE, "..", "..", "flow", "metal")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(METAL, script), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def net_entry(text, name):
    found = re.search(rf"^\s*- {re.escape(name)} (?:.*?\n)*?.*?;\s*$", text[text.index("\nNETS "):], re.M)
    if found is None:
        raise ValueError(f"no net {name}")
    start = text.index("\nNETS ") + found.start()
    return start, start + len(found.group(0))


def replace_in_net(text, name, old, new):
    start, end = net_entry(text, name)
    entry = text[start:end]
    if old not in entry:
        raise ValueError(f"{name} has no '{old}'")
    return text[:start] + entry.replace(old, new, 1) + text[end:]


def first_plain_net(text, changed):
    """a routed net that the change leaves alone, and one segment of its wiring"""
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.M | re.S):
        if match.group(1) in changed:
            continue
        segment = re.search(r"NEW (met[123]) \( (\d+) (\d+) \) \( \* (\d+) \)", match.group(0))
        if segment:
            return match.group(1), segment
    raise ValueError("no routed net outside the change")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edited", required=True, help="the stage's edited DEF, before trimming")
    parser.add_argument("--moves", required=True)
    parser.add_argument("--trimmed", required=True, help="the stage's trimmed DEF")
    parser.add_argument("--stubs", required=True, help="the stubs that trimming left")
    parser.add_argument("--routes", required=True, help="the trimmed DEF with the routed nets taken in")
    parser.add_argument("--routed", required=True, help="the stage's routed DEF")
    parser.add_argument("--before", required=True, help="release 1.4's DEF")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    edited = open(args.edited).read()
    routed = open(args.routed).read()

    def work(name):
        return os.path.join(args.work, name)

    def write(name, text):
        with open(work(name), "w") as handle:
            handle.write(text)
        return work(name)

    def trim(def_file, tag, *extra):
        return run("trim.py", "--def", def_file, "--moves", args.moves, "--tech-lef", args.tech_lef, "--lef", *args.lef,
                   "--out", work(f"{tag}.def"), "--report", work(f"{tag}.txt"), "--stubs", work(f"{tag}_stubs.txt"),
                   *extra)

    def compare(def_file, tag):
        return run("compare_nets.py", "--before", args.before, "--after", def_file, "--changed", args.changed,
                   "--lef", args.tech_lef, "--report", work(f"{tag}.txt"))

    cases = []

    # trimming
    status, output = trim(args.edited, "trim")
    cases.append(("trim on the stage's edited DEF passes", status == 0 and "dangling stub" in output, output))
    status, output = trim(args.edited, "trim_via3", "--keep", "met4,via4,met5")
    cases.append(("trim fails where a walk would remove a via3", status != 0 and "would remove" in output
                  and "via3" in output, output))
    lost_via = replace_in_net(edited, "net18441", "NEW met3 ( 1504660 1120980 ) M3M4_PR", "")
    status, output = trim(write("lost_via3.def", lost_via), "trim_nowhere")
    cases.append(("trim fails where a walk runs out of wiring", status != 0 and "without reaching" in output, output))
    no_access = replace_in_net(edited, "net3508", "NEW li1 ( 1504890 1119110 ) L1M1_PR", "")
    status, output = trim(write("no_access.def", no_access), "trim_access")
    cases.append(("trim fails where no via lies on the leaving pin", status != 0 and "no via lies on" in output,
                  output))

    # the comparison with release 1.4
    status, output = compare(args.routed, "compare")
    cases.append(("compare_nets on the stage's routed DEF passes", status == 0 and "PASS" in output, output))
    name, segment = first_plain_net(routed, changed)
    moved = routed.replace(segment.group(0), f"NEW {segment.group(1)} ( {segment.group(2)} {segment.group(3)} ) "
                           f"( * {int(segment.group(4)) + 10} )", 1)
    status, output = compare(write("extra_net.def", moved), "compare_extra")
    cases.append((f"compare_nets fails on one more changed net ({name})", status == 1 and name in output
                  and "FAIL" in output, output))
    shifted = replace_in_net(routed, "net3508", "met4 ( 1506500 1127780 ) ( * 1161780 )",
                             "met4 ( 1506500 1127780 ) ( * 1162700 )")
    status, output = compare(write("met4_moved.def", shifted), "compare_met4")
    cases.append(("compare_nets fails where a changed net's met4 moves", status == 1
                  and "net3508" in output and "DIFFERENT" in output, output))

    # the wiring above met3 put back after the route
    def restore(def_file, tag):
        return run("scratch.py", "restore", "--def", def_file, "--before", args.trimmed, "--changed", args.changed,
                   "--stubs", args.stubs, "--lef", args.tech_lef, "--out", work(f"{tag}.def"))

    status, output = restore(args.routes, "restored")
    cases.append(("restore on the stage's routed nets passes", status == 0 and "put back" in output, output))
    routes = replace_in_net(open(args.routes).read(), "net3508", "met4 ( 1506500 1127780 ) ( * 1161780 )",
                            "met4 ( 1506500 1127780 ) ( * 1162700 )")
    status, output = restore(write("routes_met4_moved.def", routes), "restored_met4")
    cases.append(("restore fails where the router moved met4", status != 0 and "net3508" in output, output))

    failed = 0
    for title, ok, output in cases:
        print(f"{'PASS' if ok else 'FAIL'}: {title}")
        if not ok:
            failed += 1
            print("  " + "\n  ".join(output.strip().splitlines()[-8:]))
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
