#!/usr/bin/env python3
"""Put the routes of the changed nets into the edited layout's DEF."""

import argparse
import re
import sys

NET_START = re.compile(r"    - (\S+)")


def net_entries(lines):
    """Line ranges of each entry of the NETS section."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            if name is not None:
                entries[name] = (entries[name], number)
            return entries
        match = NET_START.match(line)
        if match:
            if name is not None:
                entries[name] = (entries[name], number)
            name = match.group(1)
            entries[name] = number
    sys.exit("eco_splice: no end of the NETS section")


def pins(entry):
    """Instance and pin pairs of a net entry, up to its wiring."""
    text = " ".join(entry).split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="DEF of the edited layout, changed nets without wires")
    parser.add_argument("--routes", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = open(options.layout).read().splitlines(keepends=True)
    routes = open(options.routes).read().splitlines(keepends=True)
    changed = open(options.nets).read().split()
    layout_entries = net_entries(layout)
    route_entries = net_entries(routes)

    replacements = {}
    for name in changed:
        if name not in layout_entries or name not in route_entries:
            sys.exit(f"eco_splice: net {name} is missing from one of the two layouts")
        start, end = layout_entries[name]
        old = layout[start:end]
        route_start, route_end = route_entries[name]
        new = routes[route_start:route_end]
        if pins(old) != pins(new):
            sys.exit(f"eco_splice: net {name} has other pins in the routed session")
        if len(pins(new)) > 1 and "+ ROUTED" not in "".join(new):
            sys.exit(f"eco_splice: net {name} has no wires in the routed session")
        replacements[start] = (end, new)

    out = []
    number = 0
    while number < len(layout):
        if number in replacements:
            end, new = replacements[number]
            out.extend(new)
            number = end
        else:
            out.append(layout[number])
            number += 1
    with open(options.out, "w") as handle:
        handle.writelines(out)
    print(f"eco_splice: routes of {len(replacements)} nets put into {options.out}")


if __name__ == "__main__":
    main()
