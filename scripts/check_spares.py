#!/usr/bin/env python3
"""Hold the spare clusters of a layout to their plan: present, complete, inputs tied, outputs open, flops clocked.
With --used, the spare gates that a metal-only change connects are held to its edit list instead."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "finish"))
from plan import CLUSTER, COVERAGE_UM  # noqa: E402

PLACE_TOLERANCE_UM = 40.0
COVERAGE_LIMIT_UM = COVERAGE_UM * 1.05
TIE = "sky130_fd_sc_hd__conb_1"
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_[0-9]+$")


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failed += 1


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None}
    pins = {}
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        head = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        nets[net] = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance = instance.replace("\\", "")
            nets[net].append((instance, pin))
            pins[(instance, pin)] = net
    return components, nets, pins


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["location"][0] + width / 2, component["location"][1] + height / 2


def is_logic(component, masters):
    master = masters.get(component["master"])
    if master is None or component["location"] is None:
        return False
    if master["class"].startswith("BLOCK") or re.search(r"__(fill|decap|tap)", component["master"]):
        return False
    return True


def read_edits(path):
    """instance, pin and net of each connection of a change's edit list"""
    edits = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"edit list line not read: {line.strip()}")
        edits.append(tuple(words))
    return edits


def write_map(path, clusters, centres, clocks, used):
    kinds = {"grid": "logic band grid", "face": "macro face", "cover": "cover"}
    lines = [".. written by scripts/check_spares.py --map from the layout of the latest release", "",
             ".. list-table:: Spare clusters, centre of their cells (um), and the spares that a change uses",
             "   :header-rows: 1", "",
             "   * - cluster", "     - group", "     - x", "     - y", "     - spare flop clocked by", "     - used"]
    for cluster in clusters:
        name = cluster["name"]
        if name not in centres:
            continue
        group = kinds.get(cluster.get("kind"), cluster.get("kind", ""))
        if cluster.get("kind") == "face":
            group = f"{cluster['macro'].replace('u_core.', '').replace('.u_ram', '')}, {cluster['face']} face"
        taken = sorted(instance for instance in used if instance.startswith(name + "_"))
        lines += [f"   * - ``{name}``", f"     - {group}", f"     - {centres[name][0]:.0f}",
                  f"     - {centres[name][1]:.0f}", f"     - ``{clocks.get(name, '')}``",
                  f"     - {', '.join(f'``{instance}``' for instance in taken)}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the stage's plan")
    parser.add_argument("--map", help="write the spare map as a reStructuredText table")
    parser.add_argument("--used", help="edit list of a metal-only change: the spare pins that it connects")
    args = parser.parse_args()

    report = Report()
    masters = read_lefs(args.lef)
    try:
        components, nets, pins = read_def(args.def_file)
        plan = json.load(open(args.plan))
        edits = read_edits(args.used) if args.used else []
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  inputs can't be read: {error}")
        return 1
    clusters = plan.get("clusters", [])
    report.rule("the plan names spare clusters", bool(clusters), f"{len(clusters)} clusters")
    # the spares that the change connects, and the pins that it connects
    connected = {(instance, pin): net for instance, pin, net in edits if instance.startswith("spare_")}
    used = {instance for instance, _ in connected}
    if args.used:
        report.rule("the change connects spare gates", bool(used), f"{len(used)} gates: {', '.join(sorted(used))}")
        flops = [instance for instance in used
                 if re.search(r"__s?e?df", components.get(instance, {}).get("master", "__df"))]
        report.rule("the change uses no spare flop", not flops, "; ".join(flops))

    wanted = {}
    for role, master in CLUSTER:
        wanted[master] = wanted.get(master, 0) + 1
    centres = {}
    clocks = {}
    incomplete, untied, driven, unclocked, misplaced = [], [], [], [], []
    for cluster in clusters:
        name = cluster["name"]
        members = {instance: component for instance, component in components.items()
                   if instance.startswith(name + "_")}
        found = {}
        for component in members.values():
            found[component["master"]] = found.get(component["master"], 0) + 1
        if found != wanted:
            incomplete.append(f"{name} has {found}")
            continue
        tie = [instance for instance, component in members.items() if component["master"] == TIE][0]
        tie_net = pins.get((tie, "LO"))
        tie_users = {instance for instance, _ in nets.get(tie_net, [])}
        if tie_net is None or not tie_users <= set(members):
            untied.append(f"{name}: tie net {tie_net} reaches outside the cluster")
        for instance, component in members.items():
            if instance in used:
                continue
            master = masters[component["master"]]
            for pin, info in master["pins"].items():
                if info["use"] in ("POWER", "GROUND") or pin in ("VPB", "VNB"):
                    continue
                net = pins.get((instance, pin))
                if info["direction"] == "INPUT" and info["use"] == "CLOCK" or pin == "CLK":
                    # a leaf net of flop clock pins: other flops on it, and no clock gate,
                    # whose net lies a gated branch ahead of the registers
                    loads = nets.get(net, [])
                    gates = [other for other, _ in loads
                             if other in components and CLOCK_GATE.search(components[other]["master"])]
                    others = [other for other, other_pin in loads
                              if other_pin == "CLK" and not other.startswith("spare_") and other not in gates]
                    if net is None or not others or gates:
                        unclocked.append(f"{instance}/{pin} on {net}" + (f" with clock gate {gates[0]}" if gates else ""))
                    clocks[name] = net
                elif info["direction"] == "INPUT":
                    if net != tie_net:
                        untied.append(f"{instance}/{pin} on {net}")
                elif info["direction"] == "OUTPUT" and not (instance == tie and pin == "LO"):
                    if net is not None:
                        driven.append(f"{instance}/{pin} drives {net}")
        points = [centre(component, masters) for component in members.values()]
        centres[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        distance = abs(centres[name][0] - cluster["x"]) + abs(centres[name][1] - cluster["y"])
        if distance > PLACE_TOLERANCE_UM:
            misplaced.append(f"{name} {distance:.0f} um from its planned place")
    # a used gate: each pin of the edit list on its net, every other input on its cluster's tie net
    wrong = []
    for instance in sorted(used):
        component = components.get(instance)
        if component is None:
            wrong.append(f"{instance} not in the layout")
            continue
        cluster_tie = [other for other, c in components.items()
                       if other.startswith(instance.rsplit("_", 1)[0] + "_") and c["master"] == TIE]
        tie_net = pins.get((cluster_tie[0], "LO")) if cluster_tie else None
        for pin, info in masters[component["master"]]["pins"].items():
            if info["use"] in ("POWER", "GROUND") or pin in ("VPB", "VNB"):
                continue
            net = pins.get((instance, pin))
            if (instance, pin) in connected:
                if net != connected[(instance, pin)]:
                    wrong.append(f"{instance}/{pin} on {net}, not {connected[(instance, pin)]}")
            elif info["direction"] == "INPUT" and net != tie_net:
                wrong.append(f"{instance}/{pin} on {net}, not the tie net")
            elif info["direction"] == "OUTPUT" and net is not None:
                wrong.append(f"{instance}/{pin} drives {net}, which the change does not name")
    if args.used:
        report.rule("every used spare connected as the change's edit list says, its other inputs tied", not wrong,
                    "; ".join(wrong[:4]))
    report.rule("every cluster present and complete", not incomplete, "; ".join(incomplete[:4]))
    report.rule("every spare input held by its own cluster's tie cell", not untied, "; ".join(untied[:4]))
    report.rule("every spare output open", not driven, "; ".join(driven[:4]))
    report.rule("every spare flop clocked from a leaf net with other flops and no clock gate", not unclocked,
                "; ".join(unclocked[:4]))
    report.rule(f"every cluster within {PLACE_TOLERANCE_UM:.0f} um of its planned place", not misplaced,
                "; ".join(misplaced[:4]))
    faces = [cluster for cluster in clusters if cluster.get("kind") == "face"]
    pairs = {(cluster["macro"], cluster["face"]) for cluster in faces}
    report.rule("one cluster for each macro face with fences", len(pairs) == len(faces) and bool(faces),
                f"{len(faces)} face clusters on {len({cluster['macro'] for cluster in faces})} macros")

    worst, worst_at = 0.0, None
    if centres:
        for instance, component in components.items():
            if instance.startswith("spare_") or not is_logic(component, masters):
                continue
            point = centre(component, masters)
            nearest = min(abs(point[0] - c[0]) + abs(point[1] - c[1]) for c in centres.values())
            if nearest > worst:
                worst, worst_at = nearest, (instance, point)
    detail = f"worst {worst:.0f} um"
    if worst_at:
        detail += f" at {worst_at[0]} ({worst_at[1][0]:.0f}, {worst_at[1][1]:.0f})"
    report.rule(f"every logic cell within {COVERAGE_LIMIT_UM:.0f} um (Manhattan) of a cluster",
                bool(centres) and worst <= COVERAGE_LIMIT_UM, detail)
    if args.map:
        write_map(args.map, clusters, centres, clocks, used)
    print(f"spares: {len(centres)} clusters, {sum(wanted.values()) * len(centres)} cells; "
          f"{'PASS' if report.failed == 0 else 'FAIL'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
