#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift", "capture")
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path


def corner_dirs(signoff, mode):
    folder = signoff / "timing" / mode
    if not folder.is_dir():
        raise Missing(f"{folder} is missing")
    corners = {path.name.split("_")[0]: path for path in folder.iterdir() if path.is_dir()}
    for role in ("slow", "fast"):
        if role not in corners:
            raise Missing(f"{folder} has no {role} corner")
    return corners


def read_paths(report):
    # worst path of each path group, as the report lists them worst first
    paths = {}
    block = {}
    for line in need(report).read_text().splitlines():
        for key in ("Startpoint", "Endpoint", "Path Group"):
            if line.startswith(key + ":"):
                block[key] = line.split(":", 1)[1].split("(")[0].strip()
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if len(block) != 3:
                raise Missing(f"{report}: a slack line without start, end and group")
            group = block["Path Group"]
            if group not in paths:
                paths[group] = (block["Startpoint"], block["Endpoint"], float(match.group(1)))
            block = {}
    if not paths:
        raise Missing(f"{report} holds no path")
    return paths


def read_sta(table):
    worst = {}
    slacks = []
    budgets = defaultdict(dict)
    with open(need(table)) as rows:
        for line in rows:
            row = line.rstrip("\n").split("\t")
            if row[0] == "worst":
                worst[row[1]] = float(row[2])
            elif row[0] == "slack":
                slacks.append((row[1], row[2], float(row[4]), row[5], row[6]))
            elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
                clock = next(word.split(":", 1)[1] for word in row if word.startswith("clocks:"))
                port = next(word.split(":", 1)[1] for word in row if word.startswith("ports:"))
                edge = " fall" if "-clock_fall" in row else ""
                side = "min" if "-min" in row else "max"
                direction = "input" if row[1] == "set_input_delay" else "output"
                budgets[(port, direction, clock + edge)][side] = float(row[2])
    if set(worst) != {"max", "min"}:
        raise Missing(f"{table} has no worst setup and hold slack")
    return worst, slacks, budgets


def port_list(ports):
    # rmii0_rxd[0] and the like, folded by port number where every number has the same pins
    by_prefix = defaultdict(set)
    others = []
    for port in ports:
        match = re.fullmatch(r"(rmii\d)_(.+)", port)
        if match:
            by_prefix[match.group(1)].add(match.group(2))
        else:
            others.append(port)
    text = []
    pin_sets = {frozenset(pins) for pins in by_prefix.values()}
    if len(pin_sets) == 1:
        numbers = ", ".join(prefix[4:] for prefix in sorted(by_prefix))
        pins = ", ".join(sorted(next(iter(pin_sets))))
        text.append(f"rmii {numbers}: {pins}")
    else:
        others.extend(f"{prefix}_{pin}" for prefix, pins in by_prefix.items() for pin in pins)
    text.extend(sorted(others))
    return "; ".join(text)


def port_budgets(slow, fast):
    # worst slack of the endpoints whose worst path starts or ends at the port
    def port_slack(slacks, kind, port, direction):
        values = [value for side, check, value, end, start in slacks
                  if side == kind and (start if direction == "input" else end) == port]
        return min(values) if values else None

    groups = defaultdict(list)
    for (port, direction, clock), delays in slow[2].items():
        key = (direction, clock, delays.get("min"), delays.get("max"))
        groups[key].append(port)
    rows = []
    for (direction, clock, low, high), ports in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1])):
        setups = [port_slack(slow[1], "max", port, direction) for port in ports]
        holds = [port_slack(fast[1], "min", port, direction) for port in ports]
        setups = [value for value in setups if value is not None]
        holds = [value for value in holds if value is not None]
        rows.append([port_list(ports), direction, clock, number(low), number(high),
                     number(min(setups)) if setups else "other start", number(min(holds)) if holds else "other start"])
    return rows


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def read_drop(log_file, voltage_file, rail):
    text = need(log_file).read_text()
    fields = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        match = re.search(rf"{key}\s*:\s*([-\d.e+]+)", text)
        if not match:
            raise Missing(f"{log_file} gives no '{key}'")
        fields[key] = float(match.group(1))
    worst = None
    with open(need(voltage_file)) as rows:
        for row in csv.DictReader(rows):
            voltage = float(row["Voltage"])
            # the supply rail sags and the ground rail rises
            if worst is None or (voltage < worst[0] if rail == "VDD" else voltage > worst[0]):
                worst = (voltage, row)
    if worst is None:
        raise Missing(f"{voltage_file} holds no node")
    return fields, worst[1]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.extend(f"   {'*' if index == 0 else ' '} - {cell if cell != '' else ' '}" for index, cell in enumerate(row))
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 78) + "\n"


