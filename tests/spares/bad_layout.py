#!/usr/bin/env python3
"""Write copies of a routed DEF and netlist that the spare check must refuse."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
from logic_match import read_netlist  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--def', dest='def_path', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--out-def', required=True)
parser.add_argument('--out-netlist', required=True)
parser.add_argument('--drop-group', action='append', default=[], help='spare group left out of both copies')
parser.add_argument('--edit', action='append', default=[], help='INSTANCE PIN NET, a pin moved onto another net')
parser.add_argument('--patch', help='connect and disconnect edits applied to the netlist')
arguments = parser.parse_args()

instances = read_netlist(arguments.netlist)
dropped = [re.compile(r'^%s_\d+$' % re.escape(group)) for group in arguments.drop_group]
for name in [name for name in instances if any(pattern.match(name) for pattern in dropped)]:
    del instances[name]

edits = []
if arguments.patch:
    for line in open(arguments.patch):
        words = line.split()
        if words and not words[0].startswith('#'):
            edits.append(words)
edits += [['connect'] + edit.split() for edit in arguments.edit]
for words in edits:
    if words[1] not in instances:
        raise SystemExit('%s is not in %s' % (words[1], arguments.netlist))
    pins = instances[words[1]][1]
    if words[0] == 'connect':
        pins[words[2]] = words[3]
    elif words[0] == 'disconnect':
        pins.pop(words[2], None)
    else:
        raise SystemExit('unknown edit %s' % ' '.join(words))

# plain pins as they are, bus pins gathered back into concatenations
with open(arguments.out_netlist, 'w') as stream:
    stream.write('module %s ();\n' % os.path.basename(arguments.out_netlist).split('.')[0])
    for name, (master, pins) in instances.items():
        buses = collections.defaultdict(dict)
        connections = []
        for pin, net in pins.items():
            match = re.match(r'^(\w+)\[(\d+)\]$', pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                connections.append('.%s(\\%s )' % (pin, net))
        for bus, bits in buses.items():
            nets = [bits.get(index, '') for index in range(max(bits), -1, -1)]
            connections.append('.%s({%s})' % (bus, ', '.join('\\%s ' % net for net in nets)))
        stream.write('%s \\%s (%s);\n' % (master, name, ', '.join(connections)))
    stream.write('endmodule\n')

with open(arguments.def_path) as source, open(arguments.out_def, 'w') as stream:
    inside = False
    for line in source:
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            inside = False
        elif inside:
            match = re.match(r'\s*-\s+(\S+)', line)
            if match and any(pattern.match(match.group(1)) for pattern in dropped):
                continue
        stream.write(line)
