#!/usr/bin/env python3
"""plan of the metal-only change of release 1.5 on the finished release 1.4 netlist"""

import argparse
import bisect
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'eco'))
from netlist import Netlist, read_liberty  # noqa: E402
from prove import Prover  # noqa: E402
from signatures import MASK, Signatures, is_macro, is_sequential  # noqa: E402

SEQUENCER = 'u_core.u_sequencer.'
# the frame timer's limit of 8,192 cycles is its bit 13
REGISTERS = {
    'all_processed': SEQUENCER + 'done_count[8]',
    'dropping': SEQUENCER + 'dropping',
    'pending_valid': SEQUENCER + 'pending_valid',
    'gx_valid': SEQUENCER + 'gx_valid',
    'timer_limit': SEQUENCER + 'timer[13]',
    'map_in_reset': 'u_grant_crossing.map_in_reset',
    'handed_over_event': SEQUENCER + 'ev_latency',
    'gx_last': SEQUENCER + 'gx_last',
}

# slew limit at ss and the share of it that a changed net may use
SLEW_LIMIT_NS = 0.40
SLEW_MARGIN = 0.8
# a branch is routed about a quarter longer than its Manhattan distance
DETOUR = 1.25
# input slew taken for every driver of the table
INPUT_SLEW_NS = 0.25

# The rewired term is X = nand2(o21ai(A1 = not gx_ready, A2 = not gx_last, B1 = gx_valid),
# nand2(not all_processed, not dropping)), that is (gx_valid and not (gx_ready and gx_last)) or (not
# all_processed and not dropping), and a buf_4 drives it to the term gate. gx_valid and not handed_over is the
# same as gx_valid and not (gx_ready and gx_last), and the crossing's ready and last terms pass beside the
# cluster, where the handed_over nets lie about 190 um away.
NEW_NETS = ('metal_sweep_passed', 'metal_no_grant_held', 'metal_grants_remain', 'metal_grants_remain_buffered')


def fail(message):
    print(f'plan: {message}', file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """instance origins and masters (um), and every net's connections"""
    places = {}
    scale = 1000.0
    section = None
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('END COMPONENTS'):
                break
            elif section == 'components':
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(2))
    return places


def upper_nets(path):
    """nets whose wiring reaches via3 or met4 and above, which the change may not alter"""
    found = set()
    text = open(path).read()
    start = text.index('\nNETS ')
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', text[start:text.index('\nEND NETS', start)], re.M | re.S):
        if re.search(r'(ROUTED|NEW)\s+met[45]\b|\bM[34]M[45]', match.group(2)):
            found.add(match.group(1).replace('\\', ''))
    return found


def read_pin_boxes(lefs):
    """size of every macro and the centre of every pin's first rectangle (um), from the cell LEFs"""
    sizes = {}
    pins = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'RECT' and macro and pin and (macro, pin) not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


