#!/usr/bin/env python3
"""Stub trimming of the metal-only stage: the wiring that served only a pin that left its net is removed.

Each walk starts at a via on the leaving pin and removes element after element while the node that it reaches has
no other element left. It stops at a branch, at the access of another pin and before an element on a kept layer,
which stays as a dangling stub. A stub's metal below its via is given back up to the layer's minimum area, so
that it stays as release 1.4 has it.
"""

import argparse
import re
import sys

EDITABLE = ("mcon", "met1", "via", "met2", "via2", "met3")
KEPT = ("via3", "met4", "via4", "met5")


class TrimError(Exception):
    pass


def read_rules(path):
    """default width (dbu) and minimum area (dbu squared) of each routing layer"""
    rules = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", open(path).read(), re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        area = re.search(r"^\s*AREA\s+([\d.]+)\s*;", body, re.M)
        if width and re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            rules[name] = (round(float(width.group(1)) * 1000), round(float(area.group(1)) * 1e6) if area else 0)
    return rules


def union_area(boxes):
    """area of a union of boxes, on the grid of their edges"""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def read_layers(path):
    """routing and cut layers of the technology LEF in their order from the substrate up"""
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", open(path).read(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append(name)
    if not layers:
        raise TrimError(f"{path} has no routing layers")
    return layers


def read_vias(lef_paths, def_text, order):
    """lower, cut and upper layer of every via, and its boxes by layer (dbu, about the via's point)"""
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            shapes = {}
            layer = None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
            vias[name] = shapes
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    for entry in re.findall(r"^\s*- .*?;\s*$", section.group(1) if section else "", re.M | re.S):
        name = entry.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if not found or re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", entry):
            raise TrimError(f"via {name} of the DEF is not a plain generated via")
        size = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
        space = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
        enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * size[0] + (columns - 1) * space[0]
        height = rows * size[1] + (rows - 1) * space[1]
        x0, y0 = -width // 2, -height // 2
        x1, y1 = x0 + width, y0 + height
        vias[name] = {found.group(2): [(x0, y0, x1, y1)],
                      found.group(1): [(x0 - enclosure[0], y0 - enclosure[1], x1 + enclosure[0], y1 + enclosure[1])],
                      found.group(3): [(x0 - enclosure[2], y0 - enclosure[3], x1 + enclosure[2], y1 + enclosure[3])]}
    table = {}
    for name, shapes in vias.items():
        known = sorted((order.index(layer), layer) for layer in shapes if layer in order)
        if len(known) != 3:
            continue
        (_, lower), (_, cut), (_, upper) = known
        table[name] = {"lower": lower, "cut": cut, "upper": upper, "shapes": shapes}
    return table


def read_pins(lef_paths, masters):
    """size and pin shapes of each master: {pin: [(layer, points)]} in microns"""
    cells = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            if name not in masters:
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                        values = [float(value) for value in words[1:]]
                        pins.setdefault(pin, []).append((layer, list(zip(values[0::2], values[1::2]))))
            cells[name] = ((float(size.group(1)), float(size.group(2))), pins)
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise TrimError(f"no LEF macro for {', '.join(missing)}")
    return cells


def place(point, size, origin, orient):
    """a point of a master (um) in the design (dbu), as DEF places the master's box at its origin"""
    x, y = point
    width, height = size
    moved = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]
    return origin[0] + round(moved[0] * 1000), origin[1] + round(moved[1] * 1000)


