#!/usr/bin/env python3
"""A DEF of the ECO layout with the macros, the cells on the changed nets and those nets' wires, for a picture."""

import argparse
import re


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ''.join(text)
            text = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--eco-def', required=True)
    parser.add_argument('--nets', required=True, help='changed nets, one a line')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    changed = {line.strip().replace('\\', '') for line in open(options.nets) if line.strip()}

    sections = {'COMPONENTS': [], 'NETS': []}
    header = []
    section = None
    for line in open(options.eco_def):
        word = line.split(' ', 1)[0].strip()
        if word in sections and section in (None, 'after'):
            section = word
            continue
        if section and line.startswith('END ' + section):
            section = 'after'
            continue
        if section is None:
            header.append(line)
        elif section in sections:
            sections[section].append(line)

    # nets of the change and the cells on them
    nets = []
    cells = set()
    for statement in statements(sections['NETS']):
        name = statement.split()[1].replace('\\', '')
        if name in changed:
            nets.append(statement)
            cells.update(re.findall(r'\(\s*(\S+)\s+\S+\s*\)', statement.split('+')[0]))
    cells.discard('PIN')

    components = []
    for statement in statements(sections['COMPONENTS']):
        _, name, master = statement.split()[:3]
        if name in cells or master.startswith('RM_'):
            components.append(statement)

    with open(options.out, 'w') as out:
        out.writelines(line for line in header if not line.startswith(('PINS', 'SPECIALNETS')))
        out.write('COMPONENTS %d ;\n' % len(components))
        out.writelines(components)
        out.write('END COMPONENTS\nNETS %d ;\n' % len(nets))
        out.writelines(nets)
        out.write('END NETS\nEND DESIGN\n')
    print('eco_picture_def: %d components, %d nets of %d changed' % (len(components), len(nets), len(changed)))
    if len(nets) != len(changed):
        raise SystemExit('eco_picture_def: some changed nets are missing from the DEF')


if __name__ == '__main__':
    main()
