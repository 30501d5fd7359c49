#!/usr/bin/env python3
"""Take the reset from two output registers of a netlist and see the four-state check refuse each copy."""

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


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def reconnect(text, name, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    start = text.index(f" {verilog_name(name)} (")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^()\s]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"four-state-netlist-self-test: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def register_behind(instances, drivers, pad, pin):
    """The register that drives a pad pin through buffers and inverters."""
    net = instances[pad][1].get(pin)
    while net in drivers:
        name, _ = drivers[net]
        master, pins = instances[name]
        if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            net = pins["A"]
        elif "RESET_B" in pins:
            return name
        else:
            break
    sys.exit(f"four-state-netlist-self-test: no register with a reset drives {pad}/{pin}")


def refused(netlist, case, message):
    """Whether the check fails on a netlist and its log names the output."""
    run = work / case
    done = subprocess.run(["make", "--no-print-directory", "-f", "tools/own_checks.mk", "four-state-netlist",
                           f"OWN_NETLIST={netlist}", f"FOUR_STATE_WORK={run}"],
                          cwd=PROJECT, capture_output=True, text=True)
    output = done.stdout + done.stderr
    log = run / "sim.log"
    text = log.read_text() if log.exists() else ""
    found = message in output or message in text
    print(f"{'refused as expected' if done.returncode != 0 and found else 'not refused'}: {case} ({message})")
    return done.returncode != 0 and found


text = Path(arguments.netlist).read_text()
instances, drivers = harness.read_netlist(arguments.netlist)
results = []

# Both registers hold their value until an enable or their own toggle moves
# them, so without a reset they stay unknown for the whole run.
for case, pad, pin, output in [("mdio_enable", "u_pad_mdio.u_cell", "c2p_en", "mdio output enable is x"),
                               ("refclk_w", "u_pad_rmii_refclk_w.u_cell", "c2p", "rmii_refclk_w is x")]:
    register = register_behind(instances, drivers, pad, pin)
    damaged = work / f"{case}.v"
    damaged.write_text(reconnect(text, register, "RESET_B", "1'b1"))
    print(f"four-state-netlist-self-test: {register} has its reset tied off")
    results.append(refused(damaged, case, output))

results.append(refused(work / "missing.v", "missing", "no netlist at"))

if all(results):
    print("four-state-netlist-self-test: every damaged netlist was refused")
    sys.exit(0)
print("four-state-netlist-self-test: a damaged netlist was not refused")
sys.exit(1)