def inside(point, polygon):
    """point in or on a rectilinear polygon (a rectangle is given by its two corners)"""
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        return min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (x0 == x1 == x and min(y0, y1) <= y <= max(y0, y1)) or (y0 == y1 == y and min(x0, x1) <= x <= max(x0, x1)):
            return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(\s+-?\d+)?\s*\)"
                   r"|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def parse_wiring(net, wiring, vias):
    """the elements of a net's ROUTED wiring: segments, vias and patches, each with its text"""
    elements = []
    for text in re.split(r"\s+NEW\s+", wiring.strip()):
        layer, rest = (text.split(None, 1) + [""])[:2]
        points, named, patch = [], [], None
        for x, y, extension, rx0, ry0, rx1, ry1, word in TOKEN.findall(rest):
            if x:
                if extension:
                    raise TrimError(f"{net}: a segment with its own extension, '{text}'")
                last = points[-1] if points else None
                if last is None and "*" in (x, y):
                    raise TrimError(f"{net}: '*' without a point before it in '{text}'")
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            elif rx0:
                patch = (int(rx0), int(ry0), int(rx1), int(ry1))
            else:
                if word not in vias:
                    raise TrimError(f"{net}: unknown via or keyword '{word}' in '{text}'")
                named.append(word)
        if patch is not None:
            if len(points) != 1 or named:
                raise TrimError(f"{net}: a patch that is not alone at its point, '{text}'")
            elements.append({"kind": "patch", "layer": layer, "point": points[0], "rect": patch, "text": text})
        elif named:
            if len(named) > 1 or not points:
                raise TrimError(f"{net}: unread via element '{text}'")
            for a, b in zip(points, points[1:]):
                elements.append({"kind": "segment", "layer": layer, "ends": (a, b), "text": None})
            via = vias[named[0]]
            if via["lower"] != layer and via["upper"] != layer:
                raise TrimError(f"{net}: via {named[0]} does not touch {layer}")
            elements.append({"kind": "via", "name": named[0], "layer": via["cut"], "lower": via["lower"],
                             "upper": via["upper"], "point": points[-1], "text": text if len(points) == 1 else None})
        elif len(points) >= 2:
            for a, b in zip(points, points[1:]):
                if a[0] != b[0] and a[1] != b[1]:
                    raise TrimError(f"{net}: a diagonal segment in '{text}'")
                elements.append({"kind": "segment", "layer": layer, "ends": (a, b),
                                 "text": text if len(points) == 2 else None})
        else:
            raise TrimError(f"{net}: unread element '{text}'")
    return elements


class Graph:
    """the net's wiring as edges between (layer, x, y) nodes; a segment is cut at every node inside it"""

    def __init__(self, elements, vias, rules):
        self.elements = elements
        self.vias = vias
        self.rules = rules
        self.edges = []
        self.patches = {}
        points = {}
        for element in elements:
            if element["kind"] == "segment":
                for end in element["ends"]:
                    points.setdefault(element["layer"], set()).add(end)
            elif element["kind"] == "via":
                points.setdefault(element["lower"], set()).add(element["point"])
                points.setdefault(element["upper"], set()).add(element["point"])
            else:
                points.setdefault(element["layer"], set()).add(element["point"])
        for number, element in enumerate(elements):
            if element["kind"] == "via":
                nodes = ((element["lower"],) + element["point"], (element["upper"],) + element["point"])
                self.edges.append({"element": number, "layer": element["layer"], "nodes": nodes})
            elif element["kind"] == "patch":
                self.patches.setdefault((element["layer"],) + element["point"], []).append(number)
            else:
                (x0, y0), (x1, y1) = element["ends"]
                if (x0, y0) == (x1, y1):
                    continue
                axis = 0 if y0 == y1 else 1
                low, high = sorted((element["ends"][0][axis], element["ends"][1][axis]))
                fixed = element["ends"][0][1 - axis]
                cuts = sorted({point[axis] for point in points[element["layer"]]
                               if point[1 - axis] == fixed and low < point[axis] < high} | {low, high})
                element["pieces"] = []
                for a, b in zip(cuts, cuts[1:]):
                    first = (a, fixed) if axis == 0 else (fixed, a)
                    second = (b, fixed) if axis == 0 else (fixed, b)
                    element["pieces"].append(len(self.edges))
                    self.edges.append({"element": number, "layer": element["layer"],
                                       "nodes": ((element["layer"],) + first, (element["layer"],) + second)})
        self.at = {}
        for index, edge in enumerate(self.edges):
            for node in edge["nodes"]:
                self.at.setdefault(node, []).append(index)
        self.removed_edges = set()
        self.removed_patches = set()
        self.stub_nodes = []

    def live(self, node):
        return [index for index in self.at.get(node, []) if index not in self.removed_edges]

    def add_patch(self, layer, point, box):
        text = f"{layer} ( {point[0]} {point[1]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"
        self.elements.append({"kind": "patch", "layer": layer, "point": point, "rect": box, "text": text})
        self.patches.setdefault((layer,) + point, []).append(len(self.elements) - 1)

    def joined(self, node):
        """the elements and boxes of the metal on a node's layer that is joined to it"""
        layer = node[0]
        half = self.rules[layer][0] // 2 if layer in self.rules else 0
        boxes, found, seen, todo = [], set(), {node}, [node]
        while todo:
            here = todo.pop()
            x, y = here[1:]
            for patch in self.patches.get(here, []):
                if patch not in self.removed_patches:
                    box = self.elements[patch]["rect"]
                    boxes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
                    found.add(patch)
            for index in self.live(here):
                edge = self.edges[index]
                found.add(edge["element"])
                element = self.elements[edge["element"]]
                if element["kind"] == "via":
                    pads = self.vias[element["name"]]["shapes"][layer]
                    boxes += [(x + b[0], y + b[1], x + b[2], y + b[3]) for b in pads]
                    continue
                (_, x0, y0), (_, x1, y1) = edge["nodes"]
                boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
                for other in edge["nodes"]:
                    if other not in seen:
                        seen.add(other)
                        todo.append(other)
        return found, boxes

    def metal_area(self, node):
        boxes = self.joined(node)[1]
        return union_area(boxes) if boxes else 0

    def write(self):
        """the remaining wiring as DEF elements; a cut segment is written as its remaining runs"""
        out = []
        for number, element in enumerate(self.elements):
            if element["kind"] == "patch":
                if number not in self.removed_patches:
                    out.append((number, element["text"]))
            elif element["kind"] == "via":
                if not any(e["element"] == number and i in self.removed_edges for i, e in enumerate(self.edges)):
                    out.append((number, element_text(element)))
            else:
                pieces = element.get("pieces", [])
                kept = [index for index in pieces if index not in self.removed_edges]
                if len(kept) == len(pieces) and element["text"]:
                    out.append((number, element["text"]))
                    continue
                runs = []
                for index in kept:
                    a, b = self.edges[index]["nodes"]
                    if runs and runs[-1][1] == a[1:]:
                        runs[-1][1] = b[1:]
                    else:
                        runs.append([a[1:], b[1:]])
                for a, b in runs:
                    out.append((number, f"{element['layer']} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )"))
        return out


