"""Liberty and netlist reading, signatures by simulation and SAT proofs of net equality."""

import collections
import os
import random
import re
import subprocess
import threading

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
