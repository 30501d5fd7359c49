#!/usr/bin/env python3
"""Write a copy of a placed DEF with one cell of port 2's transmit fence moved just past the fence's inner edge."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--distance-um", type=float, default=2.0)
arguments = parser.parse_args()

FENCE = "tx_port2"

with open(arguments.good) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])

rows = {}
for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    rows.setdefault(int(match[2]), []).append((int(match[1]), int(match[4]), int(match[3])))

region = re.search(r"^\s*- %s ((?:\( -?\d+ -?\d+ \) ?)+);" % FENCE, text, re.M)
if region is None:
    raise SystemExit(f"{arguments.good}: no region {FENCE}")
corners = [int(value) for value in re.findall(r"-?\d+", region[1])]
boxes = [tuple(corners[index:index + 4]) for index in range(0, len(corners), 4)]

groups = text.index("\nGROUPS ")
group = re.compile(r"^\s*- %s\s(.*?)\+ REGION %s ;" % (FENCE, FENCE), re.M | re.S).search(text, groups)
if group is None:
    raise SystemExit(f"{arguments.good}: no group {FENCE}")
members = set(group[1].split())

# The fence stands on the west core edge, so its inner edge is the east side
# of the boxes. The member nearest that edge in the lowest box is taken.
components = text.index("\nCOMPONENTS ")
ending = text.index("\nEND COMPONENTS", components)
placement = re.compile(r"^(\s*- (\S+) \S+\s+\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
low = min(boxes, key=lambda box: box[1])
chosen = None
for match in placement.finditer(text, components, ending):
    x, y = int(match[3]), int(match[4])
    if match[2] in members and low[1] <= y < low[3] and (chosen is None or x > int(chosen[3])):
        chosen = match
if chosen is None:
    raise SystemExit(f"{arguments.good}: no placed member of {FENCE} in its lowest box")

x, y = int(chosen[3]), int(chosen[4])
edge = max(box[2] for box in boxes if box[1] <= y < box[3])
target = edge + round(arguments.distance_um * units)
for first, step, count in rows.get(y, []):
    if first <= target < first + step * count:
        target = first + -(-(target - first) // step) * step
        break
moved = f"{chosen[1]}{target} {y}{chosen[5]}"
text = text[:chosen.start()] + moved + text[chosen.end():]

with open(arguments.bad, "w") as stream:
    stream.write(text)
print(f"{arguments.bad}: {chosen[2]} moved from x {x / units:.2f} to {target / units:.2f} um, "
      f"{(target - edge) / units:.2f} um past the inner edge of {FENCE} at {edge / units:.2f} um")
