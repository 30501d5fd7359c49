#!/usr/bin/env python3
"""Power of a routed layout by class and by unit, from the cell and net tables of power_breakdown.tcl."""

import argparse
import csv
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("clock", "flop_clock", "flop_data", "logic", "sram", "pads", "other")
HEADINGS = {
    "clock": "clock net",
    "flop_clock": "flop clk",
    "flop_data": "flop data",
    "logic": "logic",
    "sram": "SRAM",
    "pads": "pads",
    "other": "other",
}
PORT_UNITS = ("rx_port", "tx_port")
ENDPOINT_KINDS = {"register", "clock_gate", "macro", "pad"}
TOLERANCE_PCT = 0.5
SUM_TOLERANCE = 1e-4
FENCE = re.compile(r"tx_port(\d)")


class CheckError(Exception):
    pass


csv.field_size_limit(sys.maxsize)


def read_table(path):
    if not path.is_file():
        raise CheckError(f"no table at {path}")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_session(path):
    if not path.is_file():
        raise CheckError(f"no session record at {path}")
    session = {}
    for line in path.read_text().splitlines():
        key, value = line.split("\t", 1)
        session[key] = value
    return session


def named_unit(name):
    """The unit and port of a cell by its instance name, or None for a name that synthesis or the router made."""
    parts = name.split(".")
    if parts[0] != "u_core":
        return None
    if len(parts) == 2:
        return ("core", None)
    block = parts[1][2:] if parts[1].startswith("u_") else parts[1]
    port = re.fullmatch(r"(rx_port|tx_port)(\d)", block)
    if port:
        return (port[1], int(port[2]))
    if block.startswith("rmii_div_"):
        return ("rmii_div", None)
    return (block, None)


def unit_label(unit):
    name, port = unit
    return name if port is None else f"{name}{port}"


class Design:
    def __init__(self, work):
        self.cells = {}
        for row in read_table(work / "cells.tsv"):
            internal, switching, leakage, resting = (float(row[key]) for key in
                                                     ("internal_mw", "switching_mw", "leakage_mw", "clock_pin_mw"))
            self.cells[row["instance"]] = {
                "cell": row["cell"],
                "kind": row["kind"],
                "fence": row["fence"],
                "clock": row["clock"] == "1",
                "total": internal + switching + leakage,
                "switching": switching,
                "resting": resting,
            }
        self.nets = []
        self.fanout = defaultdict(set)
        self.driven = Counter()
        for row in read_table(work / "nets.tsv"):
            driver = row["driver"]
            if driver not in self.cells:
                raise CheckError(f"net {row['net']} is driven by {driver}, which the cell table does not hold")
            sinks = []
            for sink in row["sinks"].split():
                owner = sink.rsplit("/", 1)[0]
                sinks.append(owner)
                if owner in self.cells:
                    self.fanout[driver].add(owner)
            self.driven[driver] += 1
            self.nets.append({
                "name": row["net"],
                "driver": driver,
                "sinks": sinks,
                "wire_pf": float(row["wire_pf"]),
                "switching": float(row["switching_mw"]),
            })

    def is_clock_cell(self, name):
        cell = self.cells[name]
        return cell["kind"] == "clock_gate" or (cell["kind"] == "logic" and cell["clock"])

    def cell_class(self, name):
        kind = self.cells[name]["kind"]
        if kind == "pad":
            return "pads"
        if kind == "macro":
            return "sram"
        if kind == "physical":
            return "other"
        if kind == "register":
            return "flop"
        return "clock" if self.is_clock_cell(name) else "logic"

    def endpoint_unit(self, name):
        if self.cells[name]["kind"] == "pad":
            return ("pads", None)
        return named_unit(name) or ("core", None)

    def reach(self, start, fanout, transparent, memo):
        """Endpoints reached from a cell, through the cells for which transparent() holds."""
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            if expanded:
                reached = set()
                for sink in fanout.get(name, ()):
                    if self.cells[sink]["kind"] in ENDPOINT_KINDS:
                        reached.add(sink)
                    elif sink in memo:
                        reached |= memo[sink]
                memo[name] = frozenset(reached)
                open_cells.discard(name)
                continue
            open_cells.add(name)
            stack.append((name, True))
            for sink in fanout.get(name, ()):
                if sink not in memo and sink not in open_cells and transparent(sink):
                    stack.append((sink, False))
        return memo[start]


