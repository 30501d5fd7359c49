#!/usr/bin/env python3
"""Checks the spare cells of a layout against the spare plan.

Without an ECO layout the spares of the base layout must all be unused and
tied. With one, the spares that its patch names must be the ones in use, and
every other spare must still be tied.
"""

import argparse
import bisect
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logic_match import read_liberty, read_netlist  # noqa: E402

# settings
# The 9 by 9 lattice at 248 um loses its points under the bank row, the
# forwarding ways and the link memory, which leaves 64 groups.
GROUPS = 64
# The plan bounds the distance from any point of a core row to the nearest
# group centre (Floorplan, Spare cells).
REACH_BOUND = 291.0

SPARE = re.compile(r'^(spare_\d+_\d+)_(\d+)$')


def tcl_words(text):
    words = []
    depth = 0
    word = ''
    for char in text:
        if char == '{':
            if depth:
                word += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ''
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ''
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name in ('spare_mix', 'spare_tied_high', 'spare_tie_low', 'spare_tie_high', 'spare_tie_fanout'):
        match = re.search(r'^set %s\s+' % name, text, re.M)
        if not match:
            sys.exit('spare_check: %s is not set in %s' % (name, path))
        rest = text[match.end():]
        if rest.startswith('{'):
            depth = 0
            for end, char in enumerate(rest):
                depth += {'{': 1, '}': -1}.get(char, 0)
                if depth == 0:
                    break
            settings[name] = tcl_words(rest[:end + 1])[0]
        else:
            settings[name] = rest.split()[0]
    words = tcl_words(settings['spare_mix'])
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    words = tcl_words(settings['spare_tied_high'])
    tied_high = {words[index]: set(tcl_words(words[index + 1])) for index in range(0, len(words), 2)}
    return mix, tied_high, settings['spare_tie_high'], settings['spare_tie_low'], int(settings['spare_tie_fanout'])


def read_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro and macro not in sizes:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = None
    rows = []
    components = {}
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('ROW '):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+\+\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', line)
            if match and SPARE.match(match.group(1).replace('\\', '')):
                name, master, status, x, y, orient = match.groups()
                components[name.replace('\\', '')] = (master, status, int(x), int(y), orient)
    if units is None or not rows:
        sys.exit('spare_check: %s holds no units or rows' % path)
    return units, rows, components


