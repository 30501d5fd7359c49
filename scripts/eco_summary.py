#!/usr/bin/env python3
"""Figures of an ECO layout against the layout it started from."""

import argparse
import re
import sys

FILL = re.compile(r'sg13g2_(fill|decap|Filler)')


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith('COMPONENTS'):
            section = 'components'
            continue
        if line.startswith('END COMPONENTS'):
            section = None
            continue
        if line.startswith('NETS') and not line.startswith('NETSs'):
            section = 'nets'
            continue
        if line.startswith('END NETS'):
            if current is not None:
                nets[current] = ''.join(text)
            section = None
            continue
        if section == 'components':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?',
                             line)
            if match:
                name, master, status, x, y, orient = match.groups()
                components[name.replace('\\', '')] = (master, (x, y, orient))
        elif section == 'nets':
            match = re.match(r'\s*-\s+(\S+)', line)
            if match:
                if current is not None:
                    nets[current] = ''.join(text)
                current = match.group(1).replace('\\', '')
                text = []
            text.append(line.strip())
    return components, nets


def scene_slacks(path):
    """Worst setup and hold slack of each scene in a scene report."""
    result = {}
    scene = None
    kind = None
    for line in open(path):
        match = re.match(r'scene (\S+)', line)
        if match:
            scene = match.group(1)
            result[scene] = [None, None]
            continue
        if line.startswith('max_delay/setup'):
            kind = 0
        elif line.startswith('min_delay/hold'):
            kind = 1
        match = re.search(r'(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$', line)
        if match and scene is not None and kind is not None:
            value = float(match.group(1))
            if result[scene][kind] is None or value < result[scene][kind]:
                result[scene][kind] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--eco-def', required=True)
    parser.add_argument('--before', required=True, help='scene report of the start layout')
    parser.add_argument('--after', required=True, help='scene report of the ECO layout')
    parser.add_argument('--unit', required=True, help='instance name start of the changed unit')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    base_cells, base_nets = read_def(options.base_def)
    eco_cells, eco_nets = read_def(options.eco_def)
    if not base_cells or not eco_cells:
        sys.exit('eco_summary: no components read')

    def counted(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}
    base = counted(base_cells)
    eco = counted(eco_cells)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][1] != base[name][1]]
    rerouted = [name for name in eco_nets if name not in base_nets or eco_nets[name] != base_nets[name]]
    before = scene_slacks(options.before)
    after = scene_slacks(options.after)

    def outside(names):
        return sum(1 for name in names if not name.startswith(options.unit))

    with open(options.out, 'w') as out:
        out.write('cells added %d (%d outside %s)\n' % (len(added), outside(added), options.unit.rstrip('.')))
        out.write('cells removed %d (%d outside)\n' % (len(removed), outside(removed)))
        out.write('cells resized %d (%d outside)\n' % (len(resized), outside(resized)))
        out.write('cells moved %d (%d outside)\n' % (len(moved), outside(moved)))
        out.write('nets rerouted %d of %d\n' % (len(rerouted), len(eco_nets)))
        out.write('fill cells %d before, %d after\n' % (len(base_cells) - len(base), len(eco_cells) - len(eco)))
        out.write('worst slack by scene (ns): setup before, after; hold before, after\n')
        for scene in after:
            setup_before, hold_before = before.get(scene, [None, None])
            setup_after, hold_after = after[scene]
            out.write('  %-14s %7s %7s   %7s %7s\n' % (
                scene, *('%.3f' % value if value is not None else '-'
                         for value in (setup_before, setup_after, hold_before, hold_after))))
        out.write('names in %s and %s\n' % (options.out.replace('summary.rpt', 'added.txt'),
                                           options.out.replace('summary.rpt', 'removed.txt')))
        for name in resized[:20]:
            out.write('resized: %s %s -> %s\n' % (name, base[name][0], eco[name][0]))
        for name in moved[:20]:
            out.write('moved: %s\n' % name)
    for kind, names in (('added', added), ('removed', removed)):
        with open(options.out.replace('summary.rpt', kind + '.txt'), 'w') as listing:
            listing.writelines(name + '\n' for name in sorted(names))
    print(open(options.out).read(), end='')


if __name__ == '__main__':
    main()
