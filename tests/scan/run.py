#!/usr/bin/env python3
"""Show that the scan shift check fails on a netlist or chain list made bad on purpose."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))

from scan_shift import read_chains, verilog_name

FAILED_CHAINS = re.compile(r"^scan shift: FAIL, chains ([\d ]+) do not shift as listed", re.M)


def instance_span(text, name):
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        raise SystemExit(f"no instance {name} in the netlist")
    return start, text.index(");", start)


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"{name} has no connected SCD pin")
    return match.group(1)


def set_scan_input(text, name, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def swap_flops(chain, first, second):
    """Exchange the places of two flops: each takes the other's scan input and feeds the other's successor."""
    flops = chain["flops"]

    def edit(text):
        a, b = flops[first], flops[second]
        after_a, after_b = flops[first + 1], flops[second + 1]
        nets = {name: scan_input(text, name) for name in (a, b, after_a, after_b)}
        text = set_scan_input(text, a, nets[b])
        text = set_scan_input(text, b, nets[a])
        text = set_scan_input(text, after_a, nets[after_b])
        return set_scan_input(text, after_b, nets[after_a])
    return edit


def cut_flop(chain, position):
    def edit(text):
        return set_scan_input(text, chain["flops"][position], "")
    return edit


def drop_last_flop(chain_index):
    def edit(text):
        lines = text.splitlines()
        header = next(number for number, line in enumerate(lines) if line.split()[:2] == ["chain", str(chain_index)])
        fields = lines[header].split()
        fields[3] = str(int(fields[3]) - 1)
        lines[header] = " ".join(fields)
        last = header + 1
        while last + 1 < len(lines) and lines[last + 1].startswith("  "):
            last += 1
        del lines[last]
        return "\n".join(lines) + "\n"
    return edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"scan shift tests: FAIL, {path} does not exist")
            return 1
    chains = read_chains(args.chains)
    first = chains[0]
    last = chains[-1]
    longest = max(chains, key=lambda chain: chain["length"])

    cases = [
        (f"chain {longest['index']} with flops 2 and {longest['length'] - 3} swapped", "netlist",
         swap_flops(longest, 2, longest["length"] - 3), longest["index"]),
        (f"chain {last['index']} with the scan input of flop {last['length'] // 2} cut", "netlist",
         cut_flop(last, last["length"] // 2), last["index"]),
        (f"chain list one flop short in chain {first['index']}", "chains",
         drop_last_flop(first["index"]), first["index"]),
    ]

    work = Path(args.work)
    passed = 0
    for number, (title, kind, edit, expected) in enumerate(cases):
        folder = work / f"case{number}"
        folder.mkdir(parents=True, exist_ok=True)
        netlist, chain_list = Path(args.netlist), Path(args.chains)
        if kind == "netlist":
            netlist = folder / "netlist.v"
            netlist.write_text(edit(Path(args.netlist).read_text()))
        else:
            chain_list = folder / "chains.txt"
            chain_list.write_text(edit(Path(args.chains).read_text()))

        run = subprocess.run([sys.executable, str(SCRIPTS / "scan_shift.py"), "--netlist", str(netlist),
                              "--chains", str(chain_list), "--work", str(folder / "sim"),
                              "--sources", args.sources, "--simulate", args.simulate, "--seed", str(args.seed)],
                             capture_output=True, text=True)
        (folder / "check.log").write_text(run.stdout + run.stderr)
        match = FAILED_CHAINS.search(run.stdout)
        failed = [int(index) for index in match.group(1).split()] if match else []
        good = run.returncode == 1 and failed == [expected]
        passed += good
        outcome = f"failed in chains {' '.join(map(str, failed))}" if failed else f"exit {run.returncode}"
        print(f"{'ok ' if good else 'BAD'} {title}: {outcome}")
        if not good:
            print("\n".join(run.stdout.splitlines()[-8:]))

    print(f"{passed} passed, {len(cases) - passed} failed")
    print("scan shift tests: " + ("PASS" if passed == len(cases) else "FAIL"))
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