class Layout:
    def __init__(self, label, def_path, netlist_path, library):
        self.label = label
        self.library = library
        self.units, self.rows, self.components = read_def(def_path)
        self.instances = read_netlist(netlist_path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = library.get(master, {}).get('outputs', {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.groups = collections.defaultdict(list)
        for name in self.instances:
            match = SPARE.match(name)
            if match:
                self.groups[match.group(1)].append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the base layout')
    parser.add_argument('--netlist', required=True, help='netlist of the base layout')
    parser.add_argument('--eco-def', help='DEF of a layout changed in metal only')
    parser.add_argument('--eco-netlist')
    parser.add_argument('--patch', help='edits that made the ECO layout')
    parser.add_argument('--settings', required=True, help='flow settings holding the spare mix')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--lef', required=True, help='cell LEF, for the cell centres')
    options = parser.parse_args()
    eco = [options.eco_def, options.eco_netlist, options.patch]
    if any(eco) and not all(eco):
        sys.exit('spare_check: an ECO layout needs its DEF, netlist and patch')

    library = read_liberty(options.lib)
    sizes = read_sizes(options.lef)
    mix, tied_high, tie_high, tie_low, tie_fanout = read_settings(options.settings)
    for master in list(mix) + [tie_high, tie_low]:
        if master not in library:
            sys.exit('spare_check: %s of the spare mix is not in the library' % master)
    misses = []

    def miss(text):
        misses.append(text)
        print('miss ' + text)

    # one group of the plan
    def level(master, pin):
        return 'high' if pin in tied_high.get(master, ()) else 'low'

    tied = collections.Counter()
    for master, count in mix.items():
        for pin in library[master]['inputs']:
            tied[level(master, pin)] += count
    group_mix = dict(mix)
    group_mix[tie_high] = group_mix.get(tie_high, 0) + -(-tied['high'] // tie_fanout)
    group_mix[tie_low] = group_mix.get(tie_low, 0) + -(-tied['low'] // tie_fanout)
    group_size = sum(group_mix.values())
    print('plan: %d groups of %d cells, %s' % (
        GROUPS, group_size, ', '.join('%s %d' % item for item in sorted(group_mix.items()))))

    def tie_level(layout, net, group):
        source = layout.driver.get(net)
        if source is None:
            return None
        name, pin = source
        match = SPARE.match(name)
        if not match or match.group(1) != group:
            return None
        master = layout.instances[name][0]
        return {tie_high: 'high', tie_low: 'low'}.get(master)

    def unused(layout, name):
        master, pins = layout.instances[name]
        group = SPARE.match(name).group(1)
        for pin, net in pins.items():
            if pin in library[master]['outputs']:
                if layout.loads.get(net):
                    return False
            elif tie_level(layout, net, group) is None:
                return False
        return True

    # count, mix, placement and ties
    def check_layout(layout, allowed_used):
        label = layout.label
        placed = set(layout.components)
        named = set(name for members in layout.groups.values() for name in members)
        for name in sorted(named - placed):
            miss('%s: %s is in the netlist but not placed in the DEF' % (label, name))
        for name in sorted(placed - named):
            miss('%s: %s is placed in the DEF but not in the netlist' % (label, name))
        if len(layout.groups) != GROUPS:
            miss('%s: %d spare groups, the plan has %d' % (label, len(layout.groups), GROUPS))
        totals = collections.Counter()
        for group, members in sorted(layout.groups.items()):
            found = collections.Counter(layout.instances[name][0] for name in members)
            totals.update(found)
            if found != collections.Counter(group_mix):
                differing = sorted(master for master in set(found) | set(group_mix)
                                   if found[master] != group_mix.get(master, 0))
                miss('%s: group %s holds %s, the plan %s' % (
                    label, group, ', '.join('%s %d' % (master, found[master]) for master in differing),
                    ', '.join('%s %d' % (master, group_mix.get(master, 0)) for master in differing)))
        for master in sorted(set(totals) | set(group_mix)):
            expected = GROUPS * group_mix.get(master, 0)
            if totals[master] != expected:
                miss('%s: %d %s in all, the plan has %d' % (label, totals[master], master, expected))
        for name in sorted(named & placed):
            master, status = layout.components[name][:2]
            if master != layout.instances[name][0]:
                miss('%s: %s is a %s in the DEF and a %s in the netlist' % (
                    label, name, master, layout.instances[name][0]))
            if status != 'FIXED':
                miss('%s: %s is %s, not fixed' % (label, name, status))
        print('%s: %d groups, %d spare cells, %s' % (
            label, len(layout.groups), sum(totals.values()), ', '.join('%s %d' % item for item in sorted(totals.items()))))

        # Every input of an unused spare sits on a tie net of its own group
        # at the level of the plan, and no tie net drives more than the
        # fanout limit.
        used = []
        for group, members in sorted(layout.groups.items()):
            for name in sorted(members, key=lambda member: int(SPARE.match(member).group(2))):
                master, pins = layout.instances[name]
                if master in (tie_high, tie_low):
                    for pin, net in pins.items():
                        if len(layout.loads.get(net, [])) > tie_fanout:
                            miss('%s: tie net %s drives %d inputs, more than %d' % (
                                label, net, len(layout.loads[net]), tie_fanout))
                    continue
                if name in allowed_used and not unused(layout, name):
                    used.append(name)
                    continue
                for pin in sorted(library[master]['inputs']):
                    net = pins.get(pin)
                    want = level(master, pin)
                    if net is None:
                        miss('%s: %s/%s is open, not tied %s' % (label, name, pin, want))
                    elif tie_level(layout, net, group) != want:
                        miss('%s: %s/%s is on %s, not a tie %s net of %s' % (label, name, pin, net, want, group))
                for pin, net in pins.items():
                    if pin in library[master]['outputs'] and layout.loads.get(net):
                        miss('%s: %s/%s drives %s' % (label, name, pin, net))
        return used

    # reach from the rows
    # Along a row the distance to the nearest centre is the lower envelope
    # of one V per centre, so its largest value is found exactly at the
    # segment ends and at the crossing points between centres.
    def reach(layout):
        units = layout.units
        centres = []
        for group, members in sorted(layout.groups.items()):
            points = []
            for name in members:
                if name not in layout.components:
                    continue
                master, status, x, y, orient = layout.components[name]
                if master not in sizes:
                    sys.exit('spare_check: no size of %s in the LEF' % master)
                width, height = sizes[master]
                points.append((x / units + width / 2, y / units + height / 2))
            if points:
                centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), group))
        if not centres:
            miss('%s: no spare group is placed' % layout.label)
            return
        centres.sort()
        xs = [centre[0] for centre in centres]
        heights = sorted({row[1] for row in layout.rows})
        height = min(b - a for a, b in zip(heights, heights[1:])) / units if len(heights) > 1 else 0.0
        worst = (-1.0, None)
        for x0, y0, count, repeat, step in layout.rows:
            left = x0 / units
            right = (x0 + count * step) / units
            for y in (y0 / units, y0 / units + height):
                offsets = [abs(y - cy) for cx, cy, group in centres]
                prefix = []
                best = float('inf')
                for (cx, cy, group), offset in zip(centres, offsets):
                    best = min(best, offset - cx)
                    prefix.append(best)
                suffix = [0.0] * len(centres)
                best = float('inf')
                for index in range(len(centres) - 1, -1, -1):
                    best = min(best, offsets[index] + centres[index][0])
                    suffix[index] = best
                breaks = [left] + [x for x in xs if left < x < right] + [right]
                for start, end in zip(breaks, breaks[1:]):
                    index = bisect.bisect_right(xs, start)
                    rising = prefix[index - 1] if index else float('inf')
                    falling = suffix[index] if index < len(centres) else float('inf')
                    candidates = [start, end]
                    if rising != float('inf') and falling != float('inf'):
                        candidates.append(min(end, max(start, (falling - rising) / 2)))
                    for x in candidates:
                        distance = min(x + rising, falling - x)
                        if distance > worst[0]:
                            worst = (distance, (x, y))
        distance, (x, y) = worst
        print('%s: farthest row point (%.1f, %.1f) is %.1f um from the nearest group centre, bound %.1f um' % (
            layout.label, x, y, distance, REACH_BOUND))
        if distance > REACH_BOUND:
            miss('%s: row point (%.1f, %.1f) is %.1f um from the nearest group centre, more than %.1f um' % (
                layout.label, x, y, distance, REACH_BOUND))

    base = Layout('base', options.def_path, options.netlist, library)
    check_layout(base, set())
    reach(base)

    if options.patch:
        named = set()
        for number, line in enumerate(open(options.patch), 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if not (words[0] == 'connect' and len(words) == 4 or words[0] == 'disconnect' and len(words) == 3):
                miss('patch line %d is not an edit: %s' % (number, line.strip()))
                continue
            if SPARE.match(words[1]):
                named.add(words[1])
        layout = Layout('eco', options.eco_def, options.eco_netlist, library)
        spares = {name for members in layout.groups.values() for name in members
                  if layout.instances[name][0] not in (tie_high, tie_low)}
        used = check_layout(layout, spares)
        reach(layout)
        named_cells = {name for name in named if name in layout.instances
                       and layout.instances[name][0] not in (tie_high, tie_low)}
        for name in sorted(set(used) - named_cells):
            miss('eco: %s is in use but the patch does not name it' % name)
        for name in sorted(named_cells - set(used)):
            miss('eco: %s is named by the patch but not in use' % name)
        for name in sorted(named - set(layout.instances)):
            miss('eco: %s named by the patch is not in the layout' % name)
        print('eco: spares in use %d' % len(used))
        for name in used:
            print('  %-16s %s' % (name, layout.instances[name][0]))
        left = collections.Counter(layout.instances[name][0] for name in spares - set(used))
        print('eco: spares left %s' % ', '.join('%s %d' % item for item in sorted(left.items())))

    if misses:
        print('spare_check: misses %d' % len(misses))
        sys.exit(1)
    print('spare_check: no misses')


if __name__ == '__main__':
    main()
