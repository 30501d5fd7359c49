#!/usr/bin/env python3
"""Feed the per-slot shift power or the per-pulse capture drop damaged dumps and activity files, and see each refused."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
SCAN_POWER = PROJECT / "scripts" / "scan_power"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--mode", choices=["shift", "capture"], required=True)
parser.add_argument("--scan-work", required=True, help="work folder of the scan simulations")
parser.add_argument("--work", required=True)
parser.add_argument("--cycles", type=int, default=64)
parser.add_argument("--pulses", type=int, default=8)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", required=True)
arguments = parser.parse_args()
mode = arguments.mode
scan_work = Path(arguments.scan_work)
work = Path(arguments.work)
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)
dump = scan_work / f"{mode}.vcd"
template = scan_work / f"{mode}.saif"
for path in (dump, template):
    if not path.is_file():
        sys.exit(f"{mode} self-test: no {path}; run the scan simulation first")


def run(stage, out, vcd=dump, activity=template):
    command = [sys.executable, str(SCAN_POWER), stage, mode, "--out", str(out)]
    if stage == "split":
        command += ["--vcd", str(vcd), "--template", str(activity), "--cycles", str(arguments.cycles),
                    "--pulses", str(arguments.pulses)]
    else:
        command += ["--def", arguments.def_file, "--spef", arguments.spef, "--pulses", str(arguments.pulses)]
    done = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def refused(case, stage, out, message, **files):
    status, output = run(stage, out, **files)
    (out / f"{stage}.log").write_text(output)
    ok = status != 0 and message in output
    print(f"{'refused as expected' if ok else 'not refused'}: {case} ({message})")
    if not ok:
        print(output[-2000:])
    return ok


def cut(source, target, keep):
    """Copy a dump up to the first time step for which keep(time) is false."""
    with open(source) as stream, open(target, "w") as copy:
        started = False
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:])
                if started and not keep(time):
                    break
                started = True
            copy.write(line)


def scaled(source, target, factor):
    text = Path(source).read_text()
    text, count = re.subn(r"\(TC (\d+)\)", lambda match: f"(TC {factor * int(match[1])})", text)
    if count == 0:
        sys.exit(f"{mode} self-test: no toggle counts in {source}")
    Path(target).write_text(text)


def good_split(name, activity=template):
    out = work / name
    status, output = run("split", out, activity=activity)
    if status != 0:
        sys.exit(f"{mode} self-test: the undamaged dump was not split\n{output}")
    return out


results = []
if mode == "shift":
    # a dump of the first time step alone, which holds no group pulse
    cut(dump, work / "no_pulses.vcd", lambda time: False)
    results.append(refused("a dump with no pulses", "split", work / "no_pulses", "the dump holds no g0 pulse",
                           vcd=work / "no_pulses.vcd"))

    out = good_split("missing_slot")
    (out / "slot2.saif").unlink()
    results.append(refused("slot 2 missing", "report", out, "no activity at"))

    out = good_split("double_slot")
    scaled(out / "slot1.saif", out / "slot1.saif", 2)
    results.append(refused("slot 1 with twice its toggles", "report", out, "the four slots add up to"))

    # The second half read in place of the simulator's own file has thirty
    # times the toggles, so the window no longer stands for it.
    scaled(template, work / "busy.saif", 30)
    out = good_split("busy_half", work / "busy.saif")
    results.append(refused("a second half unlike the window", "report", out, "the window draws"))
else:
    start = int((scan_work / "capture_from_ps").read_text())
    cut(dump, work / "seven_pulses.vcd", lambda time: time <= start + (arguments.pulses - 1) * 40_000)
    results.append(refused("a dump that ends after pulse 6", "split", work / "seven_pulses",
                           f"the dump holds {arguments.pulses - 1} capture pulses, {arguments.pulses} expected",
                           vcd=work / "seven_pulses.vcd"))

    out = good_split("missing_pulse")
    (out / "pulse5.saif").unlink()
    results.append(refused("pulse 5 missing", "report", out, "no activity at"))

    out = good_split("busy_pulse")
    scaled(out / "pulse3.saif", out / "pulse3.saif", 30)
    results.append(refused("pulse 3 with thirty times its toggles", "report", out,
                           "pulse 3: the capture drop fed from every pad"))

    # The simulator's own file of the train is replaced by one with three
    # times the toggles, as if it came from another run.
    scaled(template, work / "busy.saif", 3)
    out = good_split("other_train", work / "busy.saif")
    results.append(refused("a capture activity of another train", "report", out,
                           "the simulator's own capture activity"))

name = "shift-power-groups-self-test" if mode == "shift" else "capture-pulse-self-test"
if all(results):
    print(f"{name}: every damaged input was refused")
    sys.exit(0)
print(f"{name}: a damaged input was not refused")
sys.exit(1)
