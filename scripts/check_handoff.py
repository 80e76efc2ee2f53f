#!/usr/bin/env python3
"""Check that the hand-off views of the block are complete and agree with each other and with the layout."""

import argparse
import re
import sys
from pathlib import Path

# corner: nominal voltage and temperature of its Liberty
CORNERS = {"ss": (1.60, 100.0), "tt": (1.80, 25.0), "ff": (1.95, -40.0)}
MODES = ("func", "shift")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# GDS layer numbers of li1 and met1 to met5, pin and drawing datatypes
GDS_METALS = (67, 68, 69, 70, 71, 72)
GDS_PIN = 16
GDS_DRAWING = 20
UNITS = 1000


def microns(value):
    return round(float(value) * UNITS)


def expected_files(name, modes, corners):
    files = [f"{name}.gds", f"{name}.lef", f"{name}.v"]
    files += [f"sdc/{name}_{mode}.sdc" for mode in modes]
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


def liberty(path):
    """Library name, nominal conditions, and {cell: {pin: direction}}."""
    text = Path(path).read_text()
    found = {"library": None, "attributes": {}, "cells": {}}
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
        elif token.group("close"):
            if not stack:
                raise ValueError("unbalanced braces")
            group, argument, attributes = stack.pop()
            if group == "pin":
                cell = next((entry[1] for entry in stack if entry[0] == "cell"), None)
                bus = next((entry for entry in reversed(stack) if entry[0] == "bus"), None)
                direction = attributes.get("direction") or (bus[2].get("direction") if bus else None)
                name = argument if "[" in argument or bus is None else f"{bus[1]}[{argument}]"
                if cell is not None:
                    found["cells"][cell][name] = direction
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


def check_sdc(folder, args):
    problems = []
    for mode in args.modes:
        path = folder / f"sdc/{args.name}_{mode}.sdc"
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
    parser.add_argument("--corner", action="append", default=[],
                        help="NAME=VOLTS,CELSIUS for a corner not known here")
    args = parser.parse_args()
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
        ("each SPEF has every port with its direction", check_spef(folder, args, ports) if needs(ports) else unread),
        ("no SDC sets a driving cell, each creates a clock", check_sdc(folder, args)),
        ("GDS top cell, outline and pin shapes on the drawing datatype",
         check_gds(folder, args, die) if needs(die) else unread),
    ]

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
    print(f"handoff: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