def element_text(element):
    if element["kind"] == "via" and not element["text"]:
        return f"{element['lower']} ( {element['point'][0]} {element['point'][1]} ) {element['name']}"
    return " ".join(element["text"].split())


def describe(edge, element):
    if element["kind"] == "via":
        x, y = element["point"]
        return f"{element['name']} ({element['layer']}) at ({x / 1000:.3f}, {y / 1000:.3f})"
    (_, x0, y0), (_, x1, y1) = edge["nodes"]
    return f"{element['layer']} ({x0 / 1000:.3f}, {y0 / 1000:.3f}) to ({x1 / 1000:.3f}, {y1 / 1000:.3f})"


def walk(net, graph, origin, edge_index, node, others, kept_layers, removed, stops):
    """removes an edge and every element beyond it up to a branch, a pin or a kept layer"""
    trail = []
    while True:
        graph.removed_edges.add(edge_index)
        edge = graph.edges[edge_index]
        trail.append(("edge", edge_index, describe(edge, graph.elements[edge["element"]])))
        here = node
        point = f"{here[0]} ({here[1] / 1000:.3f}, {here[2] / 1000:.3f})"
        if any(layer == here[0] and inside(here[1:], polygon) for layer, polygon in others):
            stops.append((here, f"at {point}, the access of another pin"))
            break
        left = graph.live(here)
        if len(left) > 1:
            stops.append((here, f"at {point}, where {len(left)} elements branch"))
            break
        if not left:
            raise TrimError(f"{net}: the walk from {origin} ends at {point} without reaching the rest of the net")
        following = graph.edges[left[0]]
        element = graph.elements[following["element"]]
        if following["layer"] in kept_layers:
            reason = f"at {point}, before {describe(following, element)}, which stays as a dangling stub"
            trail, given_back = keep_area(net, graph, here, trail)
            if given_back:
                reason += f"; {given_back} kept for the minimum area of {here[0]}"
            stops.append((here, reason))
            graph.stub_nodes.append(here)
            break
        if following["layer"] not in EDITABLE:
            raise TrimError(f"{net}: the walk from {origin} would remove {describe(following, element)}, "
                            f"on {following['layer']}")
        far = [n for n in following["nodes"] if n != here][0]
        if any(layer == far[0] and inside(far[1:], polygon) for layer, polygon in others):
            stops.append((here, f"at {point}, before {describe(following, element)}, which reaches another pin"))
            break
        # the patches of a node that the walk passes go with it
        for patch in graph.patches.get(here, []):
            if patch not in graph.removed_patches:
                graph.removed_patches.add(patch)
                trail.append(("patch", patch, f"patch on {here[0]} at ({here[1] / 1000:.3f}, {here[2] / 1000:.3f})"))
        edge_index, node = left[0], far
    removed += [description for _, _, description in trail]


