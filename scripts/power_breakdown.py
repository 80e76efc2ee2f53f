#!/usr/bin/env python3
"""Split the per-instance power table of a sign-off run into clock network, registers, logic and SRAMs."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "gates", "registers", "logic", "SRAMs"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[[^\]]*\]|[(){},.;:]|[^\s]")


class Failure(Exception):
    pass


PHYSICAL = re.compile(r"__(decap|fill|tap)")

def read_liberty(path, cells):
    """Pin directions, clock pins and storage of every cell in one Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    stack = []
    cell = None
    for number, line in enumerate(text.splitlines(), 1):
        opens = line.count("{")
        header = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if header:
            kind = header.group(1)
            name = header.group(2).split(",")[0].strip().strip('"')
            stack.append((kind, name))
            opens -= 1
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "storage": False, "gate": False})
            elif len(stack) == 3 and stack[1][0] == "cell":
                if kind in ("ff", "latch", "statetable") and not cell["gate"]:
                    cell["storage"] = True
                elif kind in ("pin", "bus"):
                    cell["pins"].setdefault(name, "")
        else:
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and len(stack) == 2 and stack[1][0] == "cell" and attribute.group(1) == "clock_gating_integrated_cell":
                cell["gate"] = True
                cell["storage"] = False
            if attribute and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                key, value = attribute.groups()
                if key == "direction":
                    cell["pins"][stack[2][1]] = value.strip()
                elif key == "clock" and value.strip() == "true":
                    cell["clocks"].add(stack[2][1])
        stack += [("", "")] * opens
        closes = line.count("}")
        if closes > len(stack):
            raise Failure(f"{path}:{number}: a brace closes no group")
        del stack[len(stack) - closes:]
    if stack:
        raise Failure(f"{path}: the file ends inside a group")


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Ports, and the cell and pin connections of every instance, of a flat Verilog netlist."""
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", Path(path).read_text()))
    inputs = set()
    instances = {}
    index = 0
    while index < len(tokens):
        try:
            end = tokens.index(";", index)
        except ValueError:
            end = len(tokens)
        statement = tokens[index:end]
        index = end + 1
        if not statement or statement[0] in ("module", "output", "inout", "wire", "endmodule"):
            continue
        if statement[0] == "input":
            inputs.update(name(token) for token in statement[1:] if token != "," and not token.startswith("["))
            continue
        # an output port tied to a net, such as a gated scan output, carries no instance
        if statement[0] == "assign" and "=" in statement and statement.index("=") > 1 and len(statement) > 3:
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Failure(f"{path}: cannot read the statement '{' '.join(statement[:8])} ...'")
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                raise Failure(f"{path}: cannot read the connections of {name(statement[1])}")
            pin = statement[position + 1]
            close = statement.index(")", position + 3)
            nets = [name(token) for token in statement[position + 3:close] if token not in ("{", "}", ",")]
            connections[pin] = nets
            position = close + 1
        instances[name(statement[1])] = (statement[0], connections)
    return inputs, instances


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the line '{line.strip()}'") from None
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows[fields[0]] = (fields[1], internal + switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def clock_network(inputs, instances, cells, clock_ports, macros):
    """Instances that drive a net between a clock port and the clock pins of registers and macros."""
    drivers = {}
    loads = defaultdict(list)
    for instance, (cell, connections) in instances.items():
        pins = cells[cell]["pins"]
        for pin, nets in connections.items():
            for net in nets:
                if pins.get(pin) == "output":
                    drivers[net] = instance
                else:
                    loads[net].append((instance, pin))

    # nets that reach a clock pin through gates alone
    reaching = set()
    pending = [net for instance, (cell, connections) in instances.items()
               for pin in cells[cell]["clocks"] for net in connections.get(pin, [])]
    while pending:
        net = pending.pop()
        if net in reaching:
            continue
        reaching.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, connections = instances[driver]
        if cells[cell]["storage"] or cell in macros:
            continue
        pending += [net for pin, nets in connections.items() if cells[cell]["pins"].get(pin) != "output"
                    for net in nets]

    # nets that the clock ports reach, through dividers too
    clocked = set()
    pending = [port for port in clock_ports if port in inputs]
    while pending:
        net = pending.pop()
        if net in clocked:
            continue
        clocked.add(net)
        for instance, pin in loads[net]:
            cell, connections = instances[instance]
            if cell in macros:
                continue
            if cells[cell]["storage"] and pin not in cells[cell]["clocks"]:
                continue
            outputs = [net for pin, nets in connections.items() if cells[cell]["pins"].get(pin) == "output"
                       for net in nets]
            if cells[cell]["storage"]:
                outputs = [net for net in outputs if net in reaching]
            pending += outputs

    tree = clocked & reaching
    return {driver for net, driver in drivers.items() if net in tree}, drivers, loads, tree


def sinks_below(network, instances, cells, loads, tree):
    """Registers and macros clocked through each cell of the clock network."""
    below = {}

    def visit(instance):
        if instance in below:
            return below[instance]
        below[instance] = set()
        cell, connections = instances[instance]
        sinks = set()
        for pin, nets in connections.items():
            if cells[cell]["pins"].get(pin) != "output":
                continue
            for net in nets:
                if net not in tree:
                    continue
                for load, load_pin in loads[net]:
                    if load in network and not cells[instances[load][0]]["storage"]:
                        sinks |= visit(load)
                    elif load_pin in cells[instances[load][0]]["clocks"] or instances[load][0] not in cells \
                            or not cells[instances[load][0]]["storage"]:
                        sinks.add(load)
        below[instance] = sinks
        return sinks

    for instance in network:
        visit(instance)
    return below


def unit(instance):
    parts = instance.split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--table", help="per-instance power table (default: RUN/power/instances.tsv)")
    parser.add_argument("--netlist", help="netlist of the final layout (default: RUN/layout/final.v)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of all cells of the netlist")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json, for clocks and SRAMs")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "dba.limits.toml"),
                        help="limits file whose [power] macro_mw gives the stated power of each macro")
    parser.add_argument("--gated", nargs="*", default=[],
                        help="instance patterns of the registers to price as gated, for an estimate of the saving")
    parser.add_argument("--closed", type=float, help="share of the workload in which the gated clocks stop")
    parser.add_argument("--gate-uw", type=float, default=0.0, help="power of one clock gate that runs, in uW")
    parser.add_argument("--gate-count", type=int, default=0, help="number of clock gates in the estimate")
    args = parser.parse_args()
    if args.gated and args.closed is None:
        parser.error("--gated needs --closed")

    run = Path(args.run)
    table = Path(args.table or run / "power" / "instances.tsv")
    netlist = Path(args.netlist or run / "layout" / "final.v")
    try:
        for path in [table, netlist, Path(args.design), Path(args.limits), *map(Path, args.liberty)]:
            if not path.is_file():
                raise Failure(f"{path} does not exist")
        design = json.loads(Path(args.design).read_text())
        clock_ports = [clock["port"] for clock in design["clocks"]]
        macros = set(design["macros"] or [])
        stated = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})

        cells = {}
        for liberty in args.liberty:
            read_liberty(liberty, cells)
        inputs, instances = read_netlist(netlist)
        unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
        if unknown:
            raise Failure(f"no Liberty cell for {', '.join(unknown[:5])}")
        for instance, (cell, connections) in instances.items():
            for pin in connections:
                if not cells[cell]["pins"].get(pin):
                    raise Failure(f"no direction for pin {pin} of {cell} ({instance}) in the Liberty files")
        missing_ports = [port for port in clock_ports if port not in inputs]
        if missing_ports:
            raise Failure(f"the netlist has no clock port {', '.join(missing_ports)}")
        rows = read_table(table)
        absent = [instance for instance in instances if instance not in rows]
        if absent:
            raise Failure(f"{len(absent)} instances of the netlist have no power, such as {absent[0]}")
        # filler, tap and decap cells are in the power table only, decaps with their leakage
        extra = [instance for instance, (cell, dynamic, leakage) in rows.items()
                 if instance not in instances and (dynamic or (leakage and not PHYSICAL.search(cell)))]
        if extra:
            raise Failure(f"{len(extra)} instances with power are not in the netlist, such as {extra[0]}")
        tree, drivers, loads, tree_nets = clock_network(inputs, instances, cells, clock_ports, macros)
    except (Failure, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    counts = defaultdict(int)
    dynamic = defaultdict(float)
    leakage = 0.0
    added = 0.0
    registers = defaultdict(lambda: [0, 0.0])
    physical = [0, 0.0]
    for instance, (cell, power, leak) in rows.items():
        leakage += leak
        if instance not in instances:
            if leak:
                physical[0] += 1
                physical[1] += leak
            continue
        if cells[cell]["gate"]:
            group = "gates"
        elif instance in tree:
            group = "clock network"
        elif cell in macros:
            group = "SRAMs"
            # the table leaves out the power stated for a macro, which the sign-off total adds
            added += stated.get(cell, 0.0) * 1e-3
            power += stated.get(cell, 0.0) * 1e-3
        elif cells[cell]["storage"]:
            group = "registers"
            registers[unit(instance)][0] += 1
            registers[unit(instance)][1] += power
        else:
            group = "logic"
        counts[group] += 1
        dynamic[group] += power
    total = sum(dynamic.values()) + leakage

    print(f"sign-off run {run}")
    print(f"power table {table}, {len(rows)} rows, {len(instances)} instances in {netlist}")
    print()
    print(f"{'group':16} {'instances':>9} {'mW':>9} {'share':>7}")
    for group in GROUPS:
        print(f"{group:16} {counts[group]:9d} {dynamic[group] * 1e3:9.3f} {dynamic[group] / total:7.1%}")
    print(f"{'leakage, all':16} {len(instances):9d} {leakage * 1e3:9.3f} {leakage / total:7.1%}")
    print(f"{'total':16} {len(instances):9d} {total * 1e3:9.3f} {1:7.1%}")
    print()
    print(f"SRAMs include {added * 1e3:.3f} mW stated by [power] macro_mw of {args.limits}")
    if physical[0]:
        print(f"leakage includes {physical[1] * 1e3:.6f} mW of {physical[0]} physical cells outside the netlist (decaps)")
    report = run / "report.json"
    if report.is_file():
        signed = json.loads(report.read_text())["figures"].get("power_mw")
        print(f"report.json gives power_mw {signed:.3f}")
        if signed is None or abs(signed - total * 1e3) > 1e-3 * signed:
            print("FAIL the groups do not add up to the power of report.json")
            return 1
    print()
    print("registers by unit, without leakage")
    print(f"{'unit':32} {'registers':>9} {'mW':>9}")
    for unit_name, (count, power) in sorted(registers.items(), key=lambda item: -item[1][1]):
        print(f"{unit_name:32} {count:9d} {power * 1e3:9.3f}")

    if args.gated:
        gated = lambda instance: any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.gated)
        below = sinks_below(tree, instances, cells, loads, tree_nets)
        gated_registers = [instance for instance, (cell, _) in instances.items()
                           if cells[cell]["storage"] and instance not in tree and gated(instance)]
        if not gated_registers:
            print(f"FAIL no register matches {' '.join(args.gated)}")
            return 1
        gated_cells = [instance for instance in tree if below[instance] and all(gated(sink) for sink in below[instance])]
        register_power = sum(rows[instance][1] for instance in gated_registers)
        cell_power = sum(rows[instance][1] for instance in gated_cells)
        gate_power = args.gate_count * args.gate_uw * 1e-6
        saving = args.closed * (register_power + cell_power) - gate_power
        print()
        print(f"estimate for clocks stopped in {args.closed:.1%} of the workload")
        print(f"{'item':44} {'count':>7} {'mW':>9}")
        print(f"{'registers behind the gates':44} {len(gated_registers):7d} {register_power * 1e3:9.3f}")
        print(f"{'clock cells whose whole fan-out is gated':44} {len(gated_cells):7d} {cell_power * 1e3:9.3f}")
        print(f"{'clock gates, always running':44} {args.gate_count:7d} {gate_power * 1e3:9.3f}")
        print(f"{'saving':44} {'':7} {saving * 1e3:9.3f}")
        print(f"{'power after':44} {'':7} {(total - saving) * 1e3:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