def shares(design):
    """Each cell's power as {unit: {class: mW}}, with the way its unit was found."""
    table = defaultdict(lambda: defaultdict(float))
    ways = Counter()
    logic_memo = {}
    clock_memo = {}
    for name, cell in design.cells.items():
        kind = cell["kind"]
        cell_class = design.cell_class(name)
        if kind in ENDPOINT_KINDS:
            unit = design.endpoint_unit(name)
            ways["by name"] += 1
            if cell_class == "flop":
                table[unit]["flop_clock"] += cell["resting"]
                table[unit]["flop_data"] += cell["total"] - cell["resting"]
            else:
                table[unit][cell_class] += cell["total"]
            continue
        if kind == "physical":
            table[("physical", None)]["other"] += cell["total"]
            continue
        if cell_class == "clock":
            sinks = design.reach(name, design.fanout, lambda sink: design.cells[sink]["kind"] == "logic"
                                 and design.cells[sink]["clock"], clock_memo)
            units = Counter(design.endpoint_unit(sink) for sink in sinks)
            pads = units.pop(("pads", None), 0)
            if units:
                count = sum(units.values())
                for unit, number in units.items():
                    table[unit]["clock"] += cell["total"] * number / count
                ways["clock by sinks"] += 1
            elif named_unit(name):
                table[named_unit(name)]["clock"] += cell["total"]
                ways["clock by name"] += 1
            elif pads:
                table[("pads", None)]["clock"] += cell["total"]
                ways["clock to pads"] += 1
            else:
                table[("unloaded", None)]["clock"] += cell["total"]
                ways["clock driving no sink"] += 1
            continue
        sinks = design.reach(name, design.fanout, lambda sink: design.cells[sink]["kind"] not in ENDPOINT_KINDS,
                             logic_memo)
        units = Counter(design.endpoint_unit(sink) for sink in sinks)
        pads = units.pop(("pads", None), 0)
        if units:
            unit = min(units, key=lambda unit: (-units[unit], unit_label(unit)))
            ways["logic by cone"] += 1
        elif named_unit(name):
            unit = named_unit(name)
            ways["logic by name"] += 1
        elif pads:
            unit = ("pads", None)
            ways["logic to pads"] += 1
        else:
            unit = ("core", None)
            ways["logic reaching no register"] += 1
        table[unit]["logic"] += cell["total"]
    return table, ways


def fence_nets(design):
    """Switching of the nets between each fenced transmit side and the cells outside every fence."""
    def fence_of(name):
        match = FENCE.fullmatch(design.cells[name]["fence"]) if name in design.cells else None
        return int(match[1]) if match else None

    rows = defaultdict(lambda: defaultdict(float))
    inside = defaultdict(float)
    for name, cell in design.cells.items():
        port = fence_of(name)
        if port is not None:
            inside[port] += cell["total"]
    for net in design.nets:
        driver = net["driver"]
        power = (design.cells[driver]["switching"] if design.driven[driver] == 1 else net["switching"])
        home = fence_of(driver)
        sink_fences = {fence_of(sink) for sink in net["sinks"] if sink in design.cells}
        if home is not None:
            outside = [sink for sink in net["sinks"] if sink in design.cells and fence_of(sink) is None]
            ports = [(home, "out", outside)] if outside else []
            for other in sink_fences - {home, None}:
                rows[other]["fence nets"] += 1
                rows[other]["fence mw"] += power
        else:
            outside = [driver]
            ports = [(port, "in", outside) for port in sink_fences if port is not None]
        for port, direction, cells in ports:
            to_pads = all(design.cells[name]["kind"] == "pad" for name in cells)
            key = "pad" if to_pads else direction
            rows[port][f"{key} nets"] += 1
            rows[port][f"{key} mw"] += power
            if not to_pads:
                rows[port]["wire pf"] += net["wire_pf"]
                if design.is_clock_cell(driver):
                    rows[port]["clock nets"] += 1
                    rows[port]["clock mw"] += power
    return rows, inside


