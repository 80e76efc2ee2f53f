#!/usr/bin/env python3
"""Hold the dba layout and the flow settings to the floorplan targets."""

import argparse
import fnmatch
import re
import sys

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 0.25
ASPECT = (1.0, 1.5)
EDGE_CHANNEL = (45.0, 57.0)
MACRO_SPACING = 60.0
WIDE_GAP = 90.0
HALO_LIMIT = 10.0
TOP_GRID = (6.9, 0.8, 0.05)
ROUTING_LAYERS = ("met1", "met4")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SRAM_SMALL = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LARGE = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE_ORDER = ("usage", "sla", "grant", "history")
PHYSICAL_BLOCK_PREFIX = "sky130_ef_sc_hd__"
DIVIDER = "u_clocks.u_divider.u_*_flop"
FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df[a-z]+)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df[a-z]+)_\d+$")
TABLE = re.compile(r"u_(usage|sla|grant|history)_(bank0|bank1|even|odd)\.u_ram$")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, ok, detail=""):
        status = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{status} {name}" + (f": {detail}" if detail else ""))
        return ok

    def note(self, text):
        print(f"NOTE {text}")


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None and len(words) == 2):
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                        pin = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and kind == "MACRO" and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "center": None}
                elif name and kind == "MACRO" and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif name and kind == "MACRO" and pin and words[0] == "RECT" and macros[name]["pins"][pin]["center"] is None:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    macros[name]["pins"][pin]["center"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros, sites


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text,
                             re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))
    parts = sections(text)

    design["components"] = []
    for entry in parts.get("COMPONENTS", "").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                offset = 2 if words[index + 1] == "SOFT" else 1
                component["halo"] = tuple(int(value) / scale for value in words[index + offset:index + offset + 4])
        design["components"].append(component)

    design["pins"] = []
    for entry in parts.get("PINS", "").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "ports": []}
        port = None
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"layer": None, "location": None}
                pin["ports"].append(port)
            if word == "LAYER":
                port["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                port["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"].append(pin)

    design["blockages"] = []
    for entry in parts.get("BLOCKAGES", "").split(";"):
        words = entry.split()
        if "PLACEMENT" not in words or "RECT" not in words:
            continue
        index = words.index("RECT")
        numbers = [int(word) / scale for word in words[index:] if re.match(r"^-?\d+$", word)]
        design["blockages"].append({"soft": "SOFT" in words, "component": "COMPONENT" in words,
                                    "rect": tuple(numbers[:4])})

    design["nets"] = []
    nets = parts.get("NETS", "")
    for entry in nets.split(";"):
        head = entry.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if connections:
            design["nets"].append([(comp.replace("\\", ""), pin) for comp, pin in connections])
    design["routed_layers"] = set()
    if " ROUTED " in nets or "+ ROUTED" in nets:
        design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets))
    return design


def is_macro(name, master):
    # the kit's physical-only decap and fill cells of the ef library carry the class BLOCK
    return master["class"].startswith("BLOCK") and not name.startswith(PHYSICAL_BLOCK_PREFIX)


def macro_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def wanted_edge(name):
    if fnmatch.fnmatch(name, "us_*"):
        return "west"
    if fnmatch.fnmatch(name, "map_*"):
        return "east"
    if name == "frame_sync" or (name.startswith("h") and name != "hclk"):
        return "south"
    if re.match(r"^(clk_core|hclk|test_clk|rst_\w+|test_mode|scan_\w+)(\[\d+\])?$", name):
        return "north"
    return None


