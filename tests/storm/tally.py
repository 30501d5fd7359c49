#!/usr/bin/env python3
"""Tally of the storm sweep: every case once, passed, in runs that passed."""

import argparse
import pathlib
import re
import sys

SOURCES = ("ring", "local")
STORM_COUNTS = (1, 3, 7)
GAPS = range(0, 49)
RING_PORTS = (0, 7)

FAULTS = ("waits", "holdoff", "frames", "counters")

CASE = re.compile(r"^STORM CASE gap=(\d+) storm=(\d+) ports=([0-9,]+) long=(\d) to=([0-9,]+) "
                  r"result=(pass|fail faults=[a-z,]+)$")


def read_run(path, source, storm_count, cases, problems):
    if not path.is_file():
        problems.append(f"{path.name}: no log")
        return
    lines = path.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines:
        problems.append(f"{path.name}: no BENCH PASS line")
    for line in lines:
        if not line.startswith("STORM CASE"):
            continue
        match = CASE.match(line)
        if not match:
            problems.append(f"{path.name}: unparsed line: {line}")
            continue
        gap, count, ports, long_port, targets, result = match.groups()
        gap, count, long_port = int(gap), int(count), int(long_port)
        if result != "pass":
            result = result.split("=", 1)[1]
            if any(fault not in FAULTS for fault in result.split(",")):
                problems.append(f"{path.name}: unknown fault in: {line}")
        storm = [int(port) for port in ports.split(",")]
        if count != storm_count or len(storm) != count or long_port in storm:
            problems.append(f"{path.name}: storm ports {ports} do not fit the run: {line}")
        if (long_port in RING_PORTS) != (source == "ring"):
            problems.append(f"{path.name}: long frame port {long_port} is not a {source} port: {line}")
        key = (source, count, gap)
        if key in cases:
            problems.append(f"{path.name}: second line for gap {gap}: {line}")
            continue
        cases[key] = (ports, long_port, targets, result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="folder with the sweep's logs, SOURCE_COUNT.log")
    args = parser.parse_args()

    cases = {}
    problems = []
    for source in SOURCES:
        for storm_count in STORM_COUNTS:
            read_run(args.folder / f"{source}_{storm_count}.log", source, storm_count, cases, problems)

    failed = []
    missing = []
    print(f"{'source':6}  {'storm':5}  {'gap':>3}  {'ports':13}  {'long':4}  {'to':5}  faults")
    for source in SOURCES:
        for storm_count in STORM_COUNTS:
            for gap in GAPS:
                key = (source, storm_count, gap)
                if key not in cases:
                    missing.append(key)
                    print(f"{source:6}  {storm_count:5}  {gap:3}  {'':13}  {'':4}  {'':5}  missing")
                    continue
                ports, long_port, targets, result = cases[key]
                if result != "pass":
                    failed.append(key)
                print(f"{source:6}  {storm_count:5}  {gap:3}  {ports:13}  {long_port:4}  {targets:5}  "
                      f"{'none' if result == 'pass' else result}")

    expected = len(SOURCES) * len(STORM_COUNTS) * len(GAPS)
    print(f"storm sweep: {len(cases)} of {expected} cases reported, {len(failed)} failed, {len(missing)} missing")
    for fault in FAULTS:
        for source in SOURCES:
            for storm_count in STORM_COUNTS:
                gaps = [key[2] for key in failed
                        if key[:2] == (source, storm_count) and fault in cases[key][3].split(",")]
                if gaps:
                    print(f"{fault} failed, {source} source, {storm_count} storm ports: {len(gaps)} cases, "
                          f"gaps {' '.join(map(str, gaps))}")
    for problem in problems:
        print(f"problem: {problem}")
    if failed or missing or problems:
        print("STORM SWEEP FAIL")
        return 1
    print("STORM SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