def class_row(values):
    return [values.get(name, 0.0) for name in CLASSES]


def format_table(heading, rows):
    width = max(len(heading), *(len(label) for label, _ in rows))
    lines = ["  ".join([heading.ljust(width)] + [HEADINGS[name].rjust(9) for name in CLASSES] + ["total".rjust(9)])]
    for label, values in rows:
        lines.append("  ".join([label.ljust(width)] + [f"{value:9.3f}" for value in values] + [f"{sum(values):9.3f}"]))
    return lines


def expected_total(arguments):
    """The expected figure in mW, where it came from, what it covers (total, flops out, core), and sign-off's flops."""
    if arguments.expected_mw is not None:
        return arguments.expected_mw, "given", "total", None
    if arguments.expected_core_from:
        log = Path(arguments.expected_core_from)
        if not log.is_file():
            raise CheckError(f"no drop check log at {log} to take the expected core power from")
        figures = re.findall(r"^(shift|capture)_power_mw ([0-9.]+)$", log.read_text(), re.M)
        if len(figures) != 1:
            raise CheckError(f"{log} holds {len(figures)} lines of a shift or capture power, one expected")
        return float(figures[0][1]), str(log), "core", None
    if not arguments.expected_from:
        return None, None, None, None
    report = Path(arguments.expected_from)
    if not report.is_file():
        raise CheckError(f"no sign-off report at {report} to take the expected total from")
    try:
        figures = json.loads(report.read_text()).get("figures", {})
    except ValueError as error:
        raise CheckError(f"cannot read {report}: {error}")
    total, flops = figures.get("power_mw"), figures.get("sequential_power_mw")
    if not isinstance(total, (int, float)) or not isinstance(flops, (int, float)):
        raise CheckError(f"{report} holds no power_mw and sequential_power_mw figures")
    return float(total) - float(flops), str(report), "flops", float(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder with the tables of the power session")
    parser.add_argument("--expected-mw", type=float, help="total power that the breakdown must reproduce")
    parser.add_argument("--expected-from", help="sign-off report.json whose power_mw is the expected total")
    parser.add_argument("--expected-core-from", help="log of a scan drop check whose power line is the expected core")
    arguments = parser.parse_args()
    work = Path(arguments.work)

    try:
        session = read_session(work / "session.tsv")
        expected, source, basis, signoff_flops = expected_total(arguments)
        design = Design(work)
        table, ways = shares(design)
        crossings, inside = fence_nets(design)
    except CheckError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    # units and ports
    folded = defaultdict(lambda: defaultdict(float))
    for (name, _), values in table.items():
        for key, value in values.items():
            folded[name][key] += value
    totals = defaultdict(float)
    for values in folded.values():
        for key, value in values.items():
            totals[key] += value
    total = sum(totals.values())
    pads = totals["pads"]
    last = ("pads", "unloaded", "physical")
    middle = sorted((name for name in folded if name not in PORT_UNITS + last),
                    key=lambda name: -sum(folded[name].values()))
    order = list(PORT_UNITS) + middle + list(last)
    unit_rows = [(name, class_row(folded[name])) for name in order if name in folded]
    unit_rows.append(("total", class_row(totals)))
    port_rows = [(unit_label(unit), class_row(table[unit]))
                 for unit in sorted(table, key=lambda unit: (unit[0], unit[1] if unit[1] is not None else -1))
                 if unit[0] in PORT_UNITS]

    # consistency
    failures = []
    session_total = float(session["total_mw"])
    if abs(total - session_total) > SUM_TOLERANCE * session_total:
        failures.append(f"the cells add up to {total:.4f} mW, the design total is {session_total:.4f} mW")
    # Sign-off's session and this one read the flops' clock pin power apart:
    # where the Liberty gives state entries and a default, the router's timer
    # takes the default only in states that no entry covers. So against a
    # sign-off report only the classes other than the flops are held.
    # The scan drop checks leave the pads' own pins still, so their figure is
    # held against the core alone.
    flops = totals["flop_clock"] + totals["flop_data"]
    compared = {"total": total, "flops": total - flops, "core": total - pads}.get(basis)
    if expected is not None:
        deviation = 100.0 * (compared - expected) / expected
        verdict = "pass" if abs(deviation) <= TOLERANCE_PCT else "FAIL"
        what = {"total": "total", "flops": "total less the flops", "core": "core power"}[basis]
        check_line = (f"{what} {compared:.3f} mW against the expected {expected:.3f} mW ({source}): "
                      f"{deviation:+.2f}%, limit {TOLERANCE_PCT}%, {verdict}")
        if verdict == "FAIL":
            failures.append(f"the {what} of {compared:.3f} mW differs from the expected {expected:.3f} mW by "
                            f"{deviation:+.2f}%, more than {TOLERANCE_PCT}%")
        if signoff_flops is not None:
            check_line += (f"; flops {flops:.3f} mW here, {signoff_flops:.3f} mW in sign-off's report, "
                           f"not compared")
    else:
        check_line = f"total {total:.3f} mW, not compared, since no expected total was given"

    # fence nets
    fence_heading = ["fence", "in nets", "in mW", "out nets", "out mW", "wire pF", "clock mW", "pad nets", "pad mW",
                     "side mW"]
    fence_rows = []
    summed = defaultdict(float)
    for port in sorted(inside):
        values = crossings[port]
        row = [values["in nets"], values["in mw"], values["out nets"], values["out mw"], values["wire pf"],
               values["clock mw"], values["pad nets"], values["pad mw"], inside[port]]
        fence_rows.append((f"tx_port{port}", row))
        for index, value in enumerate(row):
            summed[index] += value
    fence_rows.append(("total", [summed[index] for index in range(len(fence_heading) - 1)]))
    between = sum(crossings[port]["fence nets"] for port in crossings)

    lines = [
        f"workload {session['workload']} at slow_1p08V_125C",
        f"layout {session['def']}",
        f"parasitics {session['spef']}",
        f"activity {session['activity']}",
        f"clock pins from {'the mode constraints' if session.get('clocks') == 'sdc' else 'the activity'}",
        f"activity on {session['pins_annotated']} of {session['pins_counted']} pins "
        f"({100.0 * int(session['pins_annotated']) / int(session['pins_counted']):.2f}%)",
        f"core power {total - pads:.3f} mW, pad power {pads:.3f} mW, total {total:.3f} mW",
        check_line,
        "",
        "power by unit and class (mW)",
    ]
    lines += format_table("unit", unit_rows)
    lines += ["", "ports (mW)"]
    lines += format_table("port", port_rows)
    lines += ["", "nets between the fenced transmit sides and the cells outside the fences (switching, mW)"]
    lines.append("  ".join([fence_heading[0].ljust(8)] + [text.rjust(9) for text in fence_heading[1:]]))
    for label, row in fence_rows:
        cells = [f"{value:9.0f}" if index in (0, 2, 6) else f"{value:9.3f}" for index, value in enumerate(row)]
        lines.append("  ".join([label.ljust(8)] + cells))
    if between:
        lines.append(f"{between:.0f} nets run from one fence straight into another")
    notes = ("flop clk is the internal power of each flop in a second evaluation with every pin but the clock "
             "held still at its duty, and flop data is the rest of the flop. A clock net cell is shared out over "
             "the units of the registers, gates and memories that it clocks, and a logic cell goes to the unit "
             "with most registers in its fanout cone.")
    lines += [""] + textwrap.wrap(notes, 100)
    lines.append("units found: " + ", ".join(f"{count} {way}" for way, count in sorted(ways.items())))
    lines += failures

    with open(work / "breakdown.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["unit"] + [f"{name}_mw" for name in CLASSES] + ["total_mw"])
        for label, row in unit_rows[:-1] + port_rows + unit_rows[-1:]:
            writer.writerow([label] + [f"{value:.6f}" for value in row] + [f"{sum(row):.6f}"])
    with open(work / "fence_nets.tsv", "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow([text.replace(" ", "_").lower() for text in fence_heading])
        for label, row in fence_rows:
            writer.writerow([label] + [f"{value:.6g}" for value in row])
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print("power_breakdown FAIL")
        return 1
    print("power_breakdown PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
