#!/usr/bin/env python3
"""Move the RMII strobes and the slow outputs of a copy of the RTL off their timing and see the timing assertions fail."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent

# file, text, replacement, words the failing run must print, bench run
CASES = [
    ("rmii_receiver.sv", "      if (rmii_sample) begin", "      if (!rmii_sample) begin",
     "receive registers changed", "workload"),
    ("rmii_receiver.sv", "        rxd_sample <= rmii_rxd;", "        rxd_sample <= rmii_rxd ^ 2'b01;",
     "not the pins", "workload"),
    ("rmii_clock_divider.sv", "  assign rmii_sample = ~div_q;", "  assign rmii_sample = div_q;",
     "side w: rmii_sample", "workload"),
    ("rmii_clock_divider.sv", "  assign rmii_launch = div_q;", "  assign rmii_launch = ~div_q;",
     "side w: rmii_launch", "workload"),
    ("rmii_transmitter.sv", "    end else if (rmii_launch) begin", "    end else if (!rmii_launch) begin",
     "transmit registers changed", "workload"),
    ("mdio_master.sv", "  localparam logic [5:0] RISE_COUNT = 6'd19;", "  localparam logic [5:0] RISE_COUNT = 6'd9;",
     "mdc: changed", "management"),
    ("mdio_master.sv", "    end else if (slot_end) begin", "    end else if (phase_count == RISE_COUNT) begin",
     "mdio: changed", "management"),
    ("regs.sv", "      irq <= irq_active_low ^ |(irq_status & irq_enable);",
     "      irq <= (irq_active_low ^ |(irq_status & irq_enable)) & !irq;",
     "irq: changed", "management"),
    ("tod.sv", "      pps <= nanoseconds < NS_PPS_HIGH;", "      pps <= nanoseconds < NS_PPS_HIGH && !pps;",
     "pps: changed", "management"),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", default="make --no-print-directory -f tools/simulate.mk timing-checks",
                    help="command that runs the timing bench; TIMING_RTL, TIMING_RUNS and TIMING_BUILD are added")
arguments = parser.parse_args()
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)

rtl = [PROJECT / "rtl" / "kowhai_pkg.sv"] + sorted(path for path in (PROJECT / "rtl").glob("*.sv") if path.name != "kowhai_pkg.sv")


def simulate(name, files, run):
    folder = work / name
    command = shlex.split(arguments.simulate) + ["TIMING_RTL=" + " ".join(map(str, files)), f"TIMING_RUNS={run}",
                                                 f"TIMING_BUILD={folder}"]
    done = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, timeout=600)
    log = folder / f"{run}.log"
    return done.returncode, log.read_text() if log.exists() else ""


failed = 0
for run in sorted({case[4] for case in CASES}):
    status, text = simulate(f"unchanged_{run}", rtl, run)
    if status != 0 or "BENCH PASS" not in text:
        print(f"not passed: the unchanged RTL in the {run} run; see {work / f'unchanged_{run}'}")
        failed = 1

for number, (name, original, mutated, expected, run) in enumerate(CASES, 1):
    source = (PROJECT / "rtl" / name).read_text()
    if source.count(original) != 1:
        print(f"case {number}: {name} does not hold {original.strip()!r} once")
        failed = 1
        continue
    copy = work / f"case{number}" / "rtl" / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(source.replace(original, mutated))
    status, text = simulate(f"case{number}", [copy if path.name == name else path for path in rtl], run)
    first = next((line for line in text.splitlines() if expected in line), None)
    if status != 0 and first:
        print(f"refused as expected: {name}, {mutated.strip()}")
        print(f"  {first.strip()}")
    else:
        print(f"not refused: {name}, {mutated.strip()} (exit {status}); see {work / f'case{number}'}")
        failed = 1

print(f"rmii-timing-self-test {'FAIL' if failed else 'PASS'}")
sys.exit(failed)
