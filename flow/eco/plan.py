#!/usr/bin/env python3
"""plan of a functional change on a routed database"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, read_liberty  # noqa: E402
from prove import Prover  # noqa: E402
from signatures import MASK, PATTERNS, TIE, Signatures, is_macro, is_sequential  # noqa: E402

REGISTER_PINS = ('D', 'DE', 'RESET_B', 'SET_B', 'CLK', 'GATE')
PHYSICAL = re.compile(r'^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)')
INVERTER = 'sky130_fd_sc_hd__inv_1'
MIN_SHARE = 16


def read_locations(def_path):
    """instance origins from the COMPONENTS section, in database units"""
    locations = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith('chain '):
            words = line.split()
            chains.append({'index': int(words[1]), 'domain': words[2], 'scan_in': words[4],
                           'scan_out': words[5], 'flops': []})
        elif line.strip():
            chains[-1]['flops'].append(line.strip())
    return chains


def write_chains(path, chains):
    with open(path, 'w') as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['domain']} {len(chain['flops'])} "
                         f"{chain['scan_in']} {chain['scan_out']}\n")
            for flop in chain['flops']:
                handle.write(f'  {flop}\n')


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tcl(name):
    return '{' + name + '}'


def database_name(name):
    """the database keeps the brackets of an escaped Verilog name escaped"""
    return name.replace('[', '\\[').replace(']', '\\]')


class Plan:
    def __init__(self, args):
        directions, functions = read_liberty(args.liberty)
        self.new = Netlist(args.new)
        self.new.connectivity(directions)
        self.db = Netlist(args.database)
        self.db.connectivity(directions)
        unknown = self.new.unknown | self.db.unknown
        if unknown:
            raise SystemExit(f'plan: no Liberty for {sorted(unknown)}')
        self.directions = directions
        self.functions = functions
        self.new_values = Signatures(self.new, functions)
        self.db_values = Signatures(self.db, functions)
        self.locations = read_locations(args.def_file)
        self.clock_nets = set()

        # every database net by its value, clock and scan nets left out
        self.by_value = {}
        for net in self.db.driver:
            if net.startswith('clknet') or net in self.clock_nets:
                continue
            self.by_value.setdefault(self.db_values.of(net), []).append(net)

        self.banned = set()
        self.chains_file = args.chains

    def reset(self):
        self.chains = read_chains(self.chains_file)
        self.cells = []
        self.nets = []
        self.built = {}
        self.matches = []
        self.connections = []
        self.disconnections = []
        self.touched_nets = set()
        self.new_registers = {}
        self.patches = []

    # where a database net is: its driver's place, or a port's
    def net_location(self, net):
        driver = self.db.driver.get(net)
        if driver and driver[0] in self.locations:
            return self.locations[driver[0]]
        for instance, _ in self.db.loads.get(net, []):
            if instance in self.locations:
                return self.locations[instance]
        return None

    def nearest(self, net, candidates, near):
        # a port's own net would lose its port buffer, and a delay cell is there for hold
        def key(net):
            place = self.net_location(net)
            driver = self.db.driver.get(net, ('', ''))
            master = self.db.cells.get(driver[0], '')
            delayed = master.startswith(('sky130_fd_sc_hd__dlygate', 'sky130_fd_sc_hd__dlymetal'))
            return (driver[0] == '<port>', delayed, distance(place, near) if place and near else 0, net)
        allowed = [c for c in candidates if (net, c) not in self.banned]
        return min(allowed, key=key) if allowed else None

    def new_net(self, hint):
        name = f'eco_net_{len(self.nets)}'
        self.nets.append(name)
        return name

    def new_cell(self, master, near, origin):
        name = f'eco_cell_{len(self.cells)}'
        self.cells.append({'name': name, 'master': master, 'near': near, 'origin': origin, 'pins': {}})
        return self.cells[-1]

    def build(self, net, near):
        """a database net, or a net of new cells, that carries the value of net of the new netlist"""
        if net in self.built:
            return self.built[net]
        value = self.new_values.of(net)
        driver = self.new.driver.get(net)
        if driver and driver[0] in self.new_registers:
            result = self.new_registers[driver[0]]['outputs'][driver[1]]
        elif not self.informative(net):
            result = self.copy(net, near)
        elif value in self.by_value and self.nearest(net, self.by_value[value], near):
            result = self.nearest(net, self.by_value[value], near)
            self.matches.append((net, result, False))
            self.touched_nets.add(result)
        elif (~value & MASK) in self.by_value and self.nearest(net, self.by_value[~value & MASK], near):
            source = self.nearest(net, self.by_value[~value & MASK], near)
            self.matches.append((net, source, True))
            self.touched_nets.add(source)
            cell = self.new_cell(INVERTER, near, 'inverted ' + source)
            result = self.new_net(net)
            cell['pins'] = {'A': source, 'Y': result}
        else:
            result = self.copy(net, near)
        self.built[net] = result
        return result

    def informative(self, net):
        """a net of logic that is constant or nearly so in every pattern may differ from a database net with the
        same values in a case that the patterns missed, so it is copied, never matched; ties are constants"""
        driver = self.new.driver.get(net)
        if driver and driver[0] in self.new.cells and self.new.cells[driver[0]] == TIE:
            return True
        ones = bin(self.new_values.of(net)).count('1')
        return MIN_SHARE <= ones <= PATTERNS - MIN_SHARE

    def copy(self, net, near):
        """a copy of the cell that drives net in the new netlist, its inputs built in turn"""
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == '<port>':
            raise SystemExit(f'plan: {net} has no counterpart in the database and no cell to copy')
        instance = driver[0]
        master = self.new.cells[instance]
        if is_sequential(master) or is_macro(master):
            raise SystemExit(f'plan: {net} comes from {instance}, which the database lacks')
        cell = self.new_cell(master, near, instance)
        for pin, bits in self.new.pins[instance].items():
            if self.directions[master].get(pin) == 'output':
                cell['pins'][pin] = self.new_net(bits[0])
                self.built[bits[0]] = cell['pins'][pin]
        for pin, input_net in self.new_values.inputs(instance).items():
            cell['pins'][pin] = self.build(input_net, near)
        return self.built[net]

    def cost(self, net, seen=None):
        """the number of cells that build would add for net"""
        seen = set() if seen is None else seen
        if net in self.built or net in seen:
            return 0
        seen.add(net)
        value = self.new_values.of(net)
        driver = self.new.driver.get(net)
        if driver and driver[0] in self.new_registers:
            return 0
        if self.informative(net) and value in self.by_value:
            return 0
        if (~value & MASK) in self.by_value:
            return 1
        if driver is None or driver[0] == '<port>' or driver[0] not in self.new.cells:
            return 10 ** 6
        instance = driver[0]
        master = self.new.cells[instance]
        if is_sequential(master) or is_macro(master):
            return 10 ** 6
        total = 1
        for input_net in self.new_values.inputs(instance).values():
            total += self.cost(input_net, seen)
        return total

    def patch(self, instance, pin, near):
        """the new value of a register pin, built as the old value joined to one net of the new netlist by an
        OR or an AND where that is cheaper than a copy of the whole cone"""
        target = self.new_values.inputs(instance)[pin]
        old = self.db_values.inputs(instance)[pin]
        new_value = self.new_values.of(target)
        old_value = self.db_values.of(old)
        raised = new_value & ~old_value & MASK
        lowered = old_value & ~new_value & MASK
        best = (self.cost(target), 'copy', target)
        for net, value in self.new_values.value.items():
            if not raised and lowered and value & lowered == 0 and (old_value & new_value) & ~value & MASK == 0:
                best = min(best, (self.cost(net) + 1, 'and', net))
            if not lowered and raised and value & raised == raised and value & ~new_value & MASK == 0:
                best = min(best, (self.cost(net) + 1, 'or', net))
        cells, form, net = best
        self.patches.append({'register': instance, 'pin': pin, 'form': form, 'cells': cells})
        if form == 'copy':
            return self.build(target, near)
        term = self.build(net, near)
        cell = self.new_cell(f'sky130_fd_sc_hd__{form}2_1', near, f'{form} patch of {instance}/{pin}')
        result = self.new_net(target)
        cell['pins'] = {'A': old, 'B': term, 'X': result}
        self.touched_nets.add(old)
        return result

    def registers(self):
        """registers of the new netlist that the database lacks, and those whose inputs differ"""
        added, changed = [], []
        for instance, master in self.new.cells.items():
            if not (is_sequential(master) or is_macro(master)):
                continue
            if instance not in self.db.cells:
                added.append(instance)
                continue
            new_inputs = self.new_values.inputs(instance)
            db_inputs = self.db_values.inputs(instance)
            pins = [pin for pin in new_inputs
                    if (pin in REGISTER_PINS or is_macro(master))
                    and self.new_values.of(new_inputs[pin]) != self.db_values.of(db_inputs.get(pin, "1'b0"))]
            if pins:
                changed.append((instance, pins))
        return added, changed

    def group(self, instance, clock_value):
        """registers of the database in the new register's module on the same clock, or on that clock anywhere"""
        module = instance.rsplit('.', 1)[0] + '.'
        same_clock = []
        for candidate, master in self.db.cells.items():
            if not is_sequential(master) or 'clkp' in master:
                continue
            inputs = self.db_values.inputs(candidate)
            if 'CLK' in inputs and 'SCE' in inputs and self.db_values.of(inputs['CLK']) == clock_value:
                same_clock.append(candidate)
        if not same_clock:
            raise SystemExit(f'plan: no register of the database shares the clock of {instance}')
        return [c for c in same_clock if c.startswith(module)] or same_clock

    def run(self, args):
        self.reset()
        added, changed = self.registers()
        self.report = {'added_registers': added, 'changed_registers': [i for i, _ in changed]}

        # new registers: scan twins of the registers of their group, placed among them at first
        for instance in added:
            master = self.new.cells[instance]
            inputs = self.new_values.inputs(instance)
            group = self.group(instance, self.new_values.of(inputs['CLK']))
            places = [self.locations[g] for g in group]
            near = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))
            outputs = {}
            for pin, bits in self.new.pins[instance].items():
                if self.directions[master].get(pin) == 'output':
                    outputs[pin] = bits[0]
            self.new_registers[instance] = {'master': master, 'group': group, 'near': near, 'outputs': outputs,
                                            'pins': {}}

        for instance in added:
            register = self.new_registers[instance]
            for pin, net in self.new_values.inputs(instance).items():
                if pin != 'CLK':
                    register['pins'][pin] = self.build(net, register['near'])
            for pin, net in register['outputs'].items():
                register['pins'][pin] = net
                self.nets.append(net)

        # changed registers: their pins move to the copied cones
        for instance, pins in changed:
            near = self.locations[instance]
            inputs = self.new_values.inputs(instance)
            db_inputs = self.db_values.inputs(instance)
            for pin in pins:
                target = self.patch(instance, pin, near)
                self.disconnections.append((instance, pin, db_inputs[pin]))
                self.connections.append((instance, pin, target))
                self.touched_nets.update([db_inputs[pin], target])

        self.place()
        self.clock_leaves()
        self.remove_dead()
        self.stitch(args)

    def clock_leaves(self):
        """each new register takes the clock and scan enable nets of the nearest register of its group, a leaf
        of the subtree that clocks the group today, and that register's kind and drive"""
        for instance, register in self.new_registers.items():
            place = self.places[instance]
            neighbour = min(register['group'], key=lambda g: (distance(self.locations[g], place), g))
            pins = self.db_values.inputs(neighbour)
            register['neighbour'] = neighbour
            register['pins']['CLK'] = pins['CLK']
            register['pins']['SCE'] = pins['SCE']
            self.touched_nets.update([pins['CLK'], pins['SCE']])
            kind = re.sub(r'^sky130_fd_sc_hd__(.*)_[0-9]+$', r'\1', register['master'])
            drive = re.search(r'_([0-9]+)$', self.db.cells[neighbour]).group(1)
            register['master'] = f'sky130_fd_sc_hd__s{kind}_{drive}'
            register['near'] = place

    def remove_dead(self):
        """database cells whose outputs no longer reach a load"""
        loads = {net: list(pins) for net, pins in self.db.loads.items()}
        for instance, pin, net in self.disconnections:
            loads[net].remove((instance, pin))
        for cell in self.cells:
            for pin, net in cell['pins'].items():
                if self.directions[cell['master']].get(pin) != 'output' and net in loads:
                    loads[net].append((cell['name'], pin))
        for register in self.new_registers.values():
            for pin, net in register['pins'].items():
                if net in loads:
                    loads[net].append(('new', pin))
        removed = []
        self.removed_for = {}
        pending = [(net, instance) for instance, _, net in self.disconnections]
        while pending:
            net, root = pending.pop()
            if loads.get(net):
                continue
            driver = self.db.driver.get(net)
            if not driver or driver[0] == '<port>' or driver[0] in removed:
                continue
            instance = driver[0]
            master = self.db.cells[instance]
            if is_sequential(master) or is_macro(master) or PHYSICAL.match(master):
                continue
            outputs = [bits[0] for pin, bits in self.db.pins[instance].items()
                       if self.directions[master].get(pin) == 'output']
            if any(loads.get(out) for out in outputs):
                continue
            removed.append(instance)
            self.removed_for[instance] = root
            for pin, input_net in self.db_values.inputs(instance).items():
                loads[input_net].remove((instance, pin))
                pending.append((input_net, root))
        self.removed = removed
        self.dead_nets = sorted({bits[0] for instance in removed for pin, bits in self.db.pins[instance].items()
                                 if self.directions[self.db.cells[instance]].get(pin) == 'output'})

    def stitch(self, args):
        """each new register goes into a chain of its clock domain ahead of the chain's nearest flop, the
        shortest chains first"""
        self.stitches = []
        for instance, register in self.new_registers.items():
            domain_chains = [c for c in self.chains if c['domain'] == args.domain]
            shortest = min(len(c['flops']) for c in domain_chains)
            best = None
            for chain in domain_chains:
                if len(chain['flops']) != shortest:
                    continue
                for position, flop in enumerate(chain['flops']):
                    if flop in self.locations:
                        key = (distance(self.locations[flop], register['near']), chain['index'], position)
                        if best is None or key < best[0]:
                            best = (key, chain, position, flop)
            _, chain, position, successor = best
            successor_scan = self.db_values.inputs(successor)['SCD']
            register['pins']['SCD'] = successor_scan
            self.disconnections.append((successor, 'SCD', successor_scan))
            self.connections.append((successor, 'SCD', register['outputs']['Q']))
            self.touched_nets.add(successor_scan)
            chain['flops'].insert(position, instance)
            self.stitches.append({'register': instance, 'chain': chain['index'], 'before': successor,
                                  'length': len(chain['flops'])})

    def place(self):
        """each new cell at the mean place of the pins on its nets, a few rounds from its register"""
        places = {cell['name']: cell['near'] for cell in self.cells}
        for name, register in self.new_registers.items():
            places[name] = register['near']
        members = {}
        for cell in self.cells:
            for net in cell['pins'].values():
                members.setdefault(net, []).append(cell['name'])
        for name, register in self.new_registers.items():
            for net in register['pins'].values():
                members.setdefault(net, []).append(name)
        for instance, pin, net in self.connections:
            members.setdefault(net, []).append(instance)
        movable = self.cells + [{'name': name, 'pins': r['pins']} for name, r in self.new_registers.items()]
        for _ in range(20):
            for cell in movable:
                points = []
                for net in cell['pins'].values():
                    fixed = self.net_location(net) if net in self.db.driver else None
                    if fixed:
                        points.append(fixed)
                    for member in members.get(net, []):
                        if member == cell['name']:
                            continue
                        points.append(places.get(member) or self.locations.get(member))
                points = [p for p in points if p]
                if points:
                    places[cell['name']] = (sum(p[0] for p in points) / len(points),
                                            sum(p[1] for p in points) / len(points))
        self.places = {name: (int(round(x)), int(round(y))) for name, (x, y) in places.items()}

    def write(self, args):
        lines = ['set block [ord::get_db_block]', 'set db [ord::get_db]', '']
        lines.append('proc eco_net { name } {')
        lines.append('  set net [[ord::get_db_block] findNet $name]')
        lines.append('  if { $net eq "NULL" } { set net [odb::dbNet_create [ord::get_db_block] $name] }')
        lines.append('  return $net')
        lines.append('}')
        lines.append('proc eco_pin { instance pin } {')
        lines.append('  set inst [[ord::get_db_block] findInst $instance]')
        lines.append('  if { $inst eq "NULL" } { utl::error FLW 960 "eco: no instance $instance" }')
        lines.append('  set iterm [$inst findITerm $pin]')
        lines.append('  if { $iterm eq "NULL" } { utl::error FLW 961 "eco: no pin $instance/$pin" }')
        lines.append('  return $iterm')
        lines.append('}')
        lines.append('proc eco_existing { name } {')
        lines.append('  set net [[ord::get_db_block] findNet $name]')
        lines.append('  if { $net eq "NULL" } { utl::error FLW 962 "eco: no net $name" }')
        lines.append('  return $net')
        lines.append('}')
        lines.append('')
        db_nets = set(self.db.driver) | set(self.db.loads)

        new_register_nets = {net for r in self.new_registers.values() for net in r['outputs'].values()}

        def net_command(net):
            if net in db_nets:
                return f'[eco_existing {tcl(net)}]'
            if net in new_register_nets:
                return f'[eco_net {tcl(database_name(net))}]'
            return f'[eco_net {tcl(net)}]'

        lines.append('# pins that leave the old cones and the chains')
        for instance, pin, net in self.disconnections:
            lines.append(f'[eco_pin {tcl(instance)} {pin}] disconnect')
        lines.append('')
        lines.append('# new registers')
        for name, register in self.new_registers.items():
            x, y = self.places[name]
            lines.append(f'set inst [odb::dbInst_create $block [$db findMaster {register["master"]}] '
                         f'{tcl(database_name(name))}]')
            lines.append(f'$inst setLocation {x} {y}')
            lines.append('$inst setPlacementStatus PLACED')
            for pin, net in register['pins'].items():
                lines.append(f'[$inst findITerm {pin}] connect {net_command(net)}')
        lines.append('')
        lines.append('# cones copied from the new netlist')
        for cell in self.cells:
            x, y = self.places[cell['name']]
            lines.append(f'set inst [odb::dbInst_create $block [$db findMaster {cell["master"]}] {cell["name"]}]')
            lines.append(f'$inst setLocation {x} {y}')
            lines.append('$inst setPlacementStatus PLACED')
            for pin, net in cell['pins'].items():
                lines.append(f'[$inst findITerm {pin}] connect {net_command(net)}')
        lines.append('')
        lines.append('# changed registers and the successors of the new ones in their chains')
        for instance, pin, net in self.connections:
            lines.append(f'[eco_pin {tcl(instance)} {pin}] connect {net_command(net)}')
        lines.append('')
        lines.append('# cells of the old cones that drive nothing now')
        for instance in self.removed:
            lines.append(f'odb::dbInst_destroy [$block findInst {tcl(instance)}]')
        for net in self.dead_nets:
            lines.append(f'odb::dbNet_destroy [$block findNet {tcl(net)}]')
        Path(args.edits).write_text('\n'.join(lines) + '\n')

        write_chains(args.chains_out, self.chains)

        touched = sorted((self.touched_nets - set(self.dead_nets)) | set(self.nets))
        Path(args.nets_out).write_text('\n'.join(touched) + '\n')

        # the frozen check's exceptions, as TOML lines grouped by cause
        lines = ['except = [']
        for root in sorted(set(self.removed_for.values())):
            lines.append(f'  # dead in the old cone of {root}')
            names = sorted(i for i, r in self.removed_for.items() if r == root)
            for start in range(0, len(names), 6):
                lines.append('  ' + ' '.join(f'"{n}",' for n in names[start:start + 6]))
        lines.append('  # new registers, new sinks of the clock tree')
        for name in self.new_registers:
            lines.append(f'  "{name}",')
        lines.append(']')
        Path(args.except_out).write_text('\n'.join(lines) + '\n')

        report = dict(self.report)
        report['new_cells'] = [{'name': c['name'], 'master': c['master'], 'from': c['origin']} for c in self.cells]
        report['new_register_cells'] = {name: {'master': r['master'], 'neighbour': r['neighbour']}
                                        for name, r in self.new_registers.items()}
        report['removed_cells'] = [{'name': i, 'master': self.db.cells[i]} for i in self.removed]
        report['rewired_pins'] = [f'{i}/{p}' for i, p, _ in self.connections]
        report['stitches'] = self.stitches
        report['patches'] = self.patches
        report['nets_touched'] = len(touched)
        Path(args.report).write_text(json.dumps(report, indent=2) + '\n')
        print(f"plan: {len(self.new_registers)} new registers, {len(report['changed_registers'])} changed, "
              f"{len(self.cells)} cone cells added, {len(self.removed)} cells removed, "
              f"{len(touched)} nets touched")
        for patch in self.patches:
            print(f"plan: {patch['register']}/{patch['pin']} by {patch['form']}, {patch['cells']} cells")
        for stitch in self.stitches:
            print(f"plan: {stitch['register']} into chain {stitch['chain']} ahead of {stitch['before']}, "
                  f"{stitch['length']} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist of the new synthesis')
    parser.add_argument('--database', required=True, help='netlist written from the start database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the start database')
    parser.add_argument('--chains', required=True, help='chain list of the start database')
    parser.add_argument('--domain', default='clk_core', help='clock domain of the chains that take new registers')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--solver', default='z3', help='SMT solver that reads SMT-LIB 2 on its input')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--nets-out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--except-out', required=True, help="the frozen check's exceptions, as TOML")
    args = parser.parse_args()
    plan = Plan(args)
    prover = Prover(args.solver, plan.functions)

    # every net of the database that stands in for one of the new netlist is proved to carry the same function;
    # a pair that fails is barred and the plan made again
    for round_number in range(1, 21):
        plan.run(args)
        queries = [(plan.new, plan.new_values, new_net, plan.db, plan.db_values, db_net, inverted)
                   for new_net, db_net, inverted in plan.matches]
        proved = prover.check(queries)
        failed = [(new_net, db_net) for (new_net, db_net, _), ok in zip(plan.matches, proved) if not ok]
        print(f'plan: round {round_number}, {len(proved)} nets of the database proved, {len(failed)} refuted')
        if not failed:
            break
        plan.banned.update(failed)
    else:
        raise SystemExit('plan: matches still refuted after 20 rounds')
    plan.report['proved_matches'] = len(plan.matches)
    plan.write(args)


if __name__ == '__main__':
    main()