def check_settings(report, config, sites):
    try:
        die = [float(value) for value in config.get("DIE_AREA", "").split()]
        core = [float(value) for value in config.get("CORE_AREA", "").split()]
    except ValueError:
        die, core = [], []
    if len(die) != 4 or len(core) != 4:
        report.rule("settings DIE_AREA and CORE_AREA give the outline", False,
                    f"DIE_AREA '{config.get('DIE_AREA', 'unset')}', CORE_AREA '{config.get('CORE_AREA', 'unset')}'")
    else:
        site_width, row_height = sites.get("unithd", (0.46, 2.72))
        off_grid = []
        for name, value, pitch in (("die width", die[2] - die[0], site_width), ("die height", die[3] - die[1], row_height),
                                   ("core x", core[0] - die[0], site_width), ("core y", core[1] - die[1], row_height),
                                   ("core width", core[2] - core[0], site_width),
                                   ("core height", core[3] - core[1], row_height)):
            steps = value / pitch
            if abs(steps - round(steps)) > 1e-6:
                off_grid.append(f"{name} {value:.3f}")
        inside = die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]
        report.rule("settings DIE_AREA and CORE_AREA on the site and row grid, core inside die",
                    inside and not off_grid, ", ".join(off_grid) or ("" if inside else "core outside die"))
    config["outline"] = die if len(die) == 4 else None
    for name, wanted in (("MIN_ROUTING_LAYER", ROUTING_LAYERS[0]), ("MAX_ROUTING_LAYER", ROUTING_LAYERS[1])):
        value = config.get(name, "unset")
        report.rule(f"setting {name} is {wanted}", value == wanted, value)
    halo = [float(value) for value in config.get("MACRO_PLACE_HALO", "").split()] or [99.0]
    report.rule("setting MACRO_PLACE_HALO under 10 um", max(halo) < HALO_LIMIT, str(halo))
    spacing = float(config.get("MACRO_SPACING", "0") or 0)
    report.rule("setting MACRO_SPACING at least 60 um", spacing >= MACRO_SPACING, str(spacing))
    channel = float(config.get("MACRO_EDGE_CHANNEL", "0") or 0)
    report.rule("setting MACRO_EDGE_CHANNEL about 50 um", EDGE_CHANNEL[0] <= channel <= EDGE_CHANNEL[1], str(channel))


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites.get(site, (step_x, 0.0))
        boxes.append((x, y, x + max(count_x * step_x, width), y + max(count_y * step_y, height)))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area_split(design, macros):
    totals = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design["components"]:
        master = macros.get(component["master"])
        if master is None:
            continue
        width, height = master["size"]
        kind = master["class"]
        if is_macro(component["master"], master):
            totals["macros"] += width * height
        elif kind == "CORE WELLTAP":
            totals["taps"] += width * height
        elif kind != "CORE SPACER" and "decap" not in component["master"] and "fill" not in component["master"]:
            totals["cells"] += width * height
    return totals


def utilization(design, macros, sites):
    core = core_box(design, sites)
    if core is None:
        return None, "no rows in the DEF"
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals = area_split(design, macros)
    value = 100.0 * sum(totals.values()) / core_area
    return value, (f"{value:.2f}% (cells {totals['cells']:.0f}, taps {totals['taps']:.0f}, "
                   f"macros {totals['macros']:.0f} um2 over {core_area:.0f} um2)")


def check_outline(report, floorplan, placed, macros, sites, outline):
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.rule("outline aspect 1.0 to 1.5", ASPECT[0] <= aspect <= ASPECT[1],
                f"{width:.1f} x {height:.1f} um, {aspect:.3f}")
    if outline is not None:
        report.rule("floorplan die is the outline of the settings",
                    all(abs(a - b) < 1e-3 for a, b in zip(die, outline)),
                    f"{die} against {tuple(outline)}")
    for stage, design in (("floorplan", floorplan), ("placed", placed)):
        value, detail = utilization(design, macros, sites)
        report.note(f"{stage} utilization {detail}")


def check_routed(report, routed, macros, sites):
    value, detail = utilization(routed, macros, sites)
    ok = value is not None and abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.rule(f"routed utilization {UTILIZATION:.1f}% +/- {UTILIZATION_TOLERANCE} points", ok, detail)


