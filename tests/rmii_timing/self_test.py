#!/usr/bin/env python3
"""Move the RMII strobes of a copy of the RTL off their phase and see the timing assertions fail."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent

# file, text, replacement, words the failing run must print
CASES = [
    ("rmii_receiver.sv", "      if (rmii_sample) begin", "      if (!rmii_sample) begin",
     "receive registers changed"),
    ("rmii_receiver.sv", "        rxd_sample <= rmii_rxd;", "        rxd_sample <= rmii_rxd ^ 2'b01;",
     "not the pins"),
    ("rmii_clock_divider.sv", "  assign rmii_sample = ~div_q;", "  assign rmii_sample = div_q;",
     "side w: rmii_sample"),
    ("rmii_clock_divider.sv", "  assign rmii_launch = div_q;", "  assign rmii_launch = ~div_q;",
     "side w: rmii_launch"),
    ("rmii_transmitter.sv", "    end else if (rmii_launch) begin", "    end else if (!rmii_launch) begin",
     "transmit registers changed"),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", default="make --no-print-directory -f tools/simulate.mk timing-checks",
                    help="command that runs the timing bench; TIMING_RTL, TIMING_RUNS and TIMING_BUILD are added")
arguments = parser.parse_args()
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)

rtl = [PROJECT / "rtl" / "kowhai_pkg.sv"] + sorted(path for path in (PROJECT / "rtl").glob("*.sv") if path.name != "kowhai_pkg.sv")


def simulate(name, files):
    folder = work / name
    command = shlex.split(arguments.simulate) + ["TIMING_RTL=" + " ".join(map(str, files)), "TIMING_RUNS=workload",
                                                 f"TIMING_BUILD={folder}"]
    done = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, timeout=600)
    log = folder / "workload.log"
    return done.returncode, log.read_text() if log.exists() else ""


failed = 0
status, text = simulate("unchanged", rtl)
if status != 0 or "BENCH PASS" not in text:
    print(f"not passed: the unchanged RTL; see {work / 'unchanged'}")
    failed = 1

for number, (name, original, mutated, expected) in enumerate(CASES, 1):
    source = (PROJECT / "rtl" / name).read_text()
    if source.count(original) != 1:
        print(f"case {number}: {name} does not hold {original.strip()!r} once")
        failed = 1
        continue
    copy = work / f"case{number}" / "rtl" / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(source.replace(original, mutated))
    status, text = simulate(f"case{number}", [copy if path.name == name else path for path in rtl])
    first = next((line for line in text.splitlines() if expected in line), None)
    if status != 0 and first:
        print(f"refused as expected: {name}, {mutated.strip()}")
        print(f"  {first.strip()}")
    else:
        print(f"not refused: {name}, {mutated.strip()} (exit {status}); see {work / f'case{number}'}")
        failed = 1

print(f"rmii-timing-self-test {'FAIL' if failed else 'PASS'}")
sys.exit(failed)
