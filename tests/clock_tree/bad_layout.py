#!/usr/bin/env python3
"""Write a copy of a routed DEF that the clock tree check must refuse."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--hold-buffers", type=int, default=4000)
arguments = parser.parse_args()

with open(arguments.good) as stream:
    lines = stream.readlines()

# One clock leaf is driven by a delay cell, which makes its sinks late and
# their clock slow. Unconnected buffers named like hold repair's raise the
# hold share without touching a timed path.
indexes = [int(match[1]) for line in lines if (match := re.match(r"\s*- hold(\d+) ", line))]
first = max(indexes, default=0) + 1
slowed = None
header = end = None
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        header = number
    elif line.startswith("END COMPONENTS"):
        end = number
        break
    elif slowed is None and re.match(r"\s*- clkbuf_leaf_\S+ sg13g2_buf_\d+ ", line):
        lines[number] = re.sub(r"sg13g2_buf_\d+", "sg13g2_dlygate4sd3_1", line, count=1)
        slowed = line.split()[1]
if header is None or end is None or slowed is None:
    raise SystemExit(f"{arguments.good}: no COMPONENTS section with a clock leaf buffer")

count = int(lines[header].split()[1]) + arguments.hold_buffers
lines[header] = f"COMPONENTS {count} ;\n"
added = [f"    - hold{first + index} sg13g2_buf_16 + PLACED ( 0 0 ) N ;\n" for index in range(arguments.hold_buffers)]
lines[end:end] = added

with open(arguments.bad, "w") as stream:
    stream.writelines(lines)
print(f"{arguments.bad}: {slowed} is a delay cell, {arguments.hold_buffers} unconnected hold buffers from hold{first}")
