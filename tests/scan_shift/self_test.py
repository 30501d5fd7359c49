#!/usr/bin/env python3
"""Damage two chains of a netlist and see the scan shift simulation refuse it."""

import argparse
import importlib.machinery
import importlib.util
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
loader = importlib.machinery.SourceFileLoader("scan_shift_sim", str(PROJECT / "scripts" / "scan_shift_sim"))
spec = importlib.util.spec_from_loader("scan_shift_sim", loader)
harness = importlib.util.module_from_spec(spec)
loader.exec_module(harness)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

text = Path(arguments.netlist).read_text()
instances, drivers = harness.read_netlist(arguments.netlist)
traced = {chain: harness.trace_chain(chain, instances, drivers)[0] for chain in range(harness.CHAINS)}
chains = {chain: [name for name, kind in order if kind == "flop"] for chain, order in traced.items()}


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def reconnect(text, name, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    start = text.index(f" {verilog_name(name)} (")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^()\s]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"self_test: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


# A flop of chain 3 never sees its scan enable, so the chain breaks there. A
# flop of chain 5 is moved onto the g3 clock, which pulses after its g2
# neighbours, so it takes the new bit of the flop before it and the chain
# shifts through one stage fewer than it holds.
broken = chains[3][len(chains[3]) // 2]
moved = chains[5][len(chains[5]) // 2]
late_clock = instances["u_core.u_test_clock.u_gate3.u_cell"][1]["GCLK"]
bad = reconnect(text, broken, "SCE", "1'b0")
bad = reconnect(bad, moved, "CLK", verilog_name(late_clock))
(work / "damaged.v").write_text(bad)
print(f"self_test: {broken} has its scan enable tied low, {moved} is clocked from {late_clock}")

# The chain list names two neighbours of chain 1 in the wrong order.
swapped = len(traced[1]) // 3
traced[1][swapped:swapped + 2] = traced[1][swapped + 1], traced[1][swapped]
with open(work / "chains.tsv", "w") as stream:
    stream.write("chain\tposition\tinstance\tgroup\tkind\n")
    for chain, order in traced.items():
        for position, (name, kind) in enumerate(order):
            stream.write(f"{chain}\t{position}\t{name}\t-\t{kind}\n")

done = subprocess.run([sys.executable, str(PROJECT / "scripts" / "scan_shift_sim"), "--netlist", str(work / "damaged.v"),
                       "--chains", str(work / "chains.tsv"), "--work", str(work / "run")], cwd=PROJECT, capture_output=True, text=True)
print(done.stdout, end="")
expected = [f"miss chain 3: the output never repeats the input",
            f"miss chain 5: shifts through {len(chains[5]) - 1} stages, {len(chains[5])} flops stitched",
            f"miss chain 1: the chain list and the netlist part at position {swapped} "
            f"({len(traced[1])} and {len(traced[1])} cells)"]
lines = done.stdout.splitlines()
if done.returncode == 1 and all(line in lines for line in expected) and "scan_shift_sim FAIL" in lines:
    print("scan-shift-self-test: the damaged netlist was refused")
    sys.exit(0)
print("scan-shift-self-test: the damaged netlist was not refused as expected")
sys.exit(1)
