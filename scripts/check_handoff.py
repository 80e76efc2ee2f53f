#!/usr/bin/env python3
"""Check that the hand-off views of the block are complete and agree with each other and with the layout."""

import argparse
import functools
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# corner: nominal voltage and temperature of its Liberty
CORNERS = {"ss": (1.60, 100.0), "tt": (1.80, 25.0), "ff": (1.95, -40.0)}
MODES = ("func", "shift", "capture")
TEST_PORTS = ("scan_en", "test_mode")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# GDS layer numbers of li1 and met1 to met5, pin and drawing datatypes
GDS_METALS = (67, 68, 69, 70, 71, 72)
GDS_PIN = 16
GDS_DRAWING = 20
UNITS = 1000
FLOW = Path(__file__).resolve().parent.parent / "flow"
# largest difference of a port slack between the block's own SDC and the hand-off SDC (ns)
SLACK_TOLERANCE = 0.003
# object queries of a hand-off SDC; get_pins only where a generated clock is defined
SDC_QUERIES = {"get_ports", "get_clocks", "all_inputs", "all_outputs", "all_clocks", "current_design",
               "get_lib_cells"}


def microns(value):
    return round(float(value) * UNITS)


def expected_files(name, modes, corners):
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"]
    files += [f"sdc/{name}_{mode}.sdc" for mode in modes]
    files += [f"sdc/{name}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    files += [f"spef/{name}_{corner}.spef" for corner in corners]
    files += [f"lib/{name}_{mode}_{corner}.lib" for mode in modes for corner in corners]
    return files


# readers

def netlist_ports(path, name):
    """{port: 'input' or 'output'} of the module, bus bits one by one."""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(name), text, re.M)
    if not start:
        raise ValueError(f"no module {name}")
    end = text.find("endmodule", start.end())
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;"
    for match in re.finditer(pattern, text[start.end():end], re.M):
        direction, high, low, port = match.groups()
        if high is None:
            ports[port] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{port}[{bit}]"] = direction
    return ports


def lef_macro(path, name):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin.group(2)),
        }
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    return {
        "size": (microns(size.group(1)), microns(size.group(2))) if size else None,
        "pins": pins,
        "obs": layer_rects(obstructions.group(1)) if obstructions else [],
    }


def layer_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            rects.append((layer, tuple(microns(value) for value in words[1:5])))
    return rects


def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) * UNITS // units for value in match.groups())
                return (x0, y0, x1, y1)
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    raise ValueError("no DIEAREA")


LIBERTY_TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>\w+\s*\([^()]*\)\s*;?)
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>[^;\n]*);)
  | (?P<other>\S)
