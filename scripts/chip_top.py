#!/usr/bin/env python3
"""Write the structural top of four dba copies with their framer, AHB, reset and test flops, for static timing."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff import netlist_ports

CELL = "sky130_fd_sc_hd__"
CLOCK_PINS = {"clk_core": "clk_core", "hclk": "hclk", "test_clk": "test_clk"}
# test_mode and scan_en run from one chip pin to every copy. The func and shift SDCs hold both, and the capture
# SDC gives scan_en an input delay at its chip pin.
TEST_PINS = ("test_mode", "scan_en")
AHB_INPUTS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn")
AHB_OUTPUTS = ("hrdata", "hreadyout", "hresp")
RESETS = ("rst_core_n", "rst_us_n", "rst_map_n")
# branches of each copy: the source of the chain and the groups of flops it clocks in func
BRANCHES = {"core": "clk_core", "divider": "clk_core", "ahb": "hclk", "test": "test_clk"}


def group_of(base, bit):
    """Flop group of the chip that drives or receives a pin of a copy."""
    if base.startswith("us_"):
        return "us"
    if base.startswith("map_"):
        return "map"
    if base in AHB_INPUTS or base in AHB_OUTPUTS:
        return "ahb"
    if base in ("scan_in", "scan_out"):
        return "ahb" if bit == 11 else "core"
    if base in RESETS:
        return "core"
    raise ValueError(f"no chip flop for the pin {base}")


class Netlist:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, name, width=None):
        self.wires.append(f"  wire [{width - 1}:0] {name};" if width else f"  wire {name};")
        return name

    def cell(self, kind, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.cells.append(f"  {CELL}{kind} {name} ({connections});")

    def chain(self, name, source, cells):
        """A chain of delay cells from the source net, and its last net."""
        net = source
        for index, kind in enumerate(cells):
            net = self.cell_output(kind, f"{name}_{index}", net)
        return net

    def cell_output(self, kind, name, source):
        output = self.wire(f"{name}_x")
        self.cell(kind, name, A=source, X=output)
        return output

    def toggle(self, name, clock, q):
        """A flop that changes on every edge, so that its output is a timed start point."""
        inverse = self.wire(f"{name}_qn")
        self.cell("dfxbp_1", name, CLK=clock, D=inverse, Q=q, Q_N=inverse)

    def capture(self, name, clock, d):
        self.cell("dfxtp_1", name, CLK=clock, D=d, Q=self.wire(f"{name}_q"))


def buses(ports):
    """{base: (direction, width or None)} in the order of the netlist."""
    found = {}
    for port, direction in ports.items():
        base, _, bit = port.partition("[")
        width = int(bit.rstrip("]")) + 1 if bit else None
        if width and base in found:
            width = max(width, found[base][1])
        found[base] = (direction, width)
    return found


def write_top(args):
    ports = buses(netlist_ports(args.netlist, args.block))
    net = Netlist()
    top_ports = ["input clk_core", "input hclk", "input test_clk", "input test_mode", "input scan_en",
                 "input frame_sync"]
    for base in AHB_INPUTS:
        width = args.copies if base == "hsel" else ports[base][1]
        top_ports.append(f"input [{width - 1}:0] ahb_{base}" if width else f"input ahb_{base}")

    # clock roots, chip inputs and the frame_sync flop
    roots = {clock: net.cell_output("clkbuf_16", f"u_{clock}_root", clock) for clock in CLOCK_PINS}
    chip_inputs = {}
    for base in ("frame_sync",) + AHB_INPUTS:
        width = args.copies if base == "hsel" else (ports[base][1] if base in ports else None)
        name = base if base == "frame_sync" else f"ahb_{base}"
        for bit in range(width or 1):
            source = f"{name}[{bit}]" if width else name
            chip_inputs[(base, bit if width else None)] = net.cell_output(
                "buf_4", f"u_{name}_input{bit if width else ''}", source)
    frame_sync = net.wire("frame_sync_q")

    instances = []
    for copy in range(args.copies):
        suffix = str(copy)
        ends = {branch: net.chain(f"u_{branch}_chain{suffix}", roots[clock], args.chains[branch])
                for branch, clock in BRANCHES.items()}

        # clock pins of the copy
        pins = {pin: net.cell_output("clkbuf_8", f"u_{pin}_pin{suffix}", roots[clock])
                for pin, clock in CLOCK_PINS.items()}

        # framer dividers, restarted by frame_sync in the same clk_core cycle as the copy's own
        divider_clock = net.wire(f"divider_clock{suffix}")
        net.cell("mux2_4", f"u_divider_mux{suffix}", A0=ends["divider"], A1=ends["test"], S="test_mode",
                 X=divider_clock)
        sample = net.wire(f"frame_sync_sample{suffix}")
        net.cell("dfxtp_1", f"u_frame_sync_sample{suffix}", CLK=divider_clock, D=frame_sync, Q=sample)
        map_divided = net.wire(f"map_divided{suffix}")
        us_divided = net.wire(f"us_divided{suffix}")
        map_next = net.wire(f"map_next{suffix}")
        us_count = net.wire(f"us_count{suffix}")
        us_next = net.wire(f"us_next{suffix}")
        net.cell("nand2b_1", f"u_map_next{suffix}", A_N=sample, B=map_divided, Y=map_next)
        net.cell("xnor2_1", f"u_us_count{suffix}", A=us_divided, B=map_divided, Y=us_count)
        net.cell("or2_1", f"u_us_next{suffix}", A=sample, B=us_count, X=us_next)
        net.cell("dfxtp_1", f"u_map_divider{suffix}", CLK=divider_clock, D=map_next, Q=map_divided)
        net.cell("dfxtp_1", f"u_us_divider{suffix}", CLK=divider_clock, D=us_next, Q=us_divided)

        # group clocks, each on test_clk in shift
        sources = {"core": ends["core"], "us": us_divided, "map": map_divided, "ahb": ends["ahb"]}
        clocks = {}
        for group, source in sources.items():
            selected = net.wire(f"{group}_selected{suffix}")
            net.cell("mux2_4", f"u_{group}_mux{suffix}", A0=source, A1=ends["test"], S="test_mode", X=selected)
            clocks[group] = net.cell_output("clkbuf_8", f"u_{group}_buffer{suffix}", selected)
        if copy == 0:
            net.cell("dfxtp_1", "u_frame_sync_flop", CLK=clocks["core"], D=chip_inputs[("frame_sync", None)],
                     Q=frame_sync)

        # flops on every data pin of the copy
        connections = []
        for base, (direction, width) in ports.items():
            if base in CLOCK_PINS:
                connections.append(f".{base}({pins[base]})")
                continue
            if base in TEST_PINS:
                connections.append(f".{base}({base})")
                continue
            if base == "frame_sync":
                connections.append(f".{base}({frame_sync})")
                continue
            bus = net.wire(f"dba{suffix}_{base}", width)
            connections.append(f".{base}({bus})")
            for bit in range(width or 1):
                pin_net = f"{bus}[{bit}]" if width else bus
                flop = f"u_{group_of(base, bit)}_{base}{bit if width else ''}_{suffix}"
                clock = clocks[group_of(base, bit)]
                if direction == "output":
                    net.capture(flop, clock, pin_net)
                elif base in AHB_INPUTS:
                    source = chip_inputs[(base, copy if base == "hsel" else (bit if width else None))]
                    net.cell("dfxtp_1", flop, CLK=clock, D=source, Q=pin_net)
                else:
                    net.toggle(flop, clock, pin_net)
        instances.append(f"  {args.block} u_dba{suffix} (\n    " + ",\n    ".join(connections) + "\n  );")

    chains = ", ".join(f"{branch} {len(cells)} ({' '.join(cells) or 'none'})" for branch, cells in args.chains.items())
    lines = [f"// generated by scripts/chip_top.py, not to be edited"]
    lines += [f"// {comment}" for comment in args.comment]
    lines += [f"// delay cells of each copy's clock branches: {chains}",
             f"module {args.top} (", ",\n".join(f"  {port}" for port in top_ports), ");"]
    lines += net.wires + [""] + net.cells + [""] + instances + ["endmodule", ""]
    Path(args.output).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    parser.add_argument("--block", default="dba")
    parser.add_argument("--top", default="dba_x4")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--chain", action="append", default=[],
                        help="BRANCH=CELL,CELL,...: delay cells of a clock branch, first to last")
    parser.add_argument("--comment", action="append", default=[], help="a line for the header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    args.chains = {branch: [] for branch in BRANCHES}
    for entry in args.chain:
        branch, _, cells = entry.partition("=")
        if branch not in BRANCHES:
            parser.error(f"no clock branch {branch}")
        args.chains[branch] = [cell for cell in cells.split(",") if cell]
    write_top(args)


if __name__ == "__main__":
    main()