def check_macros(report, placed, macros):
    die = placed["die"]
    middle_y = (die[1] + die[3]) / 2
    rows = {"north": [], "south": []}
    found = 0
    for component in placed["components"]:
        master = macros.get(component["master"])
        if master is None or not is_macro(component["master"], master):
            continue
        found += 1
        match = TABLE.search(component["name"])
        if not match or component.get("location") is None:
            report.rule(f"macro {component['name']} is a placed table", False)
            continue
        table, part = match.groups()
        box = macro_box(component, macros)
        side = "north" if part in ("bank1", "odd") else "south"
        rows[side].append((box, table, component))
        wanted_master = SRAM_LARGE if table == "usage" else SRAM_SMALL
        report.rule(f"macro {component['name']} master", component["master"] == wanted_master, component["master"])
        actual = "north" if (box[1] + box[3]) / 2 > middle_y else "south"
        report.rule(f"macro {component['name']} in the {side} row", actual == side, actual)
        orient = "N" if side == "north" else "FS"
        report.rule(f"macro {component['name']} orientation {orient}", component["orient"] == orient,
                    component["orient"])
        report.rule(f"macro {component['name']} fixed", component["status"] in ("FIXED", "FIRM"),
                    str(component["status"]))
        inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
        report.rule(f"macro {component['name']} inside the die", inside)
        channel = die[3] - box[3] if side == "north" else box[1] - die[1]
        report.rule(f"macro {component['name']} channel to the {side} edge about 50 um",
                    EDGE_CHANNEL[0] <= channel <= EDGE_CHANNEL[1], f"{channel:.2f} um")
        pitch, offset, tolerance = TOP_GRID
        phase = (box[3] - offset) % pitch
        phase = min(phase, pitch - phase)
        report.rule(f"macro {component['name']} top 0.8 um above a multiple of 6.9 um", phase <= tolerance,
                    f"top {box[3]:.3f} um")
        halo = component["halo"]
        report.rule(f"macro {component['name']} halo under 10 um",
                    halo is not None and max(halo) < HALO_LIMIT and min(halo) > 0, str(halo))
    report.rule("eight macros", found == 8, str(found))

    for side, row in rows.items():
        row.sort(key=lambda entry: entry[0][0])
        tables = [entry[1] for entry in row]
        report.rule(f"{side} row holds usage, sla, grant and history west to east", tables == list(TABLE_ORDER),
                    " ".join(tables))
        if not row:
            continue
        report.rule(f"{side} row channel to the west edge about 50 um",
                    EDGE_CHANNEL[0] <= row[0][0][0] - die[0] <= EDGE_CHANNEL[1], f"{row[0][0][0] - die[0]:.2f} um")
        report.rule(f"{side} row channel to the east edge about 50 um",
                    EDGE_CHANNEL[0] <= die[2] - row[-1][0][2] <= EDGE_CHANNEL[1], f"{die[2] - row[-1][0][2]:.2f} um")
        gaps = [(row[i + 1][0][0] - row[i][0][2], row[i][0], row[i + 1][0]) for i in range(len(row) - 1)]
        for gap, left, right in gaps:
            report.rule(f"{side} row gap at x {left[2]:.1f} at least 60 um", gap >= MACRO_SPACING, f"{gap:.2f} um")
            if side == "north":
                inner = min(left[1], right[1])
                touches = lambda rect: abs(rect[1] - inner) < 1.0
            else:
                inner = max(left[3], right[3])
                touches = lambda rect: abs(rect[3] - inner) < 1.0
            mouth = [b for b in placed["blockages"] if b["soft"] and not b["component"]
                     and b["rect"][0] >= left[2] - 1.0 and b["rect"][2] <= right[0] + 1.0 and touches(b["rect"])]
            report.rule(f"{side} row gap at x {left[2]:.1f} has a soft blockage at its mouth", bool(mouth))
        widest = max((gap for gap, _, _ in gaps), default=0.0)
        label = "clock gap" if side == "north" else "AHB gap"
        report.rule(f"{side} row {label} widened", widest >= WIDE_GAP, f"{widest:.2f} um")

    boxes = [entry[0] for side in rows.values() for entry in side]
    overlap = any(a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
                  for i, a in enumerate(boxes) for b in boxes[i + 1:])
    report.rule("macros overlap nothing", not overlap)
    return rows


