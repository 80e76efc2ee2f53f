#!/usr/bin/env python3
"""check_spares.py on the stage's layout and on copies with one fault each, which must fail on their rule."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "check_spares.py")


def run(def_file, lefs, plan, used=None):
    extra = ["--used", used] if used else []
    result = subprocess.run([sys.executable, SCRIPT, "--def", def_file, "--lef", *lefs, "--plan", plan, *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def component_line(text, name):
    match = re.search(rf"^\s*- {re.escape(name)} .*?;\n", text, re.M)
    if match is None:
        raise ValueError(f"no component {name}")
    return match


def net_of(text, instance, pin):
    for match in re.finditer(r"^\s*- (\S+)((?:(?!^\s*- ).)*?)(?:\+ ROUTED|;)", text, re.M | re.S):
        if re.search(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)", match.group(2)):
            return match
    raise ValueError(f"no net on {instance}/{pin}")


def remove_cell(text, cluster):
    line = component_line(text, f"{cluster}_nor22")
    return text[:line.start()] + text[line.end():]


def drive_output(text, cluster):
    net = net_of(text, f"{cluster}_tie1", "LO")
    head = net.group(0)
    return text[:net.start()] + head.replace(f"( {cluster}_tie1 LO )", f"( {cluster}_tie1 LO ) ( {cluster}_inv1 Y )", 1) \
        + text[net.end():]


def untie_input(text, cluster):
    net = net_of(text, f"{cluster}_nand21", "A")
    return text[:net.start()] + net.group(0).replace(f"( {cluster}_nand21 A )", "", 1) + text[net.end():]


def unclock_flop(text, cluster):
    net = net_of(text, f"{cluster}_flop1", "CLK")
    return text[:net.start()] + net.group(0).replace(f"( {cluster}_flop1 CLK )", "", 1) + text[net.end():]


def gate_clock_flop(text, cluster):
    """The spare flop taken off its leaf net and put on the net that clocks a clock gate."""
    text = unclock_flop(text, cluster)
    gate = re.search(r"^\s*- (\S+) sky130_fd_sc_hd__s?dlclkp_\d+ ", text, re.M)
    if gate is None:
        raise ValueError("no clock gate in the layout")
    net = net_of(text, gate.group(1), "CLK")
    head = re.match(r"\s*- \S+ ", net.group(0)).group(0)
    return text[:net.start()] + head + f"( {cluster}_flop1 CLK ) " + net.group(0)[len(head):] + text[net.end():]


def move_cell(text, cluster):
    line = component_line(text, f"{cluster}_buf1")
    moved = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda m: f"( {int(m.group(1)) + 1000000} {m.group(2)} )",
                   line.group(0), count=1)
    return text[:line.start()] + moved + text[line.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--used", help="edit list of a metal-only change, whose spares the layout connects")
    parser.add_argument("--before", help="DEF of the layout before that change")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = failed = 0
    code, output = run(args.def_file, args.lef, args.plan, args.used)
    ok = code == 0
    print(f"{'ok' if ok else 'FAILED'}  the stage's layout passes (exit {code})")
    passed, failed = passed + ok, failed + (not ok)

    # the change's edit list on the layout before the change, and an edit list that uses a spare flop
    if args.used:
        cases = []
        if args.before:
            cases.append(("the edit list on the layout before the change", args.before, args.used,
                          "every used spare connected as the change's edit list says"))
        flop_edits = os.path.join(args.work, "flop_edits.txt")
        lines = [line for line in open(args.used) if line.strip() and not line.startswith("#")]
        cluster_of_edit = lines[0].split()[0].rsplit("_", 1)[0]
        with open(flop_edits, "w") as handle:
            handle.writelines(lines)
            handle.write(f"{cluster_of_edit}_flop1 D {lines[0].split()[2]}\n")
        cases.append(("an edit list that uses a spare flop", args.def_file, flop_edits, "the change uses no spare flop"))
        for title, def_file, used, rule in cases:
            code, output = run(def_file, args.lef, args.plan, used)
            ok = code == 1 and re.search(rf"^FAIL  {re.escape(rule)}", output, re.M) is not None
            print(f"{'ok' if ok else 'FAILED'}  {title}: exit {code}, rule '{rule}' "
                  f"{'failed' if ok else 'did not fail'}")
            passed, failed = passed + ok, failed + (not ok)

    text = open(args.def_file).read()
    plan = json.load(open(args.plan))
    grid = [cluster["name"] for cluster in plan["clusters"] if cluster["kind"] == "grid"]
    cluster = grid[0]
    cases = [
        ("a cell missing from a cluster", remove_cell, "every cluster present and complete"),
        ("a spare output driving a net", drive_output, "every spare output open"),
        ("a spare input left open", untie_input, "every spare input held"),
        ("a spare flop without its clock", unclock_flop, "every spare flop clocked"),
        ("a spare flop on a clock gate's clock net", gate_clock_flop, "every spare flop clocked"),
        ("a cluster cell 1 mm from its place", move_cell, "every cluster within 40 um of its planned place"),
    ]
    for title, edit, rule in cases:
        path = os.path.join(args.work, "bad.def")
        with open(path, "w") as handle:
            handle.write(edit(text, cluster))
        code, output = run(path, args.lef, args.plan, args.used)
        ok = code == 1 and re.search(rf"^FAIL  {re.escape(rule)}", output, re.M) is not None
        print(f"{'ok' if ok else 'FAILED'}  {title}: exit {code}, rule '{rule}' "
              f"{'failed' if ok else 'did not fail'}")
        passed, failed = passed + ok, failed + (not ok)

    # without the three west grid clusters, the west of the logic band is too far from a spare
    sparse = dict(plan)
    sparse["clusters"] = [c for c in plan["clusters"] if c["name"] not in grid[:1] + grid[9:10] + grid[18:19]]
    sparse_plan = os.path.join(args.work, "sparse_plan.json")
    with open(sparse_plan, "w") as handle:
        json.dump(sparse, handle)
    code, output = run(args.def_file, args.lef, sparse_plan, args.used)
    ok = code == 1 and re.search(r"^FAIL  every logic cell within", output, re.M) is not None
    print(f"{'ok' if ok else 'FAILED'}  three grid clusters left out of the plan: exit {code}, coverage "
          f"{'failed' if ok else 'did not fail'}")
    passed, failed = passed + ok, failed + (not ok)

    print(f"spare check tests: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
