#!/usr/bin/env python3
"""Metal-only patch of the routed design from its spare cells.

Endpoints of a new synthesis netlist are compared with the routed netlist,
the logic of each changed endpoint is rebuilt from routed nets and the new
registers in a few gates of the spare mix, and each gate is given the free
spare of its function that adds the least wire.
"""

import argparse
import collections
import itertools
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logic_match import Netlist, Prover, Simulator, compile_function, read_liberty, reaches  # noqa: E402

SPARE_NAME = re.compile(r'^(spare_\d+_\d+)_(\d+)$')
TIE_NET = re.compile(r'^spare_\d+_\d+_(high|low)\d+$')
CLOCK_PINS = ('CLK', 'GATE_N')


class HeldSimulator(Simulator):
    def __init__(self, library, held):
        super().__init__(library)
        self.held = held

    def variable(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        return super().variable(key)


class HeldProver(Prover):
    def __init__(self, library, solver, workdir, time_limit, held):
        super().__init__(library, solver, workdir, time_limit)
        self.held = held

    def encode(self, netlist, net, variables, clauses, tag):
        super().encode(netlist, net, variables, clauses, tag)
        for key, level in self.held.items():
            if key in variables:
                clauses.append([variables[key] if level else -variables[key]])

    def decide(self, routed, routed_net, new, new_net, inverted=False):
        """True, False, or None where the solver gave no answer."""
        undecided = self.undecided
        if self.equal(routed, routed_net, new, new_net, inverted):
            return True
        return None if self.undecided > undecided else False


def read_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
            continue
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro and macro not in sizes:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_centres(path, sizes):
    centres = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                centres[name.replace('\\', '')] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return centres


def scan_enable_hold(netlist):
    """Output pin of the scan enable register and the level that turns scan off."""
    for name, (master, pins) in netlist.instances.items():
        if 'SCE' in pins and master.startswith('sg13g2_sdf'):
            net = pins['SCE']
            inverted = False
            while True:
                source = netlist.driver.get(net)
                if source is None:
                    sys.exit('eco_spares: scan enable net %s has no driver' % net)
                driver, pin = source
                driver_master, driver_pins = netlist.instances[driver]
                if netlist.is_anchor(driver_master):
                    return {driver + '/' + pin: 1 if inverted else 0}
                inputs = [other for other_pin, other in driver_pins.items()
                          if not netlist.is_output(driver_master, other_pin)]
                if len(inputs) != 1:
                    sys.exit('eco_spares: scan enable passes %s, not a buffer or an inverter' % driver)
                if re.match(r'sg13g2_inv', driver_master):
                    inverted = not inverted
                net = inputs[0]
    return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed design')
    parser.add_argument('--placement', required=True, help='DEF of the routed design')
    parser.add_argument('--new', required=True, help='synthesis netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--lef', required=True, help='cell LEF, for the cell centres')
    parser.add_argument('--net-prefix', default='eco_spare_', help='start of the names of new nets')
    parser.add_argument('--candidates', type=int, default=8, help='nearest free spares tried for each new cell')
    parser.add_argument('--solver', default='yices-sat')
    parser.add_argument('--time-limit', type=float, default=60.0, help='seconds a proof may take')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', required=True, help='folder for the solver queries')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(50000)
    os.makedirs(options.work, exist_ok=True)

    library = read_liberty(options.lib)
    routed = Netlist(options.routed, library)
    new = Netlist(options.new, library)
    held = scan_enable_hold(routed)
    simulator = HeldSimulator(library, held)
    mask = simulator.mask
    routed_values = simulator.signatures(routed)
    new_values = simulator.signatures(new)
    prover = HeldProver(library, options.solver, options.work, options.time_limit, held)
    centres = read_centres(options.placement, read_sizes(options.lef))
    print('eco_spares: %d routed and %d new instances, scan held by %s' % (
        len(routed.instances), len(new.instances), ' '.join('%s=%d' % item for item in held.items()) or 'nothing'))

    def anchor_register(netlist, name):
        master = netlist.instances[name][0]
        return netlist.is_anchor(master) and master in library and library[master]['state']

    # endpoints
    # Registers match by name. The scan flops of the routed design keep their
    # functional input on D, and the scan enable is held off, so the scan
    # path drops out of every cone.
    endpoints = []
    new_registers = []
    for name in sorted(new.instances):
        master, pins = new.instances[name]
        if not new.is_anchor(master) or master not in library and not master.startswith('RM_'):
            continue
        if name not in routed.instances:
            new_registers.append(name)
            continue
        routed_pins = routed.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                continue
            if pin not in routed_pins:
                sys.exit('eco_spares: pin %s/%s is missing from the routed design' % (name, pin))
            endpoints.append((name, pin, routed_pins[pin], net))
    missing = sorted(name for name in routed.instances if anchor_register(routed, name)
                     and name not in new.instances and not SPARE_NAME.match(name)
                     and not re.match(r'(scan_lockup_|.*_tie$)', name))

    # Endpoints whose cones reach a changed or new register are proved, the
    # rest are judged by signature. An undecided proof counts as a change.
    differing = [endpoint for endpoint in endpoints if routed_values.get(endpoint[2]) != new_values[endpoint[3]]]
    changed = tuple(sorted({endpoint[0] for endpoint in differing} | set(new_registers)))
    routed_touch = reaches(routed, changed) if changed else {}
    new_touch = reaches(new, changed) if changed else {}
    to_prove = [endpoint for endpoint in endpoints if endpoint not in differing
                and (routed_touch.get(endpoint[2]) or new_touch.get(endpoint[3]))]

    def proof(endpoint):
        return prover.decide(routed, endpoint[2], new, endpoint[3])

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = list(pool.map(proof, to_prove))
    undecided_endpoints = [endpoint for endpoint, result in zip(to_prove, results) if result is None]
    refuted_endpoints = [endpoint for endpoint, result in zip(to_prove, results) if result is False]
    differing += undecided_endpoints + refuted_endpoints
    print('eco_spares: %d of %d endpoints differ, %d new registers; %d proved equal, %d refuted, %d undecided' % (
        len(differing), len(endpoints), len(new_registers), results.count(True), len(refuted_endpoints),
        len(undecided_endpoints)))
    for name, pin, routed_net, new_net in differing:
        print('  differs: %s/%s' % (name, pin))
    for name in new_registers:
        print('  new register: %s (%s)' % (name, new.instances[name][0]))

    # routed nets by signature
    by_value = collections.defaultdict(list)
    for net, value in routed_values.items():
        if net in routed.driver:
            by_value[value].append(net)
    clock_nets = set()
    for name, (master, pins) in routed.instances.items():
        if routed.is_anchor(master):
            for pin in CLOCK_PINS:
                if pin in pins:
                    clock_nets.add(pins[pin])

    def place_of(net):
        points = []
        source = routed.driver.get(net)
        if source and source[0] in centres:
            points.append(centres[source[0]])
        points += [centres[name] for name, _ in routed.loads.get(net, []) if name in centres]
        return points

    def nearest_first(nets, near):
        def distance(net):
            points = place_of(net)
            if not points or near is None:
                return float('inf')
            return min(abs(x - near[0]) + abs(y - near[1]) for x, y in points)
        return sorted(set(nets) - clock_nets, key=lambda net: (distance(net), net))

    def equal_nets(value, near, limit=4):
        return nearest_first(by_value.get(value, []), near)[:limit]

    def care_nets(required, care, near, limit=4):
        target = required & care
        found = [net for net in routed.driver if routed_values[net] & care == target]
        return nearest_first(found, near)[:limit]

    # new registers keep their names through the search and get their spare
    # flop's name in the final proof
    new_outputs = {}
    for name in new_registers:
        master, pins = new.instances[name]
        if master not in ('sg13g2_dfrbpq_1', 'sg13g2_dfrbpq_2'):
            sys.exit('eco_spares: new register %s is a %s, which no spare flop replaces' % (name, master))
        for pin, net in pins.items():
            if new.is_output(master, pin):
                new_outputs[net] = (name, pin)

    def new_variables(net):
        seen = set()
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new_outputs:
                found.add(net)
                continue
            source = new.driver.get(net)
            if source is None:
                continue
            master, pins = new.instances[source[0]]
            if new.is_anchor(master):
                continue
            stack.extend(other for pin, other in pins.items() if not new.is_output(master, pin))
        return sorted(found)

    # A structure is a list of gates (master, {pin: source}, output pin),
    # the last of which drives the endpoint. A source is ('net', routed net),
    # ('register', new register output net) or ('gate', index).
    def structures(name, new_net):
        near = centres.get(name)
        value = new_values[new_net]
        variables = new_variables(new_net)
        for net in equal_nets(value, near):
            yield [], ('net', net)
        for net in equal_nets(mask & ~value, near):
            yield [('sg13g2_inv_2', {'A': ('net', net)}, 'Y')], ('gate', 0)
        if len(variables) != 1:
            return
        variable = ('register', variables[0])
        low = simulator.signatures(new, {variables[0]: 0})[new_net]
        high = simulator.signatures(new, {variables[0]: mask})[new_net]
        low_nets = equal_nets(low, near)
        high_nets = equal_nets(high, near)
        low_inverse = equal_nets(mask & ~low, near)
        if high == mask & ~low:
            for net in low_nets:
                yield [('sg13g2_xor2_1', {'A': variable, 'B': ('net', net)}, 'X')], ('gate', 0)
            for net in low_inverse:
                yield [('sg13g2_xor2_1', {'A': variable, 'B': ('net', net)}, 'X'),
                       ('sg13g2_inv_2', {'A': ('gate', 0)}, 'Y')], ('gate', 1)
        for net0, net1 in itertools.product(low_nets[:2], high_nets[:2]):
            yield [('sg13g2_mux2_1', {'S': variable, 'A0': ('net', net0), 'A1': ('net', net1)}, 'X')], ('gate', 0)

        # rising with the register: low OR (register AND term)
        if low & ~high & mask == 0:
            for term in care_nets(high, mask & ~low, near):
                for net in low_inverse:
                    yield [('sg13g2_nand2_1', {'A': variable, 'B': ('net', term)}, 'Y'),
                           ('sg13g2_nand2_1', {'A': ('net', net), 'B': ('gate', 0)}, 'Y')], ('gate', 1)
                for net in low_nets:
                    yield [('sg13g2_a21oi_1', {'A1': variable, 'A2': ('net', term), 'B1': ('net', net)}, 'Y'),
                           ('sg13g2_inv_2', {'A': ('gate', 0)}, 'Y')], ('gate', 1)

        # falling with the register: low AND NOT (register AND term)
        if high & ~low & mask == 0:
            for term in care_nets(mask & ~high, low, near):
                for net in low_inverse:
                    yield [('sg13g2_a21oi_1', {'A1': variable, 'A2': ('net', term), 'B1': ('net', net)}, 'Y')], \
                        ('gate', 0)
                for net in low_nets:
                    yield [('sg13g2_inv_2', {'A': ('net', net)}, 'Y'),
                           ('sg13g2_a21oi_1', {'A1': variable, 'A2': ('net', term), 'B1': ('gate', 0)}, 'Y')], \
                        ('gate', 1)

    def structure_value(gates, result, values):
        outputs = []
        for master, connections, pin in gates:
            inputs = {}
            for input_pin, (kind, name) in connections.items():
                inputs[input_pin] = outputs[name] if kind == 'gate' else values[name]
            outputs.append(compile_function(library[master]['outputs'][pin])[1](inputs, mask))
        kind, name = result
        return outputs[name] if kind == 'gate' else values[name]

    # provisional netlist: the routed one with new cells under their own names
    def build(instances, gates, result, endpoint, tag):
        names = ['%s%s_%d' % (options.net_prefix, tag, index) for index in range(len(gates))]
        for index, (gate_master, connections, pin) in enumerate(gates):
            wired = {pin: names[index] + '_' + pin}
            for input_pin, (kind, name) in connections.items():
                wired[input_pin] = names[name] + '_' + gates[name][2] if kind == 'gate' else name
            instances[names[index]] = (gate_master, wired)
        kind, name = result
        master, pins = instances[endpoint[0]]
        source = names[name] + '_' + gates[name][2] if kind == 'gate' else name
        instances[endpoint[0]] = (master, dict(pins, **{endpoint[1]: source}))

    # each new register is added as it stands in the new netlist, its inputs
    # solved like endpoints
    values = dict(routed_values)
    values.update({net: new_values[net] for net in new_outputs})
    plans = []
    for endpoint in differing:
        name, pin, routed_net, new_net = endpoint
        plan = None
        tried = 0
        for gates, result in structures(name, new_net):
            if structure_value(gates, result, values) != new_values[new_net]:
                continue
            instances = dict(routed.instances)
            for register in new_registers:
                instances[register] = new.instances[register]
            tag = '%d' % len(plans)
            build(instances, gates, result, endpoint, tag)
            trial = Netlist(None, library, instances=instances)
            tried += 1
            answer = prover.decide(trial, instances[name][1][pin], new, new_net)
            if answer is None:
                sys.exit('eco_spares: proof of %s/%s undecided' % (name, pin))
            if answer:
                plan = (endpoint, gates, result)
                break
            if tried >= 24:
                break
        if plan is None:
            sys.exit('eco_spares: no logic of the spare mix over routed nets found for %s/%s' % (name, pin))
        plans.append(plan)
        print('eco_spares: %s/%s from %s' % (name, pin, ', '.join(gate[0] for gate in plan[1]) or 'a routed net'))

    # inputs of new registers
    # The clock joins the nearest leaf of the same clock, and the reset the
    # reset net of the nearest routed register on that clock.
    register_inputs = {}
    for register in new_registers:
        master, pins = new.instances[register]
        clock_value = new_values[pins['CLK']]
        leaves = [net for net in by_value.get(clock_value, []) if net in clock_nets]
        if not leaves:
            sys.exit('eco_spares: no routed clock net for %s/CLK' % register)
        peers = [name for name, (other, other_pins) in routed.instances.items()
                 if routed.is_anchor(other) and other_pins.get('CLK') in leaves and not SPARE_NAME.match(name)]
        source = new.driver.get(pins['D'])
        if source and new.is_anchor(new.instances[source[0]][0]) and source[0] in routed.instances:
            data = [routed.instances[source[0]][1][source[1]]]
        else:
            data = equal_nets(new_values[pins['D']], None, limit=1)
        if not data:
            sys.exit('eco_spares: no routed net equal to %s/D' % register)
        register_inputs[register] = {'leaves': leaves, 'peers': peers, 'D': data}

    # free spares
    free = collections.defaultdict(list)
    spare_groups = collections.defaultdict(list)
    for name, (master, pins) in routed.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        spare_groups[match.group(1)].append(name)
        inputs = [net for pin, net in pins.items() if not routed.is_output(master, pin)]
        outputs = [net for pin, net in pins.items() if routed.is_output(master, pin) and routed.loads.get(net)]
        if master in library and library[master]['outputs'] and all(TIE_NET.match(net) for net in inputs) \
                and not outputs:
            free[master].append(name)

    # cells to place: one per gate and one flop per new register
    cells = []
    for index, (endpoint, gates, result) in enumerate(plans):
        for gate_index, gate in enumerate(gates):
            cells.append(('gate', index, gate_index, gate[0]))
    for register in new_registers:
        cells.append(('register', register, None, new.instances[register][0].replace('_2', '_1')))

    point = centres.get

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    register_output = {net: register for net, (register, pin) in new_outputs.items()}

    # nets of the patch, as lists of pins: fixed points and cells
    def patch_nets(choice):
        nets = collections.defaultdict(lambda: {'fixed': [], 'cells': [], 'routed': None})
        for index, (endpoint, gates, result) in enumerate(plans):
            kind, name = result
            key = ('gate', index, name) if kind == 'gate' else ('net', name)
            if kind == 'net':
                nets[key]['routed'] = name
            nets[key]['fixed'].append(point(endpoint[0]))
            for gate_index, (master, connections, pin) in enumerate(gates):
                cell = choice[('gate', index, gate_index)]
                nets[('gate', index, gate_index)]['cells'].append(cell)
                for input_pin, (kind, name) in connections.items():
                    if kind == 'gate':
                        nets[('gate', index, name)]['cells'].append(cell)
                    elif kind == 'register':
                        nets[('register', register_output[name])]['cells'].append(cell)
                    else:
                        nets[('net', name)]['routed'] = name
                        nets[('net', name)]['cells'].append(cell)
        for register in new_registers:
            cell = choice[('register', register)]
            nets[('register', register)]['cells'].append(cell)
            nets[('data', register)]['routed'] = register_inputs[register]['D'][0]
            nets[('data', register)]['cells'].append(cell)
        return nets

    def wire(choice):
        total = 0.0
        for key, net in patch_nets(choice).items():
            points = [p for p in net['fixed'] if p] + [point(cell) for cell in net['cells']]
            base = place_of(net['routed']) if net['routed'] else []
            total += hpwl(points + base) - (hpwl(base) if base else 0.0)
        for register in new_registers:
            flop = point(choice[('register', register)])
            total += min(min(manhattan(flop, p) for p in place_of(leaf) if p)
                         for leaf in register_inputs[register]['leaves'])
        return total

    def hpwl(points):
        if not points:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # candidates: the free spares nearest the fixed pins of each cell
    def anchor_point(cell):
        points = []
        if cell[0] == 'gate':
            endpoint, gates, result = plans[cell[1]]
            points.append(point(endpoint[0]))
            for kind, name in gates[cell[2]][1].values():
                if kind == 'net':
                    points += place_of(name)
        else:
            for peer in register_inputs[cell[1]]['peers']:
                points.append(point(peer))
        points = [p for p in points if p]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    keys = []
    lists = []
    for cell in cells:
        master = cell[3]
        if not free.get(master):
            sys.exit('eco_spares: no free spare %s left' % master)
        centre = anchor_point(cell)
        keys.append(('gate', cell[1], cell[2]) if cell[0] == 'gate' else ('register', cell[1]))
        lists.append(sorted(free[master], key=lambda name: (manhattan(point(name), centre), name))[:options.candidates])
    best = None
    for combination in itertools.product(*lists):
        if len(set(combination)) < len(combination):
            continue
        choice = dict(zip(keys, combination))
        length = wire(choice)
        if best is None or length < best[0]:
            best = (length, choice)
    length, choice = best

    # the edits
    net_names = {}
    counter = itertools.count(1)

    def new_net(key):
        if key not in net_names:
            net_names[key] = '%s%d' % (options.net_prefix, next(counter))
        return net_names[key]

    edits = []
    notes = []
    register_cells = {register: choice[('register', register)] for register in new_registers}
    register_nets = {}
    for register in new_registers:
        cell = register_cells[register]
        master, pins = new.instances[register]
        flop = point(cell)
        leaf = min(register_inputs[register]['leaves'],
                   key=lambda net: (min(manhattan(flop, p) for p in place_of(net) if p), net))
        peer = min(register_inputs[register]['peers'], key=lambda name: (manhattan(flop, point(name)), name))
        reset = routed.instances[peer][1]['RESET_B']
        output = [pin for pin in pins if new.is_output(master, pin)][0]
        register_nets[register] = new_net(('register', register))
        notes.append('# %s: %s' % (cell, register))
        edits.append(('connect', cell, 'D', register_inputs[register]['D'][0]))
        edits.append(('connect', cell, 'CLK', leaf))
        edits.append(('connect', cell, 'RESET_B', reset))
        edits.append(('connect', cell, output, register_nets[register]))

    for index, (endpoint, gates, result) in enumerate(plans):
        name, pin, routed_net, new_endpoint = endpoint
        for gate_index, (master, connections, output) in enumerate(gates):
            cell = choice[('gate', index, gate_index)]
            for input_pin, (kind, source) in sorted(connections.items()):
                if kind == 'gate':
                    net = new_net(('gate', index, source))
                elif kind == 'register':
                    net = register_nets[register_output[source]]
                else:
                    net = source
                edits.append(('connect', cell, input_pin, net))
            edits.append(('connect', cell, output, new_net(('gate', index, gate_index))))
        kind, source = result
        edits.append(('connect', name, pin, new_net(('gate', index, source)) if kind == 'gate' else source))

    # final proof on the patched netlist, the new registers renamed to their
    # spare flops
    instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    for action, cell, pin, net in edits:
        instances[cell][1][pin] = net
    patched = Netlist(None, library, instances=instances)
    renamed = dict(new.instances)
    for register, cell in register_cells.items():
        renamed[cell] = renamed.pop(register)
    reference = Netlist(None, library, instances=renamed)
    checks = [(name, pin, instances[name][1][pin], new_endpoint) for (name, pin, _, new_endpoint), *_ in plans]
    for register, cell in register_cells.items():
        master, pins = new.instances[register]
        for pin, net in sorted(pins.items()):
            if not new.is_output(master, pin):
                checks.append((cell, pin, instances[cell][1][pin], net))
    proofs = []
    for name, pin, patched_net, new_endpoint in checks:
        answer = prover.decide(patched, patched_net, reference, new_endpoint)
        proofs.append((name, pin, answer))
        if answer is not True:
            sys.exit('eco_spares: patched %s/%s is %s' % (
                name, pin, 'undecided' if answer is None else 'unlike the new netlist'))
    print('eco_spares: %d patched endpoints proved equal to the new netlist' % len(proofs))

    # patch file
    with open(options.patch, 'w') as patch:
        patch.write('# spare cell patch towards %s\n' % os.path.basename(options.new))
        for line in notes:
            patch.write(line + '\n')
        for index, (endpoint, gates, result) in enumerate(plans):
            used = ', '.join('%s %s' % (choice[('gate', index, gate_index)], gate[0])
                             for gate_index, gate in enumerate(gates))
            patch.write('# %s/%s: %s\n' % (endpoint[0], endpoint[1], used or 'rewired'))
        for action, cell, pin, net in edits:
            patch.write('%s %s %s %s\n' % (action, cell, pin, net))

    # report
    used = {choice[key] for key in choice}
    left = collections.Counter()
    for master, names in free.items():
        left[master] += sum(1 for name in names if name not in used)
    loads_of = collections.defaultdict(list)
    for action, cell, pin, net in edits:
        if not (cell in used and pin in library[instances[cell][0]]['outputs']):
            loads_of[net].append(cell)
    with open(options.report, 'w') as report:
        report.write('endpoints compared %d, differing %d, new registers %d\n' % (
            len(endpoints), len(differing), len(new_registers)))
        report.write('proofs of unchanged endpoints reaching changed registers: %d proved, %d refuted, %d undecided\n' % (
            results.count(True), len(refuted_endpoints), len(undecided_endpoints)))
        report.write('routed registers missing from the new netlist: %d\n' % len(missing))
        report.write('\nchanged endpoints\n')
        for name, pin, routed_net, new_endpoint in differing:
            report.write('  %s/%s (routed net %s)\n' % (name, pin, routed_net))
        for name in new_registers:
            report.write('  %s (new register)\n' % name)
        report.write('\npatch cells\n')
        report.write('  %-28s %-16s %-18s %-20s %s\n' % ('function', 'cell', 'spare', 'location (um)',
                                                       'distance to loads (um)'))
        rows = []
        for register, cell in register_cells.items():
            rows.append(('register %s' % register.split('.')[-1].split('$')[0], 'sg13g2_dfrbpq_1', cell))
        for index, (endpoint, gates, result) in enumerate(plans):
            label = '%s/%s' % (endpoint[0].split('.')[-1].split('$')[0], endpoint[1])
            for gate_index, gate in enumerate(gates):
                rows.append((label, gate[0], choice[('gate', index, gate_index)]))
        for label, master, cell in rows:
            output_net = [net for action, name, pin, net in edits
                          if name == cell and pin in library[master]['outputs']][0]
            distances = ' '.join('%s %.1f' % (load, manhattan(point(cell), point(load)))
                                 for load in loads_of[output_net])
            report.write('  %-28s %-16s %-18s (%7.1f, %7.1f)   %s\n' % (label, master, cell, *point(cell), distances))
        report.write('\nadded wire estimate %.1f um (half perimeter)\n' % length)
        report.write('\nproofs of the patched endpoints against the new netlist\n')
        for name, pin, answer in proofs:
            report.write('  %s/%s proved equal\n' % (name, pin))
        report.write('\nfree spares left by function (groups %d)\n' % len(spare_groups))
        for master in sorted(left):
            report.write('  %-16s %d of %d\n' % (master, left[master], len(free[master])))
    print(open(options.report).read(), end='')


if __name__ == '__main__':
    main()
