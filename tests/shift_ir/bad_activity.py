#!/usr/bin/env python3
"""Write two copies of a shift or capture activity file that the drop check must refuse."""

import re
import sys

source, busy, blind = sys.argv[1:4]
text = open(source).read()

# Thirty times the toggles of every net drive the drop well past its limit.
scaled, count = re.subn(r"\(TC (\d+)\)", lambda match: f"(TC {30 * int(match[1])})", text)
if count == 0:
    sys.exit(f"{source}: no toggle counts")
open(busy, "w").write(scaled)

# Under another instance name the activity matches no pin of the design.
renamed, count = re.subn(r"\(INSTANCE dut\b", "(INSTANCE other_dut", text, count=1)
if count == 0:
    sys.exit(f"{source}: no instance dut")
open(blind, "w").write(renamed)
print(f"{busy}: thirty times the toggles; {blind}: the design under another name")