""", re.X | re.S)


@functools.lru_cache(maxsize=None)
def liberty(path):
    """Library name, nominal conditions, {cell: {pin: direction}} and {cell: {pin: [(timing type, related pin)]}}."""
    text = Path(path).read_text()
    found = {"library": None, "attributes": {}, "cells": {}, "arcs": {}}
    stack = []
    for token in LIBERTY_TOKEN.finditer(text):
        if token.group("open"):
            group = token.group("group")
            argument = token.group("args").strip().strip('"')
            stack.append([group, argument, {}])
            if group == "library":
                found["library"] = argument
            elif group == "cell":
                found["cells"][argument] = {}
                found["arcs"][argument] = {}
        elif token.group("close"):
            if not stack:
                raise ValueError("unbalanced braces")
            group, argument, attributes = stack.pop()
            if group == "timing" and stack and stack[-1][0] == "pin":
                stack[-1][2].setdefault("arcs", []).append(
                    (attributes.get("timing_type", "combinational"), attributes.get("related_pin")))
            elif group == "pin":
                cell = next((entry[1] for entry in stack if entry[0] == "cell"), None)
                bus = next((entry for entry in reversed(stack) if entry[0] == "bus"), None)
                direction = attributes.get("direction") or (bus[2].get("direction") if bus else None)
                name = argument if "[" in argument or bus is None else f"{bus[1]}[{argument}]"
                if cell is not None:
                    found["cells"][cell][name] = direction
                    found["arcs"][cell][name] = attributes.get("arcs", [])
        elif token.group("simple"):
            if stack:
                stack[-1][2][token.group("key")] = token.group("value").strip().strip('"')
                if len(stack) == 1:
                    found["attributes"][token.group("key")] = stack[-1][2][token.group("key")]
        elif token.group("other"):
            raise ValueError(f"cannot read near offset {token.start()}")
    if stack:
        raise ValueError("unbalanced braces")
    return found


def spef_ports(path):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line.startswith("*D_NET"):
                break
            elif line in ("*NAME_MAP", "*PORTS"):
                section = line
            elif line.startswith("*") and not line[1:2].isdigit():
                section = None
            elif line and section == "*NAME_MAP":
                index, name = line.split()[:2]
                names[index] = name
            elif line and section == "*PORTS":
                words = line.split()
                ports[names.get(words[0], words[0])] = {"I": "input", "O": "output", "B": "inout"}.get(words[1])
    return design, ports


# rules

def compare_ports(expected, found, what):
    problems = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(port for port in set(expected) & set(found) if found[port] != expected[port])
    if missing:
        problems.append(f"{what} lacks {len(missing)}: {', '.join(missing[:6])}")
    if extra:
        problems.append(f"{what} has {len(extra)} more: {', '.join(extra[:6])}")
    if wrong:
        problems.append(f"{what} gives another direction to {len(wrong)}: "
                        + ", ".join(f"{port} {found[port]}" for port in wrong[:6]))
    return problems


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_edge(rect, die):
    return rect[0] == die[0] or rect[1] == die[1] or rect[2] == die[2] or rect[3] == die[3]


def check_files(args, folder):
    problems = []
    for name in expected_files(args.name, args.modes, args.corners):
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} empty")
    return problems


def check_lef_ports(view, ports):
    signals = {pin: data["direction"] for pin, data in view["pins"].items() if pin not in SUPPLIES}
    return compare_ports(ports, signals, "LEF")


def check_lef_size(view, die):
    size = view["size"]
    want = (die[2] - die[0], die[3] - die[1])
    if size != want:
        shown = "none" if size is None else f"{size[0] / UNITS} by {size[1] / UNITS}"
        return [f"SIZE {shown}, die {want[0] / UNITS} by {want[1] / UNITS}"]
    return []


def check_lef_signal_pins(view, die):
    problems = []
    outline = (0, 0, die[2] - die[0], die[3] - die[1])
    for pin, data in sorted(view["pins"].items()):
        if pin in SUPPLIES:
            continue
        if not data["shapes"]:
            problems.append(f"{pin} has no shape")
        for layer, rect in data["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{pin} on {layer}")
            elif not on_edge(rect, outline):
                problems.append(f"{pin} off the outline")
    return problems


def check_lef_supply_pins(view, die):
    problems = []
    width = die[2] - die[0]
    for supply, use in SUPPLIES.items():
        data = view["pins"].get(supply)
        if data is None:
            problems.append(f"no pin {supply}")
            continue
        if data["use"] != use:
            problems.append(f"{supply} has USE {data['use']}")
        sides = set()
        for layer, rect in data["shapes"]:
            if layer != SUPPLY_LAYER:
                problems.append(f"{supply} on {layer}")
            elif rect[0] == 0:
                sides.add("west")
            elif rect[2] == width:
                sides.add("east")
            else:
                problems.append(f"{supply} shape at x {rect[0] / UNITS} off the west and east edges")
        for side in ("west", "east"):
            if side not in sides:
                problems.append(f"{supply} has no strap end on the {side} edge")
    return problems


def check_lef_obstructions(view, die):
    """Every layer that has an obstruction is covered over the die, less the pin shapes."""
    problems = []
    outline = (0, 0, die[2] - die[0], die[3] - die[1])
    area = outline[2] * outline[3]
    pins = {}
    for data in view["pins"].values():
        for layer, rect in data["shapes"]:
            pins.setdefault(layer, []).append(rect)
    layers = {}
    for layer, rect in view["obs"]:
        layers.setdefault(layer, []).append(rect)
    if not layers:
        return ["no obstruction"]
    for layer in sorted(layers):
        rects = layers[layer]
        covered = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        holes = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in pins.get(layer, []))
        blocked = sum(1 for pin in pins.get(layer, []) for rect in rects if overlaps(pin, rect))
        if blocked:
            problems.append(f"{layer}: {blocked} overlaps of an obstruction with a pin")
        elif covered + holes != area:
            problems.append(f"{layer}: obstructions and pins leave {(area - covered - holes) / UNITS ** 2:.3f} um2 "
                            "of the outline open")
    return problems


def check_liberty(folder, args, ports):
    problems = []
    names = []
    for mode in args.modes:
        for corner in args.corners:
            path = folder / f"lib/{args.name}_{mode}_{corner}.lib"
            label = path.name
            try:
                view = liberty(path)
            except (OSError, ValueError) as error:
                problems.append(f"{label}: {error}")
                continue
            if args.name not in view["cells"]:
                problems.append(f"{label}: no cell {args.name}")
                continue
            problems += compare_ports(ports, view["cells"][args.name], label)
            names.append(view["library"])
    shared = sorted({name for name in names if names.count(name) > 1})
    if shared:
        problems.append(f"library names used twice: {', '.join(shared)}")
    return problems


def check_liberty_corners(folder, args):
    problems = []
    for mode in args.modes:
        for corner in args.corners:
            path = folder / f"lib/{args.name}_{mode}_{corner}.lib"
            try:
                attributes = liberty(path)["attributes"]
            except (OSError, ValueError) as error:
                problems.append(f"{path.name}: {error}")
                continue
            voltage, temperature = args.corner_conditions[corner]
            try:
                found = (float(attributes.get("nom_voltage")), float(attributes.get("nom_temperature")))
            except (TypeError, ValueError):
                problems.append(f"{path.name}: no nominal voltage or temperature")
                continue
            if abs(found[0] - voltage) > 1e-6 or abs(found[1] - temperature) > 1e-6:
                problems.append(f"{path.name}: {found[0]} V {found[1]} C, corner {corner} is "
                                f"{voltage} V {temperature} C")
    return problems


def held_and_clock_ports(path):
    """Ports that an SDC holds by case analysis, and the ports that it creates clocks on."""
    held = set()
    clocks = set()
    for command in sdc_commands(Path(path).read_text()):
        names = {name for group in re.findall(r"\[get_ports\s+\{?([^\]}]+)\}?\]", command) for name in group.split()}
        if command.split()[0] == "set_case_analysis":
            held |= names
        elif command.split()[0] == "create_clock":
            clocks |= names
    return held, clocks


def check_liberty_test_ports(folder, args):
    """A test port that the mode holds has no arc in its models, and one that the mode times has setup and hold."""
    problems = []
    for mode in args.modes:
        try:
            held, clocks = held_and_clock_ports(args.mode_sdcs[mode])
        except (KeyError, OSError, ValueError) as error:
            problems.append(f"{mode}: the block's own SDC: {error}")
            continue
        for corner in args.corners:
            path = folder / f"lib/{args.name}_{mode}_{corner}.lib"
            try:
                arcs = liberty(path)["arcs"].get(args.name, {})
            except (OSError, ValueError) as error:
                problems.append(f"{path.name}: {error}")
                continue
            for port in args.test_ports:
                if port not in arcs:
                    problems.append(f"{path.name}: no pin {port}")
                elif port in held:
                    if arcs[port]:
                        problems.append(f"{path.name}: {port} is held in {mode} but has {len(arcs[port])} arcs")
                else:
                    for check in ("setup", "hold"):
                        if not any(kind.startswith(check) and related in clocks for kind, related in arcs[port]):
                            problems.append(f"{path.name}: {port} is timed in {mode} but has no {check} arc to "
                                            f"{' or '.join(sorted(clocks)) or 'a clock'}")
    return problems


def check_spef(folder, args, ports):
    problems = []
    for corner in args.corners:
        path = folder / f"spef/{args.name}_{corner}.spef"
        try:
            design, found = spef_ports(path)
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"{path.name}: {error}")
            continue
        if design != args.name:
            problems.append(f"{path.name}: design {design}")
        problems += compare_ports(ports, found, path.name)
    return problems


def sdc_files(args):
    names = [f"{args.name}_{mode}.sdc" for mode in args.modes]
    return names + [f"{args.name}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]


def sdc_commands(text):
    """Whole commands of an SDC, without comments, joined across lines while a brace or bracket is open."""
    commands = []
    command = ""
    for line in text.splitlines():
        if not command and line.lstrip().startswith("#"):
            continue
        command += line + "\n"
        depth = 0
        for char in command:
            depth += {"{": 1, "[": 1, "}": -1, "]": -1}.get(char, 0)
        if depth <= 0 and not command.rstrip().endswith("\\"):
            if command.strip():
                commands.append(command.strip())
            command = ""
    if command.strip():
        raise ValueError(f"unfinished command: {command.strip()[:60]}")
    return commands


def check_sdc(folder, args):
    problems = []
    for name in sdc_files(args):
        path = folder / "sdc" / name
        try:
            text = path.read_text()
        except OSError as error:
            problems.append(f"{path.name}: {error.strerror}")
            continue
        if re.search(r"^\s*set_driving_cell\b", text, re.M):
            problems.append(f"{path.name} sets a driving cell")
        if not re.search(r"^\s*create_clock\b", text, re.M):
            problems.append(f"{path.name} creates no clock")
    return problems


def generated_clock_pins(path):
    pins = set()
    for command in sdc_commands(Path(path).read_text()):
        if command.split()[0] == "create_generated_clock":
            pins.update(re.findall(r"\[get_pins\s+\{?([^\]}]+)\}?\]", command))
    return pins


def check_sdc_plain(folder, args):
    """Each hand-off SDC reads without the sign-off procedures: no Tcl beyond SDC, budgets as numbers."""
    problems = []
    own_pins = set()
    for mode, sdc in args.mode_sdcs.items():
        try:
            own_pins |= generated_clock_pins(sdc)
        except (OSError, ValueError) as error:
            problems.append(f"{mode} SDC {sdc}: {error}")
    for name in sdc_files(args):
        path = folder / "sdc" / name
        try:
            text = path.read_text()
            commands = sdc_commands(text)
        except (OSError, ValueError) as error:
            problems.append(f"{name}: {error}")
            continue
        for command in commands:
            word = command.split()[0]
            if word in ("source", "set", "proc", "expr", "if", "foreach", "namespace") or "$" in command \
                    or "{*}" in command:
                problems.append(f"{name}: not plain SDC: {command[:70]}")
                continue
            for query, argument in re.findall(r"\[(\w+)((?:[^\[\]]|\[[^\]]*\])*)\]", command):
                if query == "get_pins" and word == "create_generated_clock":
                    pins = set(argument.strip().strip("{}").split())
                    if not pins <= own_pins:
                        problems.append(f"{name}: generated clock on {' '.join(sorted(pins - own_pins))}, "
                                        "which the block's SDC does not name")
                elif query not in SDC_QUERIES:
                    problems.append(f"{name}: {query} in {word}")
            if word in ("set_input_delay", "set_output_delay"):
                if "-clock" not in command.split() or "-reference_pin" in command:
                    problems.append(f"{name}: {word} not counted from a clock edge at the port: {command[:70]}")
        if "set_input_delay" in text and not re.search(r"^# \S+ at \S+: mean arrival [\d.]+ ns", text, re.M):
            problems.append(f"{name}: no comment gives the mean arrival that the budgets count from")
    for mode in args.modes:
        try:
            shared = (folder / f"sdc/{args.name}_{mode}.sdc").read_bytes()
            copies = [corner for corner in args.corners
                      if (folder / f"sdc/{args.name}_{mode}_{corner}.sdc").read_bytes() == shared]
        except OSError as error:
            problems.append(f"{mode}: {error.strerror}: {error.filename}")
            continue
        if not copies:
            problems.append(f"{args.name}_{mode}.sdc is the file of no corner")
    return problems


def strip_driving_cells(text):
    """The block's SDC as the hand-off sessions read it, without set_driving_cell."""
    kept = []
    command = []
    depth = 0
    for line in text.splitlines():
        command.append(line)
        if not line.lstrip().startswith("#") or len(command) > 1:
            depth += sum({"{": 1, "[": 1, "}": -1, "]": -1}.get(char, 0) for char in line)
        if depth <= 0:
            if not command[0].lstrip().startswith("set_driving_cell"):
                kept += command
            command = []
            depth = 0
    if command:
        raise ValueError("unfinished command at the end")
    return "\n".join(kept) + "\n"