def timing_sections(signoff, mode):
    corners = corner_dirs(signoff, mode)
    tables = {role: read_sta(path / "sta.tsv") for role, path in corners.items()}
    out = ["Slack\n-----\n\n", paragraph(
        "Setup is judged at the slow corner and hold at the slow and fast corners. "
        "A failing endpoint is one whose worst path has negative slack.") + "\n"]
    rows = []
    for role, check, side in (("slow", "setup", "max"), ("slow", "hold", "min"), ("fast", "hold", "min")):
        worst, slacks, _ = tables[role]
        failing = sum(1 for kind, _, value, _, _ in slacks if kind == side and value < 0)
        rows.append([corners[role].name, check, number(worst[side]), str(failing)])
    out.append(table(["Corner", "Check", "Worst slack (ns)", "Failing endpoints"], rows, [30, 15, 25, 25]))

    for role, check, report in (("slow", "setup", "setup.rpt"), ("slow", "hold", "hold.rpt"), ("fast", "hold", "hold.rpt")):
        title = f"Worst {check} paths at {corners[role].name}"
        out.append(f"\n{title}\n{'-' * len(title)}\n\n")
        paths = read_paths(corners[role] / report)
        rows = [[group, f"``{start}``", f"``{end}``", number(slack)]
                for group, (start, end, slack) in sorted(paths.items(), key=lambda item: item[1][2])]
        out.append(table(["Path group", "Startpoint", "Endpoint", "Slack (ns)"], rows, [15, 35, 40, 10]))

    out.append("\nPort budgets\n------------\n\n")
    out.append(paragraph(
        f"Input and output delays as the constraints of this mode set them, with the worst setup slack "
        f"at {corners['slow'].name} and hold slack at {corners['fast'].name} of the endpoints whose worst "
        f"path starts or ends at the ports, or 'other start' where every such path starts elsewhere. "
        f"Delays are in ns from the edge of the clock named.") + "\n")
    rows = port_budgets(tables["slow"], tables["fast"])
    if not rows:
        out.append(paragraph("The constraints of this mode set no input or output delay."))
    else:
        out.append(table(["Ports", "Direction", "Clock", "Min", "Max", "Setup slack", "Hold slack"],
                         rows, [34, 10, 16, 8, 8, 12, 12]))
    return "".join(out)


def drop_rows(folder, stem):
    rows = []
    current = supply = None
    for rail in RAILS:
        report = folder / (f"{rail}{stem}.rpt" if stem else f"{rail}.log")
        fields, node = read_drop(report, folder / f"{rail}{stem}.voltage.csv", rail)
        # the ground rail returns the current that the supply rail brings in
        if rail == "VDD":
            supply = fields["Supply voltage"]
            current = fields["Total power"] / supply
        rows.append([rail, number(fields["Total power"] * 1e3, 1), number(current * 1e3, 1),
                     number(fields["Worstcase IR drop"] * 1e3, 2), number(fields["Percentage drop"], 2),
                     f"``{node['Instance']}/{node['Terminal']}`` ({float(node['X location']):.1f}, "
                     f"{float(node['Y location']):.1f}) on {node['Layer']}"])
    return rows, supply


DROP_HEADER = ["Rail", "Core power (mW)", "Core current (mA)", "Drop (mV)", "Drop (%)", "Worst node, location in um"]
DROP_WIDTHS = [8, 13, 13, 10, 10, 46]


def drop_section(signoff, own, mode):
    out = ["\nSupply drop\n-----------\n\n"]
    if mode == "func":
        rows, supply = drop_rows(signoff / "ir", "")
        out.append(paragraph(
            f"Static drop of the sign-off run at its functional workload, with the supply at {supply:.2f} V. "
            "The core current is the rail's power over its supply voltage.") + "\n")
        out.append(table(DROP_HEADER, rows, DROP_WIDTHS))
    else:
        rows, supply = drop_rows(own / f"{mode}_ir", "_pads")
        out.append(paragraph(
            f"Static drop of the project's own {mode} drop check, which applies the activity of a "
            f"random-pattern {mode} simulation to the grid fed at the supply pads, with the supply at "
            f"{supply:.2f} V.") + "\n")
        out.append(table(DROP_HEADER, rows, DROP_WIDTHS))
        log = need(own / f"{mode}_ir" / f"{mode}_ir.log").read_text().splitlines()
        verdict = [line for line in log if re.match(rf"^{mode}_ir (PASS|FAIL)$", line)]
        misses = [line[5:] for line in log if line.startswith("miss ")]
        if not verdict:
            raise Missing(f"{own / (mode + '_ir') / (mode + '_ir.log')} gives no verdict")
        out.append("\n" + paragraph(f"The check ended {verdict[-1].split()[-1]}." + (
            f" It found {len(misses)} misses, the first: {misses[0]}." if misses else "")))
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="short timing and drop excerpts of a sign-off run, one file a mode")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off command's output folder")
    parser.add_argument("--own", required=True, type=Path, help="the folder of the project's own checks")
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--command", default="make report-excerpts")
    args = parser.parse_args()

    report = args.signoff / "report.json"
    if report.is_file():
        summary = json.loads(report.read_text())
        verdict = f"The run's verdict is {summary['verdict']} (sign-off {summary['version']})."
    else:
        verdict = "The run had written no verdict yet when these excerpts were taken."

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for mode in MODES:
        title = f"{mode} mode, {args.run_name}"
        text = [f"{title}\n{'=' * len(title)}\n\n", paragraph(
            f"This file is generated by ``{args.command}`` (``scripts/report_excerpts.py``) from the "
            f"sign-off output of {args.run_name} and the project's own checks, and is not edited by hand. "
            + verdict) + "\n"]
        try:
            text.append(timing_sections(args.signoff, mode))
            text.append(drop_section(args.signoff, args.own, mode))
        except Missing as error:
            print(f"report_excerpts: {mode}: {error}", file=sys.stderr)
            failed = True
            continue
        (args.out / f"{mode}.rst").write_text("".join(text))
        print(f"wrote {args.out / f'{mode}.rst'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
