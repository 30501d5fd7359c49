#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a new synthesis netlist.

Every net of both netlists gets a signature by bit-parallel simulation of
its combinational logic, with the outputs of registers, latches, clock gates,
pads and macros as the variables. Variables of the same instance and pin get
the same random values in both netlists, so a net of the new netlist whose
signature some routed net has is taken from the routed design. The input pins
of registers and macros whose nets differ are rewired to copies of the new
logic, and routed cells that then drive nothing are removed.
"""

import argparse
import collections
import os
import random
import subprocess
import threading
from concurrent.futures import ThreadPoolExecutor

import re
import sys

PATTERN_BLOCKS = 64
BLOCK_BITS = 1024
# The patterns come in blocks of different ones density (an AND or an OR of
# up to five random words), so that terms which need many inputs at one value,
# such as a counter at its last state, are reached as well.
DENSITIES = (('and', 1), ('and', 1), ('and', 2), ('or', 2), ('and', 3), ('or', 3), ('and', 5), ('or', 5))


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {'inputs': set(), 'outputs': {}, 'state': False})
                pin = None
            elif cell is not None:
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or 'clock_gating_integrated_cell' in line:
                    cell['state'] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pin:
                    if match.group(1) == 'output':
                        cell['outputs'].setdefault(pin, None)
                    else:
                        cell['inputs'].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell['outputs'][pin] = match.group(1)
    return cells


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'^module\s.*?^endmodule', text, re.M | re.S).group(0)
    instances = {}
    name_pattern = r'(\\\S+|[\w$\[\].]+)'
    for match in re.finditer(r'^\s*([A-Za-z_]\w*)\s+' + name_pattern + r'\s*\((.*?)\);', module, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)', body):
            pin, net = pin_match.groups()
            if net.startswith('{'):
                bits = [bit.strip() for bit in net[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit.lstrip('\\')
            elif net:
                pins[pin] = net.lstrip('\\')
        instances[name.lstrip('\\')] = (master, pins)
    return instances


class Netlist:
    def __init__(self, path, library, instances=None):
        self.instances = read_netlist(path) if instances is None else instances
        self.library = library
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        if master.startswith('RM_'):
            return '_DOUT' in pin
        cell = self.library.get(master)
        return cell is not None and pin in cell['outputs']

    def is_anchor(self, master):
        if master.startswith('RM_') or 'IOPad' in master:
            return True
        cell = self.library.get(master)
        return cell is None or cell['state']


def compile_function(expression):
    code = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    pins = sorted(set(re.findall(r'[A-Za-z_]\w*', code)), key=len, reverse=True)
    if code.strip() in ('0', '1'):
        return pins, eval('lambda values, mask: %s' % ('mask' if code.strip() == '1' else '0'))
    for pin in pins:
        code = re.sub(r'\b%s\b' % pin, 'values["%s"]' % pin, code)
    return pins, eval('lambda values, mask: (%s) & mask' % code)


class Simulator:
    def __init__(self, library):
        self.library = library
        self.mask = (1 << (PATTERN_BLOCKS * BLOCK_BITS)) - 1
        self.functions = {}
        for master, cell in library.items():
            for pin, expression in cell['outputs'].items():
                if expression and not cell['state']:
                    self.functions[(master, pin)] = compile_function(expression)

        self.block_masks = []
        block = (1 << BLOCK_BITS) - 1
        for kind in range(len(DENSITIES)):
            mask = 0
            for index in range(kind, PATTERN_BLOCKS, len(DENSITIES)):
                mask |= block << (index * BLOCK_BITS)
            self.block_masks.append(mask)

    def variable(self, key):
        generator = random.Random(key)
        words = [generator.getrandbits(PATTERN_BLOCKS * BLOCK_BITS) for _ in range(5)]
        value = 0
        for (operator, count), mask in zip(DENSITIES, self.block_masks):
            combined = words[0]
            for word in words[1:count]:
                combined = combined & word if operator == 'and' else combined | word
            value |= combined & mask
        return value

    def signatures(self, netlist, fixed=None):
        values = dict(fixed or {})
        stack = list(netlist.driver) + [net for net in netlist.loads if net not in netlist.driver]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                values[net] = self.variable('free:' + net)
                stack.pop()
                continue
            name, pin = source
            master, pins = netlist.instances[name]
            function = self.functions.get((master, pin))
            if netlist.is_anchor(master) or function is None:
                values[net] = self.variable(name + '/' + pin)
                stack.pop()
                continue
            inputs, evaluate = function
            waiting = [pins[input_pin] for input_pin in inputs if pins.get(input_pin) not in values]
            if waiting:
                stack.extend(waiting)
                continue
            values[net] = evaluate({input_pin: values[pins[input_pin]] for input_pin in inputs}, self.mask)
            stack.pop()
        return values


class Prover:
    """Proves two nets equal by SAT on their cones, the anchors shared by name."""

    def __init__(self, library, solver, workdir, time_limit):
        self.solver = solver
        self.time_limit = time_limit
        self.lock = threading.Lock()
        self.workdir = workdir
        self.tables = {}
        self.queries = 0
        self.proved = 0
        self.refuted = 0
        self.undecided = 0
        self.skipped = 0
        for master, cell in library.items():
            for pin, expression in cell['outputs'].items():
                if expression and not cell['state']:
                    inputs, evaluate = compile_function(expression)
                    rows = []
                    for row in range(1 << len(inputs)):
                        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                        rows.append((row, evaluate(values, 1)))
                    self.tables[(master, pin)] = (inputs, rows)

    def encode(self, netlist, net, variables, clauses, tag):
        stack = [net]
        while stack:
            net = stack.pop()
            if (tag, net) in variables:
                continue
            source = netlist.driver.get(net)
            key = None
            if source is None:
                key = 'free:%s:%s' % (tag, net)
            else:
                name, pin = source
                master, pins = netlist.instances[name]
                table = self.tables.get((master, pin))
                if netlist.is_anchor(master) or table is None:
                    key = name + '/' + pin
            if key is not None:
                variables[(tag, net)] = variables.setdefault(key, len(variables) + 1)
                continue
            inputs, rows = table
            missing = [pins[input_pin] for input_pin in inputs if (tag, pins[input_pin]) not in variables]
            if missing:
                stack.append(net)
                stack.extend(missing)
                continue
            if rows == [(0, 0), (1, 1)]:
                variables[(tag, net)] = variables[(tag, pins[inputs[0]])]
                continue
            output = variables[(tag, net)] = len(variables) + 1
            literals = [variables[(tag, pins[input_pin])] for input_pin in inputs]
            for row, value in rows:
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                clause.append(output if value else -output)
                clauses.append(clause)

    def equal(self, routed, routed_net, new, new_net, inverted=False, largest=None):
        variables = {}
        clauses = []
        self.encode(routed, routed_net, variables, clauses, 'r')
        self.encode(new, new_net, variables, clauses, 'n')
        left = variables[('r', routed_net)]
        right = variables[('n', new_net)] * (-1 if inverted else 1)
        if left == right:
            self.proved += 1
            return True
        if largest is not None and len(clauses) > largest:
            with self.lock:
                self.skipped += 1
            return False
        clauses.append([left, right])
        clauses.append([-left, -right])
        with self.lock:
            self.queries += 1
            path = os.path.join(self.workdir, 'query%d.cnf' % self.queries)
        with open(path, 'w') as cnf:
            cnf.write('p cnf %d %d\n' % (len(variables) + 1, len(clauses)))
            cnf.write(''.join(' '.join(map(str, clause)) + ' 0\n' for clause in clauses))
        try:
            answer = subprocess.run([self.solver, path], capture_output=True, text=True,
                                    timeout=self.time_limit).stdout.split()
        except subprocess.TimeoutExpired:
            answer = []
        os.remove(path)
        if answer[:1] == ['unsat']:
            self.proved += 1
            return True
        if answer[:1] == ['sat']:
            self.refuted += 1
        else:
            self.undecided += 1
        return False


def reaches(netlist, prefix):
    """Nets whose cone holds an anchor of the given unit."""
    flags = {}
    for start in list(netlist.driver) + list(netlist.loads):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in flags:
                stack.pop()
                continue
            source = netlist.driver.get(net)
            if source is None:
                flags[net] = False
                stack.pop()
                continue
            name, pin = source
            master, pins = netlist.instances[name]
            if netlist.is_anchor(master):
                flags[net] = name.startswith(prefix)
                stack.pop()
                continue
            inputs = [other for input_pin, other in pins.items() if not netlist.is_output(master, input_pin)]
            waiting = [other for other in inputs if other not in flags]
            if waiting:
                stack.extend(waiting)
                continue
            flags[net] = any(flags[other] for other in inputs)
            stack.pop()
    return flags


class Patched:
    """The routed netlist under edit, kept as instances and pin nets."""

    def __init__(self, routed):
        self.library = routed.library
        self.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}

    def add(self, name, master):
        if name in self.instances:
            sys.exit('eco_patch: %s is in the design already' % name)
        self.instances[name] = (master, {})

    def connect(self, name, pin, net):
        self.instances[name][1][pin] = net

    def netlist(self):
        return Netlist(None, self.library, instances=self.instances)


def sweep(netlist, kept_cells, idle):
    """Removes logic cells whose outputs drive nothing, until none is left.

    Cells that drove nothing in the routed design already (idle) stay.
    """
    removed = 0
    while True:
        netlist.index()
        dead = []
        for name, (master, pins) in netlist.instances.items():
            if netlist.is_anchor(master) or master not in netlist.library or kept_cells.match(name) or name in idle:
                continue
            outputs = [net for pin, net in pins.items() if netlist.is_output(master, pin)]
            if outputs and all(not netlist.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            del netlist.instances[name]
        removed += len(dead)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed design')
    parser.add_argument('--new', required=True, help='synthesis netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--placement', help='DEF of the routed design, for the nearest of equal nets')
    parser.add_argument('--unit', required=True, action='append',
                        help='start of the names of a changed unit\'s registers; may be given more than once')
    parser.add_argument('--touch', action='append', default=[],
                        help='start of the names of further registers whose logic changed; endpoints that reach them are proved')
    parser.add_argument('--prefix', default='eco13_', help='start of the names of cells copied from the new netlist')
    parser.add_argument('--solver', default='yices-sat')
    parser.add_argument('--time-limit', type=float, default=5.0, help='seconds a proof may take')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--largest-proof', type=int, default=20000,
                        help='clauses above which a shared net is not tried; the logic is copied instead')
    parser.add_argument('--keep', default=r'(scan_enable_|scan_in_|divider_branch_|clock_trim|clkbuf_)',
                        help='names of cells never removed')
    parser.add_argument('--reuse', action='store_true', help='reuse routed nets of equal signature inside copied cones')
    parser.add_argument('--work', required=True, help='folder for the solver queries')
    parser.add_argument('--patch', required=True, help='edits for the layout script')
    parser.add_argument('--report', required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(50000)
    os.makedirs(options.work, exist_ok=True)
    kept_cells = re.compile(options.keep)

    library = read_liberty(options.lib)
    routed = Netlist(options.routed, library)
    new = Netlist(options.new, library)
    simulator = Simulator(library)
    new_values = simulator.signatures(new)
    print('eco_patch: %d routed and %d new instances read' % (len(routed.instances), len(new.instances)))

    locations = {}
    if options.placement:
        in_components = False
        for line in open(options.placement):
            if line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    locations[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))

    def span(net, near):
        name = routed.driver[net][0]
        if name not in locations or near not in locations:
            return 0
        (x0, y0), (x1, y1) = locations[name], locations[near]
        return abs(x0 - x1) + abs(y0 - y1)

    # registers that the new design lacks go, and so does the logic left
    # driving nothing once the endpoints are rewired
    idle = set()
    for name, (master, pins) in routed.instances.items():
        outputs = [net for pin, net in pins.items() if routed.is_output(master, pin)]
        if outputs and all(not routed.loads.get(net) for net in outputs):
            idle.add(name)
    patched = Patched(routed)
    removed_registers = [name for name, (master, _) in routed.instances.items()
                         if routed.is_anchor(master) and master in library and library[master]['state']
                         and name not in new.instances and not re.match(r'(scan_lockup_|.*_tie$)', name)]
    for name in removed_registers:
        del patched.instances[name]
    current = patched.netlist()

    # endpoints against the new netlist
    # An endpoint keeps its logic where the signatures agree and, should
    # either cone reach the changed unit, the two are proved equal. An
    # undecided proof counts as a difference, which costs only a copy.
    current_values = simulator.signatures(current)
    touched = tuple(options.unit + options.touch)
    current_touch = reaches(current, touched)
    new_touch = reaches(new, touched)
    prover = Prover(library, options.solver, options.work, options.time_limit)
    endpoints = []
    new_registers = []
    for name in sorted(new.instances):
        master, pins = new.instances[name]
        if not new.is_anchor(master) or master not in library and not master.startswith('RM_'):
            continue
        if name not in current.instances:
            new_registers.append(name)
            continue
        current_pins = current.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                continue
            if pin not in current_pins:
                sys.exit('eco_patch: pin %s/%s is missing from the routed design' % (name, pin))
            endpoints.append((name, pin, current_pins[pin], net))

    def endpoint_changed(endpoint):
        name, pin, current_net, new_net = endpoint
        if current_values.get(current_net) != new_values[new_net]:
            return True
        if current_touch.get(current_net) or new_touch.get(new_net):
            return not prover.equal(current, current_net, new, new_net)
        return False

    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        changes = list(pool.map(endpoint_changed, endpoints))
    differing = [endpoint for endpoint, change in zip(endpoints, changes) if change]
    print('eco_patch: %d of %d endpoints differ (%d proofs, %d undecided)' % (
        len(differing), len(endpoints), prover.queries, prover.undecided))

    # the rest: cones copied from the new netlist
    current_by_value = collections.defaultdict(list)
    current_clocks = set()
    for name, (master, pins) in current.instances.items():
        for pin in ('CLK', 'GATE_N', 'A_CLK', 'B_CLK'):
            if pin in pins and current.is_anchor(master):
                current_clocks.add(pins[pin])
    for net, value in current_values.items():
        if net in current.driver:
            current_by_value[value].append(net)
    copies = {}
    copied = []
    counter = [0]

    def current_net(net, value, near, inverted=False):
        for candidate in sorted(current_by_value.get(value, []),
                                key=lambda other: (span(other, near) if other in routed.driver else 0, other))[:2]:
            if candidate in current_clocks:
                continue
            if prover.equal(current, candidate, new, net, inverted, largest=options.largest_proof):
                return candidate
        return None

    # A copied cell takes the name of the unit whose endpoint it serves, so
    # the cells of the changed unit stay under its name.
    scope = ['']

    def unit_scope(name):
        for unit in options.unit:
            if name.startswith(unit):
                return unit
        return ''

    def copy_cell(master, connections):
        counter[0] += 1
        cell = scope[0] + options.prefix + str(counter[0])
        patched.add(cell, master)
        copied.append(cell)
        for pin, net in connections.items():
            patched.connect(cell, pin, net)
        return cell

    # A cone is copied as the new netlist has it, down to registers, macros
    # and pads, which are taken from the routed design by name. Routed nets
    # of equal signature are reused only with --reuse: a signature of 64
    # random patterns can miss a rare difference.
    def anchor_net(net):
        source = new.driver.get(net)
        if source is None:
            return None
        name, pin = source
        master = new.instances[name][0]
        if not new.is_anchor(master) or name not in current.instances:
            return None
        routed_net = current.instances[name][1].get(pin)
        if routed_net is None:
            sys.exit('eco_patch: pin %s/%s is missing from the routed design' % (name, pin))
        return routed_net

    def resolve(net, near):
        value = new_values[net]
        if net in copies:
            return copies[net]
        found = anchor_net(net)
        if found is not None:
            return found
        if not options.reuse:
            return copy_cone(net, near)
        if value in (0, simulator.mask):
            master, pin = ('sg13g2_tiehi', 'L_HI') if value else ('sg13g2_tielo', 'L_LO')
            cell = copy_cell(master, {})
            patched.connect(cell, pin, cell + '_' + pin)
            return cell + '_' + pin
        found = current_net(net, value, near)
        if found is not None:
            return found
        inverse = current_net(net, simulator.mask & ~value, near, inverted=True)
        if inverse is not None:
            cell = copy_cell('sg13g2_inv_1', {'A': inverse})
            patched.connect(cell, 'Y', cell + '_Y')
            copies[net] = cell + '_Y'
            return copies[net]
        return copy_cone(net, near)

    def copy_cone(net, near):
        source = new.driver.get(net)
        if source is None:
            sys.exit('eco_patch: new net %s has no driver and no routed equal' % net)
        name, pin = source
        master, pins = new.instances[name]
        if new.is_anchor(master):
            sys.exit('eco_patch: output %s/%s of a register matches no net of the edited design' % (name, pin))
        cell = copy_cell(master, {})
        copies[net] = cell + '_' + pin
        patched.connect(cell, pin, copies[net])
        for input_pin, input_net in sorted(pins.items()):
            if not new.is_output(master, input_pin):
                patched.connect(cell, input_pin, resolve(input_net, near))
        return copies[net]

    # new registers first, so that any cone may reach their outputs
    for name in new_registers:
        master, pins = new.instances[name]
        patched.add(name, master)
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                copies[net] = name + '_' + pin
                patched.connect(name, pin, copies[net])

    built = collections.Counter()
    for name, pin, current_pin_net, net in differing:
        scope[0] = unit_scope(name)
        before = counter[0]
        patched.connect(name, pin, resolve(net, name))
        built[unit_of(name)] += counter[0] - before

    # inputs of the new registers, built near the routed register whose name shares the
    # longest start with their own; a clock pin takes a routed leaf of the
    # same clock, which the clock step moves to the nearest one
    routed_registers = sorted(name for name, (master, _) in routed.instances.items() if routed.is_anchor(master))
    for name in new_registers:
        master, pins = new.instances[name]
        near = max(routed_registers, key=lambda other: (len(os.path.commonprefix([name, other])), other))
        scope[0] = unit_scope(name)
        before = counter[0]
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                continue
            if pin in ('CLK', 'GATE_N'):
                leaves = [other for other in current_by_value.get(new_values[net], []) if other in current_clocks]
                if not leaves:
                    sys.exit('eco_patch: no clock net for %s/%s' % (name, pin))
                patched.connect(name, pin, min(leaves, key=lambda other: (span(other, near), other)))
            else:
                patched.connect(name, pin, resolve(net, near))
        built[unit_of(name)] += counter[0] - before
    final = patched.netlist()
    removed_logic = sweep(final, kept_cells, idle)

    # A removed register whose output still reaches live logic does so
    # without effect, since every endpoint that it reaches was proved equal to
    # the new design with that output free. Such loads are tied low.
    tied = 0
    for name in removed_registers:
        for pin, net in routed.instances[name][1].items():
            if not routed.is_output(routed.instances[name][0], pin):
                continue
            for load, load_pin in final.loads.get(net, []):
                if load_pin in ('SCD', 'SCE'):
                    continue
                scope[0] = unit_scope(load)
                cell = copy_cell('sg13g2_tielo', {})
                patched.connect(cell, 'L_LO', cell + '_L_LO')
                patched.connect(load, load_pin, cell + '_L_LO')
                tied += 1
    final = patched.netlist()
    removed_logic += sweep(final, kept_cells, idle)
    final.index()
    print('eco_patch: %d copied cells, %d routed logic cells left driving nothing' % (len(copied), removed_logic))

    # patch for the layout script: one Tcl list a line
    def reference_of(net):
        if net in routed.driver or net in routed.loads:
            return 'routed %s' % net
        name, pin = final.driver[net]
        return 'new %s/%s' % (name, pin)

    removed = sorted(name for name in routed.instances if name not in final.instances)
    added = [name for name in final.instances if name not in routed.instances]
    rewires = []
    for name, (master, pins) in sorted(final.instances.items()):
        if name not in routed.instances:
            continue
        old_pins = routed.instances[name][1]
        for pin, net in sorted(pins.items()):
            if not final.is_output(master, pin) and old_pins.get(pin) != net:
                rewires.append((name, pin, net))
    with open(options.patch, 'w') as patch:
        for name in removed:
            patch.write('remove {%s}\n' % name)
        for name in added:
            master, pins = final.instances[name]
            connections = ' '.join('%s {%s}' % (pin, reference_of(net)) for pin, net in sorted(pins.items())
                                   if not final.is_output(master, pin))
            patch.write('add {%s} %s {%s}\n' % (name, master, connections))
        for name, pin, net in rewires:
            patch.write('rewire {%s} %s {%s}\n' % (name, pin, reference_of(net)))

    added_registers = sum(1 for name in added if final.is_anchor(final.instances[name][0]))
    outside = collections.Counter(unit_of(name) for name, pin, _ in rewires)
    with open(options.report, 'w') as report:
        report.write('endpoints unlike the new netlist: %d of %d\n' % (len(differing), len(endpoints)))
        report.write('cells added %d (%d registers), removed %d (%d registers)\n' % (
            len(added), added_registers, len(removed), len(removed_registers)))
        for unit in options.unit:
            report.write('cells added under %s: %d\n' % (unit.rstrip('.'), sum(1 for name in added if name.startswith(unit))))
        report.write('cells removed with no name of a unit: %d\n' % sum(1 for name in removed if '.' not in name))
        report.write('pins rewired on routed cells: %d, of which %d tied low behind removed registers\n' % (
            len(rewires), tied))
        report.write('equalities proved %d, refuted %d, undecided %d, by %d solver runs; %d too large to try\n' % (
            prover.proved, prover.refuted, prover.undecided, prover.queries, prover.skipped))
        report.write('by unit: pins rewired, cells copied\n')
        for unit_name in sorted(set(outside) | set(built)):
            report.write('  %s %d %d\n' % (unit_name, outside[unit_name], built[unit_name]))
    print(open(options.report).read(), end='')


def unit_of(name):
    parts = re.split(r'\.', re.sub(r'\[.*', '', name))
    return '.'.join(parts[:3]) if len(parts) > 2 else name


if __name__ == '__main__':
    main()