def keep_area(net, graph, node, trail):
    """gives back the walk's last wires on the stub's layer while the metal left under the stub is below the
    layer's minimum area, and the pad of the via where they end as a patch; returns the trail left"""
    layer = node[0]
    minimum = graph.rules[layer][1] if layer in graph.rules else 0
    given = []
    while graph.metal_area(node) < minimum:
        if not trail:
            raise TrimError(f"{net}: the metal under the stub at {layer} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) "
                            f"stays below the minimum area")
        kind, index, description = trail.pop()
        if kind == "patch":
            graph.removed_patches.discard(index)
            given.append(description)
            continue
        edge = graph.edges[index]
        element = graph.elements[edge["element"]]
        if element["kind"] == "segment" and edge["layer"] == layer:
            graph.removed_edges.discard(index)
            given.append(description)
            continue
        if element["kind"] == "via" and layer in (element["lower"], element["upper"]):
            # the via goes, its pad on the stub's layer stays as a patch
            x, y = element["point"]
            for box in graph.vias[element["name"]]["shapes"][layer]:
                graph.add_patch(layer, (x, y), box)
            trail.append((kind, index, description))
            given.append(f"the {layer} pad of {description}")
            if graph.metal_area(node) < minimum:
                raise TrimError(f"{net}: the metal under the stub at {layer} ({node[1] / 1000:.3f}, "
                                f"{node[2] / 1000:.3f}) stays below the minimum area")
            break
        raise TrimError(f"{net}: the metal under the stub at {layer} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) "
                        f"is below the minimum area, and {description} can't be given back")
    return trail, ", ".join(given)


def trim_pin(net, graph, pin_name, shapes, others, kept_layers):
    """removes the stub of one leaving pin; returns the removed elements and where the walks stopped"""
    starts = []
    for index, edge in enumerate(graph.edges):
        element = graph.elements[edge["element"]]
        if element["kind"] != "via" or index in graph.removed_edges:
            continue
        lower = edge["nodes"][0]
        if any(layer == lower[0] and inside(lower[1:], polygon) for layer, polygon in shapes):
            starts.append(index)
    if not starts:
        raise TrimError(f"{net}: no via lies on {pin_name}")
    removed, stops = [], []
    for start in starts:
        edge = graph.edges[start]
        if edge["layer"] in kept_layers:
            stops.append((edge["nodes"][0], f"before {describe(edge, graph.elements[edge['element']])} on the pin"))
            continue
        if edge["layer"] not in EDITABLE:
            raise TrimError(f"{net}: the via on {pin_name} is on {edge['layer']}, which may not be removed")
        for patch in graph.patches.get(edge["nodes"][0], []):
            graph.removed_patches.add(patch)
            removed.append(f"patch on {edge['nodes'][0][0]} at the pin")
        walk(net, graph, pin_name, start, edge["nodes"][1], others, kept_layers, removed, stops)
    return removed, stops


def dead_ends(graph, others, kept_layers):
    """nodes with one element left that reach no pin, less those beside a kept layer and under a stub"""
    found = []
    under = set()
    for stub in graph.stub_nodes:
        members = graph.joined(stub)[0]
        under |= {node for edge in graph.edges if edge["element"] in members for node in edge["nodes"]}
    for node in graph.at:
        if node in under:
            continue
        left = graph.live(node)
        if len(left) != 1 or any(layer == node[0] and inside(node[1:], polygon) for layer, polygon in others):
            continue
        if node[0] in kept_layers or graph.edges[left[0]]["layer"] in kept_layers:
            continue
        found.append((node, left[0]))
    return sorted(found)


