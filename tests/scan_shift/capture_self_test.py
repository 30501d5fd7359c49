#!/usr/bin/env python3
"""Damage the capture of a netlist in two ways and see the capture simulation refuse each."""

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
parser.add_argument("--captures", type=int, default=8)
arguments = parser.parse_args()
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def reconnect(text, name, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    start = text.index(f" {verilog_name(name)} (")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^()\s]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"capture_self_test: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def refused(netlist, run, misses):
    """Whether the capture simulation of a netlist passes the shift and fails with every miss given."""
    done = subprocess.run([sys.executable, str(PROJECT / "scripts" / "scan_shift_sim"), "--netlist", str(netlist),
                           "--work", str(run), "--captures", str(arguments.captures)],
                          cwd=PROJECT, capture_output=True, text=True)
    print(done.stdout, end="")
    lines = done.stdout.splitlines()
    return done.returncode == 1 and "scan_shift_sim PASS" in lines and "scan_capture_sim FAIL" in lines \
        and all(any(re.match(miss, line) for line in lines) for miss in misses)


text = Path(arguments.netlist).read_text()
instances, _ = harness.read_netlist(arguments.netlist)
results = []

# The register that samples scan_en & test_mode is fed a constant 1, so the
# controller shifts exactly as before but never enters capture.
sample = next((name for name, (master, pins) in instances.items()
               if pins.get("Q") == "u_core.u_test_clock.scan_en_sample"), None)
if sample is None:
    sys.exit("capture_self_test: no register drives u_core.u_test_clock.scan_en_sample")
(work / "stuck_shift.v").write_text(reconnect(text, sample, "D", "1'b1"))
print(f"capture_self_test: {sample} samples a constant 1")
results.append(refused(work / "stuck_shift.v", work / "stuck_shift",
                       [r"^miss the first capture pulse came at \S+ ns, outside the activity window",
                        r"^miss \d+ capture pulse checks failed"]))

# Every functional clock gate loses its enable. Shift still passes, because
# the scan enable opens the gates, but in capture their clocks are unknown.
gates = [name for name, (master, _) in instances.items()
         if master.startswith("sg13g2_slgcp") and not name.startswith("u_core.u_test_clock.")]
open_gates = text[:text.index(";", text.index("module ")) + 1] + "\n wire capture_self_test_open;" \
    + text[text.index(";", text.index("module ")) + 1:]
for gate in gates:
    open_gates = reconnect(open_gates, gate, "GATE", "capture_self_test_open")
(work / "open_gates.v").write_text(open_gates)
print(f"capture_self_test: {len(gates)} functional clock gates have an open enable")
results.append(refused(work / "open_gates.v", work / "open_gates",
                       [r"^miss the nets are unknown for \S+% of the capture window"]))

if all(results):
    print("scan-capture-self-test: both damaged netlists were refused")
    sys.exit(0)
print("scan-capture-self-test: the damaged netlists were not refused as expected")
sys.exit(1)