def port_slacks(args, folder, corner, sdc, log):
    """{(port, max or min): slack or None} of one session, and its port count."""
    env = {"HANDOFF_LEFS": args.lefs, "HANDOFF_LIBS": args.libs[corner], "DESIGN_NAME": args.name,
           "HANDOFF_NETLIST": str(folder / f"{args.name}.v"),
           "HANDOFF_SPEF": str(folder / f"spef/{args.name}_{corner}.spef"), "HANDOFF_SDC": str(sdc)}
    command = shlex.split(args.layout) + [str(FLOW / "handoff_slacks.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ValueError(f"the session took more than {args.timeout} s, log {log}")
    except OSError as error:
        raise ValueError(f"cannot run {command[0]}: {error.strerror}")
    text = Path(log).read_text()
    if result.returncode:
        raise ValueError(f"the session ended with exit {result.returncode}, log {log}")
    slacks = {}
    for port, side, value in re.findall(r"^slack (\S+) (max|min) (\S+)$", text, re.M):
        slacks[(port, side)] = None if value == "none" else float(value)
    count = re.search(r"^ports (\d+)$", text, re.M)
    if not count or len(slacks) != 2 * int(count.group(1)):
        raise ValueError(f"the session did not report every port, log {log}")
    return slacks


def check_sdc_timing(folder, args):
    """Each corner's hand-off SDC gives the port slacks of the block's own SDC on the netlist and SPEF."""
    if not args.layout:
        return ["no timing session: --layout, --lefs and --libs are needed"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    for mode in args.modes:
        try:
            own = work / f"own_{mode}.sdc"
            own.write_text(strip_driving_cells(Path(args.mode_sdcs[mode]).read_text()))
        except (KeyError, OSError, ValueError) as error:
            problems.append(f"{mode}: the block's own SDC: {error}")
            continue
        for corner in args.corners:
            if corner not in args.libs:
                problems.append(f"{mode} {corner}: no Liberty files given")
                continue
            handoff = folder / f"sdc/{args.name}_{mode}_{corner}.sdc"
            try:
                reference = port_slacks(args, folder, corner, own, work / f"own_{mode}_{corner}.log")
                found = port_slacks(args, folder, corner, handoff, work / f"handoff_{mode}_{corner}.log")
            except ValueError as error:
                problems.append(f"{mode} {corner}: {error}")
                continue
            if set(reference) != set(found):
                problems.append(f"{mode} {corner}: the sessions report different ports")
                continue
            timed = [key for key, value in reference.items() if value is not None]
            if not timed:
                problems.append(f"{mode} {corner}: no port path is timed")
                continue
            worst = 0.0
            for key in sorted(reference):
                if (reference[key] is None) != (found[key] is None):
                    problems.append(f"{mode} {corner}: {key[0]} {key[1]} timed in one session only")
                    continue
                if reference[key] is None:
                    continue
                difference = found[key] - reference[key]
                worst = max(worst, abs(difference))
                if abs(difference) > SLACK_TOLERANCE:
                    problems.append(f"{mode} {corner}: {key[0]} {'setup' if key[1] == 'max' else 'hold'} slack "
                                    f"{found[key]:+.3f}, own SDC {reference[key]:+.3f}")
            args.notes.append(f"{mode} {corner}: {len(timed)} port slacks, largest difference {worst * 1000:.1f} ps")
    return problems


def check_gds(folder, args, die):
    try:
        import klayout.db as db
    except ImportError:
        return ["the klayout module cannot be imported, so the GDS was not read"]
    layout = db.Layout()
    try:
        layout.read(str(folder / f"{args.name}.gds"))
    except RuntimeError as error:
        return [f"cannot read the GDS: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.name]:
        return [f"top cells {', '.join(tops)}"]
    top = layout.top_cell()
    problems = []
    box = top.bbox()
    found = tuple(round(value * layout.dbu * UNITS) for value in (box.left, box.bottom, box.right, box.top))
    if found != die:
        problems.append("outline " + " ".join(str(value / UNITS) for value in found) + ", die "
                        + " ".join(str(value / UNITS) for value in die))
    pins = 0
    for metal in GDS_METALS:
        pin_index = layout.find_layer(metal, GDS_PIN)
        if pin_index is None:
            continue
        shapes = db.Region(top.shapes(pin_index))
        pins += shapes.count()
        drawing_index = layout.find_layer(metal, GDS_DRAWING)
        drawing = db.Region(top.shapes(drawing_index)) if drawing_index is not None else db.Region()
        left = shapes - drawing
        if not left.is_empty():
            problems.append(f"layer {metal}: {left.count()} pin shapes without a drawing copy")
    if pins == 0:
        problems.append("no pin shape in the top cell")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block, for the die")
    parser.add_argument("--name", default="dba", help="name of the block")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--test-ports", nargs="+", default=list(TEST_PORTS),
                        help="ports that a mode either holds by case analysis or times against its clock")
    parser.add_argument("--corner", action="append", default=[],
                        help="NAME=VOLTS,CELSIUS for a corner not known here")
    parser.add_argument("--mode-sdcs", required=True,
                        help="the block's own SDCs as MODE=PATH, separated by spaces")
    parser.add_argument("--layout", help="command line of the timing sessions, without the script")
    parser.add_argument("--lefs", default="", help="technology, cell and macro LEFs of the timing sessions")
    parser.add_argument("--libs", action="append", default=[], help="CORNER=FILES of the timing sessions")
    parser.add_argument("--work", default="build/handoff/work/sdc-check", help="folder of the timing sessions")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a timing session may take")
    parser.add_argument("--no-timing", action="store_true",
                        help="leave out the timing sessions; the rule is then reported as skipped")
    args = parser.parse_args()
    args.mode_sdcs = dict(entry.split("=", 1) for entry in args.mode_sdcs.split())
    args.libs = dict(entry.split("=", 1) for entry in args.libs)
    args.notes = []
    args.corner_conditions = dict(CORNERS)
    for entry in args.corner:
        corner, _, conditions = entry.partition("=")
        voltage, temperature = conditions.split(",")
        args.corner_conditions[corner] = (float(voltage), float(temperature))
    unknown = [corner for corner in args.corners if corner not in args.corner_conditions]
    if unknown:
        parser.error(f"no conditions for corner {', '.join(unknown)}")
    folder = Path(args.dir)

    results = [("every file present and non-empty", check_files(args, folder))]
    loaded = {}
    for label, reader in (("netlist", lambda: netlist_ports(folder / f"{args.name}.v", args.name)),
                          ("LEF", lambda: lef_macro(folder / f"{args.name}.lef", args.name)),
                          ("DEF", lambda: def_die(args.def_file))):
        try:
            loaded[label] = reader()
        except (OSError, ValueError) as error:
            results.append((f"{label} read", [str(error)]))
    ports = loaded.get("netlist")
    view = loaded.get("LEF")
    die = loaded.get("DEF")

    def needs(*items):
        return all(item is not None for item in items)

    unread = ["an input above could not be read"]
    results += [
        ("LEF pins equal the netlist ports", check_lef_ports(view, ports) if needs(view, ports) else unread),
        ("LEF size equals the die", check_lef_size(view, die) if needs(view, die) else unread),
        ("LEF signal pins on met1 to met4 at the outline",
         check_lef_signal_pins(view, die) if needs(view, die) else unread),
        ("LEF supply pins on met5 at the west and east edges",
         check_lef_supply_pins(view, die) if needs(view, die) else unread),
        ("LEF obstructions cover the outline but the pins",
         check_lef_obstructions(view, die) if needs(view, die) else unread),
        ("each Liberty has every port with its direction",
         check_liberty(folder, args, ports) if needs(ports) else unread),
        ("each Liberty is of its corner", check_liberty_corners(folder, args)),
        ("each Liberty times the test ports that its mode leaves free, and no other",
         check_liberty_test_ports(folder, args)),
        ("each SPEF has every port with its direction", check_spef(folder, args, ports) if needs(ports) else unread),
        ("no SDC sets a driving cell, each creates a clock", check_sdc(folder, args)),
        ("each SDC is plain SDC with its budgets as numbers", check_sdc_plain(folder, args)),
        ("GDS top cell, outline and pin shapes on the drawing datatype",
         check_gds(folder, args, die) if needs(die) else unread),
    ]
    timing = "each corner's SDC gives the port slacks of the block's own SDC"
    if args.no_timing:
        print(f"SKIP {timing} (--no-timing)")
    else:
        results.append((timing, check_sdc_timing(folder, args)))

    failed = 0
    for rule, problems in results:
        if problems:
            failed += 1
            print(f"FAIL {rule}")
            for problem in problems[:10]:
                print(f"    {problem}")
            if len(problems) > 10:
                print(f"    and {len(problems) - 10} more")
        else:
            print(f"PASS {rule}")
    for note in args.notes:
        print(f"NOTE {note}")
    print(f"handoff: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
