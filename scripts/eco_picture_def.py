#!/usr/bin/env python3
"""A DEF of the ECO layout that holds only the macros, pads and new cells, for a picture."""

import argparse
import re


def component_names(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)', line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--eco-def', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    base = component_names(options.base_def)
    kept = []
    section = None
    header = []
    for line in open(options.eco_def):
        if line.startswith('COMPONENTS'):
            section = 'components'
            continue
        if line.startswith('END COMPONENTS'):
            section = 'after'
            continue
        if section is None:
            header.append(line)
        elif section == 'components':
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match:
                name, master = match.groups()
                keep = name not in base or master.startswith('RM_') or 'IOPad' in master
                if keep:
                    kept.append(line if line.rstrip().endswith(';') else line.rstrip() + ' ;\n')
    with open(options.out, 'w') as out:
        out.writelines(line for line in header if not line.startswith(('NETS', 'SPECIALNETS')))
        out.write('COMPONENTS %d ;\n' % len(kept))
        out.writelines(kept)
        out.write('END COMPONENTS\nEND DESIGN\n')
    print('eco_picture_def: %d components' % len(kept))


if __name__ == '__main__':
    main()