def check_keepouts(report, placed, macros, rows):
    keepouts = []
    for side in rows.values():
        for box, _, component in side:
            halo = component["halo"] or (0.0, 0.0, 0.0, 0.0)
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3],
                             component["name"]))
    intruders = []
    for component in placed["components"]:
        master = macros.get(component["master"])
        if master is None or is_macro(component["master"], master) or component.get("location") is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for lx, ly, ux, uy, name in keepouts:
            if x < ux and lx < x + width and y < uy and ly < y + height:
                intruders.append(f"{component['name']} in {name}")
                break
    report.rule("no cell inside a macro or its halo", not intruders, "; ".join(intruders[:5]))


def pin_point(component, macros, pin):
    master = macros[component["master"]]
    width, height = master["size"]
    x, y = master["pins"][pin]["center"]
    orient = component["orient"]
    if orient in ("FS", "S"):
        y = height - y
    if orient in ("FN", "S"):
        x = width - x
    return (component["location"][0] + x, component["location"][1] + y)


def cell_center(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["location"][0] + width / 2, component["location"][1] + height / 2)


def check_sram_neighbours(report, placed, macros, rows):
    components = {c["name"]: c for c in placed["components"] if c.get("location") is not None}
    sram_names = {entry[2]["name"] for side in rows.values() for entry in side}
    by_pin = {}
    for net in placed["nets"]:
        for comp, pin in net:
            if comp in sram_names:
                by_pin[(comp, pin)] = net
    if not by_pin:
        report.rule("SRAM pins have nets in the placed DEF", False, "no net reaches an SRAM")
        return

    def is_output(comp, pin):
        master = macros.get(components[comp]["master"]) if comp in components else None
        return bool(master) and master["pins"].get(pin, {}).get("direction") == "OUTPUT"

    far_capture = []
    far_driver = []
    captures = 0
    drivers = 0
    undriven = []
    for (comp, pin), net in sorted(by_pin.items()):
        name = pin.split("[")[0]
        point = pin_point(components[comp], macros, pin)
        if name.startswith("dout"):
            flops = []
            pending = [net]
            seen = set()
            while pending:
                for other, other_pin in pending.pop():
                    if other in seen or other not in components or other in sram_names or is_output(other, other_pin):
                        continue
                    seen.add(other)
                    master = components[other]["master"]
                    if FLOP.match(master) or SCAN_FLOP.match(master):
                        flops.append(other)
                    elif re.match(r"^sky130_fd_sc_hd__(clk)?(buf|inv)", master):
                        pending.extend(n for n in placed["nets"] if any(c == other and is_output(c, p) for c, p in n))
            captures += len(flops)
            for flop in flops:
                center = cell_center(components[flop], macros)
                distance = abs(center[0] - point[0]) + abs(center[1] - point[1])
                if distance > 100.0:
                    far_capture.append(f"{comp}/{pin} to {flop} {distance:.0f} um")
        elif name.startswith(("addr", "wmask")):
            found = [other for other, other_pin in net
                     if other in components and other not in sram_names and is_output(other, other_pin)]
            drivers += len(found)
            if not found:
                undriven.append(f"{comp}/{pin}")
            for other in found:
                center = cell_center(components[other], macros)
                distance = abs(center[0] - point[0]) + abs(center[1] - point[1])
                if distance > 70.0:
                    far_driver.append(f"{comp}/{pin} from {other} {distance:.0f} um")
    report.rule("read-data capture flops within 100 um of their dout pins", captures > 0 and not far_capture,
                f"{len(far_capture)} far: " + "; ".join(far_capture[:3]) if far_capture else f"{captures} flops")
    report.rule("address and mask drivers within 70 um of their pins", drivers > 0 and not far_driver,
                f"{len(far_driver)} far: " + "; ".join(far_driver[:3]) if far_driver else f"{drivers} drivers")
    report.rule("every address and mask pin has a driver", not undriven, " ".join(undriven[:5]))