class Tables:
    """output transition and pin capacitance of the Liberty cells, by bilinear lookup"""

    def __init__(self, paths):
        self.capacitance = {}
        self.transition = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = open(path).read()
        templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
            body = match.group(2)
            variables = dict(re.findall(r'variable_(\d)\s*:\s*"?(\w+)"?', body))
            templates[match.group(1)] = variables
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = cell_match.group(1)
            end = text.find('\n    cell (', cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin = pin_match.group(1)
                rest = body[pin_match.end():]
                next_pin = re.search(r'\n\s*pin\s*\(', rest)
                pin_body = rest[:next_pin.start()] if next_pin else rest
                cap = re.search(r'\n\s*capacitance\s*:\s*([\d.eE+-]+)', pin_body)
                if cap:
                    self.capacitance[(cell, pin)] = float(cap.group(1))
                for kind in ('rise_transition', 'fall_transition'):
                    for table in re.finditer(kind + r'\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', pin_body, re.S):
                        variables = templates.get(table.group(1), {})
                        index = {key: [float(v) for v in value.split(',')] for key, value in
                                 re.findall(r'index_(\d)\s*\(\s*"([^"]+)"', table.group(2))}
                        rows = [[float(v) for v in row.split(',')] for row in
                                re.findall(r'"([^"]+)"', table.group(2).split('values')[1])]
                        if '1' not in index or '2' not in index:
                            continue
                        if variables.get('1') == 'input_net_transition':
                            self.transition.setdefault((cell, pin), []).append((index['1'], index['2'], rows))
                        else:
                            self.transition.setdefault((cell, pin), []).append(
                                (index['2'], index['1'], [list(column) for column in zip(*rows)]))

    @staticmethod
    def _lookup(axis1, axis2, rows, x, y):
        def bracket(axis, value):
            position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low, high = axis[position - 1], axis[position]
            return position - 1, position, (value - low) / (high - low)
        i0, i1, fx = bracket(axis1, x)
        j0, j1, fy = bracket(axis2, y)
        low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
        high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
        return low + (high - low) * fx

    def slew(self, cell, pin, input_slew, load):
        tables = self.transition.get((cell, pin))
        if not tables:
            fail(f'no transition table of {cell}/{pin}')
        return max(self._lookup(a1, a2, rows, input_slew, load) for a1, a2, rows in tables)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Plan:
    def __init__(self, args):
        self.directions, self.functions = read_liberty(args.liberty)
        self.tables = Tables(args.liberty)
        self.db = Netlist(args.database)
        self.db.connectivity(self.directions)
        self.new = Netlist(args.new)
        self.new.connectivity(self.directions)
        unknown = self.db.unknown | self.new.unknown
        if unknown:
            fail(f'no Liberty for {sorted(unknown)}')
        self.db_values = Signatures(self.db, self.functions)
        self.new_values = Signatures(self.new, self.functions)
        self.places = read_def(args.def_file)
        self.upper = upper_nets(args.def_file)
        self.sizes, self.pin_offsets = read_pin_boxes(args.lef)
        self.spef = self.read_spef(args.spef) if args.spef else {}
        self.report = {'changed_registers': [], 'nets': [], 'edits': []}

    @staticmethod
    def read_spef(path):
        """total capacitance (fF) of every net of a sign-off extraction"""
        totals = {}
        scale = 1.0
        with open(path) as handle:
            for line in handle:
                if line.startswith('*C_UNIT'):
                    words = line.split()
                    scale = float(words[1]) * {'PF': 1000.0, 'FF': 1.0}[words[2].upper()]
                elif line.startswith('*NAME_MAP'):
                    break
        names = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith('*') and line[1:2].isdigit() and names is not None:
                    words = line.split()
                    if len(words) == 2:
                        names[words[0]] = words[1].replace('\\', '')
                elif line.startswith('*D_NET'):
                    words = line.split()
                    totals[names.get(words[1], words[1].replace('\\', ''))] = float(words[2]) * scale
        return totals

    # a register's flop instance, by the name of its output net
    def register(self, netlist, q_net):
        driver = netlist.driver.get(q_net)
        if not driver or driver[0] == '<port>' or not is_sequential(netlist.cells[driver[0]]):
            fail(f'no register drives {q_net}')
        return driver[0]

    def source(self, name):
        return self.db_values.source(self.register(self.db, REGISTERS[name]), 'Q')

    def pin_place(self, instance, pin):
        x, y, master = self.places[instance]
        offset = self.pin_offsets.get((master, pin), (0.0, 0.0))
        return (x + offset[0], y + offset[1])

    def net_pins(self, net):
        pins = []
        driver = self.db.driver.get(net)
        if driver and driver[0] in self.places:
            pins.append(driver)
        pins += [load for load in self.db.loads.get(net, []) if load[0] in self.places]
        return pins

    # registers whose next state differs between the release 1.4 netlist and the new synthesis
    def changed_registers(self, values):
        changed = []
        for instance, master in self.db.cells.items():
            if not is_sequential(master) or instance not in self.new.cells:
                continue
            old = self.db.pins[instance].get('D')
            new = self.new.pins[instance].get('D')
            if not old or not new:
                continue
            if values.of(old[0]) != self.new_values.of(new[0]):
                changed.append(instance)
        return sorted(changed)

    def fan_in(self, net):
        seen = set()
        stack = [net]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.db.driver.get(bit)
            if not driver or driver[0] == '<port>':
                continue
            master = self.db.cells[driver[0]]
            if is_sequential(master) or is_macro(master):
                continue
            stack.extend(self.db_values.inputs(driver[0]).values())
        return seen

    def locate(self):
        """the gate whose output is the release 1.4 term: (grants remain) and (map side in reset or limit)"""
        ap, dr, pv, gv = (self.source(n) for n in ('all_processed', 'dropping', 'pending_valid', 'gx_valid'))
        trigger = self.source('timer_limit') | self.source('map_in_reset')
        event = self.register(self.db, REGISTERS['handed_over_event'])
        handed_over_net = self.db.pins[event]['D'][0]
        handed_over = self.db_values.of(handed_over_net)
        old_term = ((~ap | pv | gv) & trigger) & MASK
        new_term = ((((~ap & ~dr) | pv | (gv & ~handed_over)) & trigger)) & MASK
        gl = self.source('gx_last')
        self.literals = {'not_all_processed': ~ap & MASK, 'not_dropping': ~dr & MASK, 'not_gx_valid': ~gv & MASK,
                         'handed_over': handed_over, 'gx_valid': gv, 'not_gx_last': ~gl & MASK}
        # not gx_ready is combinational in the crossing: a net serves where, with gx_valid high and gx_last
        # high, it is low exactly when the last grant is handed over
        self.ready_test = (gv, gl, handed_over)

        changed = self.changed_registers(self.db_values)
        if not changed:
            fail('no register of the release 1.4 netlist differs from the new synthesis')
        outside = [name for name in changed if not name.startswith(SEQUENCER)]
        if outside:
            fail(f'registers outside the sequencer differ: {outside[:5]}')
        cone = set.intersection(*(self.fan_in(self.db.pins[name]['D'][0]) for name in changed))
        terms = sorted(net for net in cone if self.db_values.of(net) == old_term)
        if len(terms) != 1:
            fail(f'{len(terms)} nets carry the release 1.4 term in the common cone: {terms[:5]}')
        self.term = terms[0]
        self.gate = self.db.driver[self.term][0]
        self.report['changed_registers'] = changed
        self.report['term'] = {'net': self.term, 'gate': self.gate,
                               'master': self.db.cells[self.gate], 'handed_over_net': handed_over_net}
        print(f'plan: {len(changed)} registers of the sequencer differ; every one reads {self.term}, '
              f'the output of {self.gate} ({self.db.cells[self.gate]})')

        # that net alone, carrying the new term, gives every register its new next state
        values = Signatures(self.db, self.functions)
        values.value[self.term] = new_term
        still = self.changed_registers(values)
        if still:
            fail(f'the new term at {self.term} leaves {len(still)} registers different: {still[:5]}')
        self.new_term = new_term
        print(f'plan: the new term at {self.term} gives all {len(changed)} their new next state')

    def rewire(self):
        """the term gate's inputs that carry gx_valid and not all_processed take the spare-built term"""
        master = self.db.cells[self.gate]
        if master != 'sky130_fd_sc_hd__o32a_2' and not master.startswith('sky130_fd_sc_hd__o32a'):
            fail(f'{self.gate} is {master}, not the or-and gate that this plan rewires')
        inputs = self.db_values.inputs(self.gate)
        by_value = {self.db_values.of(net): pin for pin, net in inputs.items()}
        self.gx_pin = by_value.get(self.literals['gx_valid'])
        self.processed_pin = by_value.get(self.literals['not_all_processed'])
        if not self.gx_pin or not self.processed_pin or self.gx_pin[0] != 'A' or self.processed_pin[0] != 'A':
            fail(f'{self.gate} has no or-input with gx_valid and one with not all_processed: {inputs}')

    def clusters(self):
        """spare gates whose inputs are all on their cluster's tie net and whose outputs are open"""
        free = {}
        for instance, master in self.db.cells.items():
            match = re.match(r'^(spare_[a-z]+\d+)_(\w+)$', instance)
            if not match or instance not in self.places:
                continue
            inputs = self.db_values.inputs(instance)
            outputs = [net for pin, net in self.db.pins[instance].items()
                       if self.directions[master].get(pin) == 'output' and net]
            tie = match.group(1) + '_tie'
            if all(net == tie for net in inputs.values()) and not outputs:
                kind = re.sub(r'_\d+$', '', master.split('__')[1])
                free.setdefault(match.group(1), {}).setdefault(kind, []).append(instance)
        return free

    def choose_cluster(self):
        gate_place = self.places[self.gate][:2]
        options = []
        for cluster, kinds in self.clusters().items():
            if all(kinds.get(kind) for kind in ('o21ai', 'buf')) and len(kinds.get('nand2', [])) >= 2:
                members = [self.places[i] for found in kinds.values() for i in found]
                centre = (sum(p[0] for p in members) / len(members), sum(p[1] for p in members) / len(members))
                options.append((manhattan(centre, gate_place), cluster, kinds))
        if not options:
            fail('no spare cluster has two free nand2, an o21ai and a buf_4')
        options.sort()
        distance, cluster, kinds = options[0]
        self.cluster = cluster
        self.remain_nand, self.sweep_nand = sorted(kinds['nand2'])[:2]
        self.o21ai = kinds['o21ai'][0]
        self.buffer = kinds['buf'][0]
        self.inverters = sorted(kinds.get('inv', []))
        self.report['cluster'] = {'name': cluster, 'distance_um': round(distance, 1),
                                  'next': [(round(d, 1), c) for d, c, _ in options[1:3]]}
        print(f'plan: cluster {cluster}, {distance:.0f} um from {self.gate}; next {options[1][1]} at '
              f'{options[1][0]:.0f} um')

    def net_load(self, net, extra_pins, extra_length):
        """planned load (fF) of a net: its sign-off extraction, or an estimate, plus the new branch and pins"""
        pins = [pin for pin in self.net_pins(net) if pin != self.db.driver.get(net)]
        pin_load = sum(self.tables.capacitance.get((self.db.cells[i].split('|')[0], p), 0.0) * 1000.0
                       for i, p in pins)
        # the extraction's total of a net is its wire, without the pins
        wire = self.spef.get(net, 0.0)
        load = wire + pin_load
        added_pins = sum(self.tables.capacitance[(self.db.cells[i], p)] * 1000.0 for i, p in extra_pins)
        return load, wire, load + added_pins + extra_length * self.wire_cap

    def matches(self, net, target):
        value = self.db_values.of(net)
        if target != 'not_gx_ready':
            return value == target
        gv, gl, handed_over = self.ready_test
        return (gv & gl & ~value) & MASK == handed_over and value != (~gl & MASK) and value != (~gv & MASK)

    def literal_options(self, target, place, load_pin):
        """existing nets of a value, each with the route of a branch from its nearest pin to a place, its planned
        load and its driver's slew at ss with that branch"""
        options = []
        for net, driver in self.db.driver.items():
            if driver[0] == '<port>' or net.startswith('clknet') or net.startswith('spare_'):
                continue
            master = self.db.cells[driver[0]]
            if is_macro(master) or 'dly' in master or not self.matches(net, target):
                continue
            places = [self.pin_place(i, p) for i, p in self.net_pins(net)]
            if not places:
                continue
            branch = min(manhattan(point, place) for point in places) * DETOUR
            before, wire, after = self.net_load(net, [load_pin], branch)
            slew = self.tables.slew(master, driver[1], INPUT_SLEW_NS, after / 1000.0)
            options.append((slew > SLEW_LIMIT_NS * SLEW_MARGIN, branch, net, master, driver, before, after, slew))
        return sorted(options)

    def branch_entry(self, option, name, to):
        _, branch, net, master, driver, before, after, slew = option
        self.report['nets'].append({'net': net, 'function': name, 'kind': 'branch',
                                    'driver': f'{driver[0]}/{driver[1]}', 'driver_cell': master.split('__')[1],
                                    'route_um': round(branch, 1), 'load_before_ff': round(before, 2),
                                    'load_planned_ff': round(after, 2), 'slew_planned_ns': round(slew, 3),
                                    'to': to})

    def choose_literal(self, name, spare, pin):
        """the existing net of that function whose nearest pin is closest to the spare pin and whose driver
        keeps the slew limit with its margin; else the complement through a spare inverter of the cluster"""
        target = 'not_gx_ready' if name == 'not_gx_ready' else self.literals[name]
        options = self.literal_options(target, self.pin_place(spare, pin), (spare, pin))
        if options and not options[0][0]:
            self.branch_entry(options[0], name, f'{spare}/{pin}')
            return options[0][2]
        if not self.inverters:
            fail(f'{name}: no net of that function keeps the slew limit, and no spare inverter is left')
        if name == 'not_gx_ready':
            fail(f'{name}: no net serves within the slew limit')
        inverter = self.inverters.pop(0)
        options = self.literal_options(~target & MASK, self.pin_place(inverter, 'A'), (inverter, 'A'))
        if not options or options[0][0]:
            fail(f'{name}: neither the function nor its complement reaches {spare}/{pin} within the slew limit')
        self.branch_entry(options[0], 'complement of ' + name, f'{inverter}/A')
        net = 'metal_' + name
        self.extra_edits += [(inverter, 'A', options[0][2]), (inverter, 'Y', net)]
        self.extra_nets.append((net, (inverter, 'Y'), [(spare, pin)]))
        return net

    def new_net(self, name, driver, loads):
        master = self.db.cells[driver[0]]
        start = self.pin_place(*driver)
        places = [self.pin_place(i, p) for i, p in loads]
        # a star from the driver is the longest that a route of these pins takes
        route = sum(manhattan(start, place) for place in places) * DETOUR
        load = sum(self.tables.capacitance[(self.db.cells[i], p)] * 1000.0 for i, p in loads) + route * self.wire_cap
        slew = self.tables.slew(master, driver[1], INPUT_SLEW_NS, load / 1000.0)
        if slew > SLEW_LIMIT_NS * SLEW_MARGIN:
            fail(f'{name}: {master} reaches {slew:.3f} ns at ss on {route:.0f} um')
        self.report['nets'].append({'net': name, 'function': name, 'kind': 'new', 'driver': f'{driver[0]}/{driver[1]}',
                                    'driver_cell': master.split('__')[1], 'route_um': round(route, 1),
                                    'load_before_ff': 0.0, 'load_planned_ff': round(load, 2),
                                    'slew_planned_ns': round(slew, 3),
                                    'to': ', '.join(f'{i}/{p}' for i, p in loads)})

    def build(self, wire_cap):
        self.wire_cap = wire_cap
        sweep, no_grant, remain, buffered = NEW_NETS
        self.losing = {self.db.pins[self.gate][pin][0] for pin in (self.gx_pin, self.processed_pin)}
        self.extra_edits = []
        self.extra_nets = []
        edits = [
            (self.sweep_nand, 'A', self.choose_literal('not_all_processed', self.sweep_nand, 'A')),
            (self.sweep_nand, 'B', self.choose_literal('not_dropping', self.sweep_nand, 'B')),
            (self.sweep_nand, 'Y', sweep),
            (self.o21ai, 'A1', self.choose_literal('not_gx_ready', self.o21ai, 'A1')),
            (self.o21ai, 'A2', self.choose_literal('not_gx_last', self.o21ai, 'A2')),
            (self.o21ai, 'B1', self.choose_literal('gx_valid', self.o21ai, 'B1')),
            (self.o21ai, 'Y', no_grant),
            (self.remain_nand, 'A', no_grant),
            (self.remain_nand, 'B', sweep),
            (self.remain_nand, 'Y', remain),
            (self.buffer, 'A', remain),
            (self.buffer, 'X', buffered),
            (self.gate, self.gx_pin, buffered),
            (self.gate, self.processed_pin, buffered),
        ]
        self.edits = self.extra_edits + edits
        for name, driver, loads in self.extra_nets:
            self.new_net(name, driver, loads)
        self.new_net(sweep, (self.sweep_nand, 'Y'), [(self.remain_nand, 'B')])
        self.new_net(no_grant, (self.o21ai, 'Y'), [(self.remain_nand, 'A')])
        self.new_net(remain, (self.remain_nand, 'Y'), [(self.buffer, 'A')])
        self.new_net(buffered, (self.buffer, 'X'), [(self.gate, self.gx_pin), (self.gate, self.processed_pin)])
        # the nets that lose the term gate's pins
        for pin in (self.gx_pin, self.processed_pin):
            net = self.db.pins[self.gate][pin][0]
            self.report['nets'].append({'net': net, 'function': 'old input of ' + self.gate, 'kind': 'loses a pin',
                                        'driver': '/'.join(self.db.driver[net]), 'to': f'{self.gate}/{pin}',
                                        'wiring_above_met3': net in self.upper})
        self.report['edits'] = [list(edit) for edit in self.edits]

    def edited(self):
        """the release 1.4 netlist with the edits applied"""
        netlist = self.db
        for instance, pin, net in self.edits:
            netlist.pins[instance][pin] = [net]
        netlist.connectivity(self.directions)
        return netlist

    def prove(self, solver):
        netlist = self.edited()
        values = Signatures(netlist, self.functions)
        # every register of the whole design, by random patterns, and then those that differed, by proof
        still = []
        for instance, master in netlist.cells.items():
            if not is_sequential(master) or instance not in self.new.cells:
                continue
            old = netlist.pins[instance].get('D')
            new = self.new.pins[instance].get('D')
            if old and new and values.of(old[0]) != self.new_values.of(new[0]):
                still.append(instance)
        if still:
            fail(f'the edited netlist still differs at {len(still)} registers: {still[:5]}')
        prover = Prover(solver, self.functions)
        queries = [(self.new, self.new_values, self.new.pins[name]['D'][0], netlist, values,
                    netlist.pins[name]['D'][0], False) for name in self.report['changed_registers']]
        proved = prover.check(queries)
        refuted = [name for name, ok in zip(self.report['changed_registers'], proved) if not ok]
        if refuted:
            fail(f'not proved equal to the new synthesis: {refuted}')
        self.report['proved_registers'] = len(queries)
        print(f'plan: the edited netlist equals the new synthesis at every register by random patterns, '
              f'and by proof at the {len(queries)} that differed')

    def write(self, args):
        with open(args.edits, 'w') as handle:
            handle.write('# written by flow/metal/plan.py: instance pin net, one connection each; a pin leaves its '
                         'old net, and a net that does not exist is created\n')
            for instance, pin, net in self.edits:
                handle.write(f'{instance} {pin} {net}\n')
        self.report['wire_cap_ff_per_um'] = self.wire_cap
        self.report['limits'] = {'slew_ns': SLEW_LIMIT_NS, 'margin': SLEW_MARGIN, 'input_slew_ns': INPUT_SLEW_NS,
                                 'detour': DETOUR}
        with open(args.report, 'w') as handle:
            json.dump(self.report, handle, indent=1)
        print(f'{"net":34} {"kind":12} {"driver cell":14} {"route um":>8} {"load fF":>8} {"slew ns":>8}')
        for entry in self.report['nets']:
            if 'slew_planned_ns' in entry:
                print(f'{entry["net"]:34} {entry["kind"]:12} {entry["driver_cell"]:14} {entry["route_um"]:8.1f} '
                      f'{entry["load_planned_ff"]:8.2f} {entry["slew_planned_ns"]:8.3f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist of the synthesis of the release 1.5 sources')
    parser.add_argument('--database', required=True, help='netlist of the finished release 1.4 layout')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the finished release 1.4 layout')
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs, for the pin places')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty at ss')
    parser.add_argument('--spef', help="the release 1.4 sign-off extraction at ss, for the loads of existing nets")
    parser.add_argument('--wire-cap', type=float, default=0.22,
                        help='wire capacitance of a planned route, fF/um: 0.214 over the signal nets of the finished layout')
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    plan = Plan(args)
    plan.locate()
    plan.rewire()
    plan.choose_cluster()
    plan.build(args.wire_cap)
    plan.prove(args.solver)
    plan.write(args)
    return 0


if __name__ == '__main__':
    sys.exit(main())