def section_bounds(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise TrimError(f"no {name} section")
    return start.end(), end.start()


def net_entry(text, begin, end, name):
    found = re.search(rf"^\s*- {re.escape(name)} (?:.*?\n)*?.*?;\s*$", text[begin:end], re.M)
    if not found:
        raise TrimError(f"no net {name} in the DEF")
    return begin + found.start(), begin + found.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the edited layout")
    parser.add_argument("--moves", required=True, help="pins that left their nets: instance pin old_net new_net")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--keep", default=",".join(KEPT), help="layers whose elements stay, comma-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stubs", required=True, help="the dangling stubs left on kept layers: net, tab, element")
    args = parser.parse_args()
    kept_layers = set(args.keep.split(",")) if args.keep else set()

    try:
        leaving = {}
        for number, line in enumerate(open(args.moves), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                raise TrimError(f"{args.moves}:{number}: not 'instance pin old_net new_net'")
            if words[2] != "-":
                leaving.setdefault(words[2], []).append((words[0], words[1]))
        if not leaving:
            raise TrimError(f"{args.moves} has no pin that leaves a net")

        text = open(args.def_file).read()
        order = read_layers(args.tech_lef)
        vias = read_vias([args.tech_lef], text, order)
        rules = read_rules(args.tech_lef)
        nets_begin, nets_end = section_bounds(text, "NETS")
        components_begin, components_end = section_bounds(text, "COMPONENTS")

        entries = {}
        instances = set()
        for net in leaving:
            begin, end = net_entry(text, nets_begin, nets_end, net)
            entry = text[begin:end]
            at = entry.find("+ ROUTED")
            if at < 0:
                raise TrimError(f"{net} has no routed wiring")
            tail = re.search(r"\s\+ (?!ROUTED)\w+", entry[at + 8:])
            if tail:
                raise TrimError(f"{net}: '{tail.group(0).strip()}' after its wiring")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[:at])
            if any(instance == "PIN" for instance, _ in connections):
                raise TrimError(f"{net} reaches a port, which the walk does not know")
            entries[net] = (begin, end, entry[:at], entry[at + 8:].rstrip().rstrip(";"), connections)
            instances.update(instance for instance, _ in connections)
            instances.update(instance for instance, _ in leaving[net])
        placed = {}
        for line in text[components_begin:components_end].splitlines():
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") in instances:
                found = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not found:
                    raise TrimError(f"{words[1]} is not placed")
                origin = (int(found.group(1)), int(found.group(2)))
                placed[words[1].replace("\\", "")] = (words[2], origin, found.group(3))
        missing = sorted(instances - set(placed))
        if missing:
            raise TrimError(f"no component {', '.join(missing[:5])}")
        cells = read_pins(args.lef, {master for master, _, _ in placed.values()})

        def shapes_of(instance, pin):
            master, origin, orient = placed[instance]
            size, pins = cells[master]
            if pin not in pins:
                raise TrimError(f"{master} has no pin {pin}")
            return [(layer, [place(point, size, origin, orient) for point in polygon]) for layer, polygon in pins[pin]]

        lines, replaced, stubs = [], [], []
        for net in sorted(leaving):
            begin, end, header, wiring, connections = entries[net]
            on_net = {(instance.replace("\\", ""), pin) for instance, pin in connections}
            for instance, pin in leaving[net]:
                if (instance, pin) in on_net:
                    raise TrimError(f"{instance}/{pin} is still on {net}")
            others = [shape for instance, pin in sorted(on_net) for shape in shapes_of(instance.replace("\\", ""), pin)]
            elements = parse_wiring(net, wiring, vias)
            graph = Graph(elements, vias, rules)
            lines.append(f"{net}: {len(elements)} elements before")
            before = dead_ends(graph, others, kept_layers)
            for instance, pin in leaving[net]:
                removed, stops = trim_pin(net, graph, f"{instance}/{pin}", shapes_of(instance, pin), others,
                                          kept_layers)
                lines.append(f"  {instance}/{pin}: {len(removed)} removed, stopped "
                             + "; ".join(reason for _, reason in stops))
                lines += [f"    {item}" for item in removed]
            # a branch that an earlier walk stopped at can end in nothing once a later walk has passed
            while True:
                ends = [end for end in dead_ends(graph, others, kept_layers) if end not in before]
                if not ends:
                    break
                node, edge_index = ends[0]
                removed, stops = [], []
                far = [n for n in graph.edges[edge_index]["nodes"] if n != node][0]
                walk(net, graph, "a branch left bare", edge_index, far, others, kept_layers, removed, stops)
                lines.append(f"  branch left bare at {node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}): "
                             f"{len(removed)} removed, stopped " + "; ".join(reason for _, reason in stops))
                lines += [f"    {item}" for item in removed]
            written = graph.write()
            kept = [text for _, text in written]
            # the dangling stubs, with the metal under them, which the route must not clean up
            for node in graph.stub_nodes:
                members = graph.joined(node)[0]
                stubs += [(net, " ".join(text.split())) for number, text in written if number in members]
            lines.append(f"  {len(kept)} elements left")
            body = "\n".join(("      + ROUTED " if number == 0 else "      NEW ") + element
                             for number, element in enumerate(kept))
            replaced.append((begin, end, header.rstrip() + "\n" + body + " ;"))
    except TrimError as error:
        print(f"trim: FAIL {error}", file=sys.stderr)
        return 1

    out = []
    position = 0
    for begin, end, entry in sorted(replaced):
        out += [text[position:begin], entry]
        position = end
    out.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(out))
    with open(args.stubs, "w") as handle:
        handle.write("".join(f"{net}\t{element}\n" for net, element in stubs))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