def check_pins(report, placed):
    die = placed["die"]
    wrong = []
    unplaced = []
    layers = []
    unknown = []
    supply = []
    for pin in placed["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            for port in pin["ports"]:
                if port["location"] is None:
                    supply.append(f"{pin['name']} unplaced")
                    continue
                edge = edge_of(port["location"], die)
                if port["layer"] != "met5" or edge not in ("west", "east"):
                    supply.append(f"{pin['name']} {port['layer']} {edge}")
            continue
        edge_wanted = wanted_edge(pin["name"])
        if edge_wanted is None:
            unknown.append(pin["name"])
            continue
        for port in pin["ports"]:
            if port["location"] is None:
                unplaced.append(pin["name"])
                continue
            edge = edge_of(port["location"], die)
            if edge != edge_wanted:
                wrong.append(f"{pin['name']} on {edge}, wanted {edge_wanted}")
            if port["layer"] not in SIGNAL_LAYERS:
                layers.append(f"{pin['name']} on {port['layer']}")
    signal = [pin for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND")]
    report.rule("every port has an edge", not unknown, " ".join(unknown[:10]))
    report.rule("every signal pin placed", bool(signal) and not unplaced, " ".join(unplaced[:10]))
    report.rule("signal pins on their edges", not wrong, "; ".join(wrong[:10]))
    report.rule("signal pins on met1 to met4", not layers, "; ".join(layers[:10]))
    has_supply = any(pin["use"] in ("POWER", "GROUND") for pin in placed["pins"])
    report.rule("supply pins only at met5 strap ends on the west and east edges", has_supply and not supply,
                "; ".join(supply[:5]) if has_supply else "no supply pins")


def check_routing(report, placed):
    layers = placed["routed_layers"]
    if not layers:
        report.note("signal nets are not routed yet, so their layers are not checked")
        return
    above = sorted(layer for layer in layers if layer not in SIGNAL_LAYERS)
    report.rule("signal wires on met1 to met4", not above, " ".join(above))


def check_scan(report, placed):
    plain = []
    divider_scan = []
    divider_plain = 0
    scan = 0
    for component in placed["components"]:
        name, master = component["name"], component["master"]
        divider = fnmatch.fnmatchcase(name, DIVIDER)
        if FLOP.match(master) and not divider:
            plain.append(name)
        elif FLOP.match(master):
            divider_plain += 1
        elif SCAN_FLOP.match(master):
            scan += 1
            if divider:
                divider_scan.append(name)
    report.rule("every flop but the divider's is a scan flop", scan > 0 and not plain,
                f"{scan} scan flops, {len(plain)} plain" + (f" ({plain[0]} ...)" if plain else ""))
    report.rule("the two divider flops stay plain", divider_plain == 2 and not divider_scan,
                f"{divider_plain} plain" + (", scan: " + " ".join(divider_scan) if divider_scan else ""))
    report.note("scan chains are stitched after global placement and are not checked here")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--routed", help="final DEF, for the utilization target")
    args = parser.parse_args()

    report = Report()
    macros, sites = read_lefs(args.lef)
    config = read_config(args.config)
    check_settings(report, config, sites)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    designs = (floorplan, placed)
    if args.routed:
        routed = read_def(args.routed)
        designs += (routed,)
    missing = sorted({c["master"] for d in designs for c in d["components"]} - set(macros))
    report.rule("every master has a LEF", not missing, " ".join(missing[:5]))
    check_outline(report, floorplan, placed, macros, sites, config["outline"])
    if args.routed:
        check_routed(report, routed, macros, sites)
    else:
        report.note("no routed DEF given, so the utilization target is not judged in this run")
    rows = check_macros(report, placed, macros)
    check_keepouts(report, placed, macros, rows)
    check_sram_neighbours(report, placed, macros, rows)
    check_pins(report, placed)
    check_routing(report, placed)
    check_scan(report, placed)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
