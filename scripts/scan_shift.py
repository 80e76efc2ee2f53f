#!/usr/bin/env python3
"""Shift flush and random patterns through every scan chain of a netlist and compare with the chain list."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
BENCH = HERE / "scan_shift_tb.sv"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
RESULT = re.compile(r"^RESULT chain (\d+) port (\d+) length (\d+) measured (\d+) "
                    r"zeros (\d+) ones (\d+) random (\d+) order (\d+)")
DETAIL = re.compile(r"^chain (\d+): (.*)$")
FLOP_DETAIL = re.compile(r"edge \d+, flop (\d+) ")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            fields = line.split()
            match_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[4])
            match_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[5])
            if len(fields) != 6 or not match_in or not match_out:
                raise ValueError(f"{path}:{number}: cannot read {line!r}")
            chains.append({"index": int(fields[1]), "domain": fields[2], "length": int(fields[3]),
                           "port_in": int(match_in.group(1)), "port": int(match_out.group(1)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
    return chains


def verilog_name(name):
    """Database names escape the brackets of bus bits; the netlist writes them as escaped identifiers."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2)] = match.group(1)
    return instances


def scan_port_width(path):
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*output\s+\[(\d+):0\]\s+scan_out\s*;", line)
            if match:
                return int(match.group(1)) + 1
    return 0


def write_chain_module(chains, path):
    longest = max(chain["length"] for chain in chains)
    lines = [
        "package scan_chain_list;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LONGEST = {longest};",
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain in chains),
        "  localparam int PORT [CHAINS] = '{%s};" % ", ".join(str(chain["port"]) for chain in chains),
        "endpackage",
        "",
        "module scan_chain_probes (",
        "  output logic state [scan_chain_list::CHAINS][scan_chain_list::LONGEST]",
        ");",
        "",
    ]
    for row, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            lines.append(f"  assign state[{row}][{position}] = scan_shift_tb.dut.{verilog_name(name)}.Q;")
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def fail(reason):
    print(f"scan shift: FAIL, {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", required=True, help="cell and macro models, separated by spaces")
    parser.add_argument("--simulate", required=True, help="simulator command, to which a file list is appended")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            return fail(f"{path} does not exist")
    print(f"netlist {args.netlist}")
    print(f"chains  {args.chains}")

    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        return fail(str(error))
    if not chains:
        return fail("the chain list holds no chain")

    # the list must agree with itself and with the netlist before anything is simulated
    instances = read_instances(args.netlist)
    width = scan_port_width(args.netlist)
    problems = []
    ports = set()
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['index']} is listed with {chain['length']} flops and names "
                            f"{len(chain['flops'])}")
        if chain["port_in"] != chain["port"]:
            problems.append(f"chain {chain['index']} runs from scan_in[{chain['port_in']}] to "
                            f"scan_out[{chain['port']}]")
        if chain["port"] in ports or not 0 <= chain["port"] < width:
            problems.append(f"chain {chain['index']} uses scan_out[{chain['port']}], which is taken or missing")
        ports.add(chain["port"])
        for name in chain["flops"]:
            master = instances.get(verilog_name(name))
            if master is None:
                problems.append(f"chain {chain['index']}: no instance {name} in the netlist")
            elif not SCAN_FLOP.match(master):
                problems.append(f"chain {chain['index']}: {name} is a {master}, not a scan flop")
    if problems:
        for problem in problems[:20]:
            print(problem)
        return fail(f"{len(problems)} problems in the chain list against the netlist")
    for port in range(width):
        if port not in ports:
            print(f"NOTE scan_out[{port}] is in no chain of the list")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    write_chain_module(chains, work / "scan_chains.sv")
    sources = args.sources.split() + [str(Path(args.netlist).resolve()), str(work / "scan_chains.sv"), str(BENCH)]
    (work / "files.f").write_text("\n".join(sources) + "\n")

    command = shlex.split(args.simulate) + [str(work / "files.f"), f"+scan_seed={args.seed}"]
    log_path = work / "sim.log"
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return fail(f"the simulator did not finish in {args.timeout} s (log {log_path})")
    seconds = time.time() - start
    output = log_path.read_text().splitlines()
    if status != 0:
        print("\n".join(output[-15:]))
        return fail(f"the simulator exited {status} after {seconds:.0f} s (log {log_path})")

    results = {}
    details = {}
    for line in output:
        match = RESULT.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values
            continue
        match = DETAIL.match(line)
        if match:
            details.setdefault(int(match.group(1)), []).append(match.group(2))
    if len(results) != len(chains):
        print("\n".join(output[-15:]))
        return fail(f"the bench reported {len(results)} of {len(chains)} chains (log {log_path})")

    print(f"{'chain':>5} {'port':>4} {'domain':<9} {'list':>5} {'shifted':>7} "
          f"{'zeros':>5} {'ones':>5} {'random':>6} {'order':>5}")
    failed = []
    for row, chain in enumerate(chains):
        _, port, length, measured, zeros, ones, random, order = results[row]
        good = measured == chain["length"] and length == chain["length"] and zeros + ones + random + order == 0
        print(f"{chain['index']:>5} {port:>4} {chain['domain']:<9} {chain['length']:>5} {measured:>7} "
              f"{zeros:>5} {ones:>5} {random:>6} {order:>5}  {'ok' if good else 'BAD'}")
        if not good:
            failed.append(chain["index"])
            for text in details.get(row, [])[:3]:
                flop = FLOP_DETAIL.match(text)
                where = f" ({chain['flops'][int(flop.group(1))]})" if flop else ""
                print(f"      {text}{where}")

    flops = sum(chain["length"] for chain in chains)
    print(f"{len(chains)} chains, {flops} flops, seed {args.seed}, simulated in {seconds:.0f} s")
    if failed:
        return fail("chains " + " ".join(str(index) for index in failed) + " do not shift as listed")
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
