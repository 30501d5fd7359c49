import argparse
import json
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*;", re.M)


def ports(path, top):
    text = Path(path).read_text()
    for match in HEADER.finditer(text):
        if match.group(1).lstrip("\\") != top:
            continue
        order = [name.strip() for name in match.group(2).split(",") if name.strip()]
        found = {}
        for direction, width, name in DECLARATION.findall(match.group(3)):
            found[name] = (direction, re.sub(r"\s", "", width))
        missing = [name for name in order if name not in found]
        if missing:
            sys.exit(f"unit_proof: {path}: no declaration for port {', '.join(missing)}")
        return [(name, *found[name]) for name in order]
    sys.exit(f"unit_proof: {path} has no module {top}")


def pairs(text):
    if text == "-":
        return {}
    return dict(item.split("=", 1) for item in text.split(";"))


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", name)
    if not match:
        return [name]
    low, high = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


def unit_entry(units_file, unit=None, module=None):
    for line in Path(units_file).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if fields and (fields[0] == unit or (unit is None and len(fields) > 1 and fields[1] == module)):
            if len(fields) != 8:
                sys.exit(f"unit_proof: {units_file}: {unit} needs eight fields, has {len(fields)}")
            name, module, clocks, resets, held, parameters, boxes, seconds = fields
            return {"module": module, "clocks": [bit for clock in clocks.split(",") for bit in bits(clock)],
                    "resets": pairs(resets), "held": pairs(held), "parameters": pairs(parameters),
                    "boxes": [] if boxes == "-" else boxes.split(","), "seconds": seconds}
    sys.exit(f"unit_proof: {unit or module} is not listed in {units_file}")


def flow_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def flow_map(items):
    return "{" + ", ".join(f"'{key}': {value}" for key, value in items.items()) + "}"


def wrapper(path, name, top, outer, inner, drive):
    lines = [f"module {name}({', '.join(port for port, _, _ in outer)});"]
    for port, direction, width in outer:
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    # the golden reader takes no expression at a pin, so each one gets a wire
    connections = []
    for port, _, width in inner:
        value = drive.get(port, port)
        value = {"0": "1'b0", "1": "1'b1"}.get(value, value)
        if not re.fullmatch(r"\w+|1'b[01]|\{[\w, ]+\}", value):
            lines.append(f"  wire {width + ' ' if width else ''}{port}_driven;")
            lines.append(f"  assign {port}_driven = {value};")
            value = f"{port}_driven"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {top} u_unit (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# A held input that release 1.4 lacked is tied in a wrapper around the
# netlist, because the golden has no port to hold. One that both designs have
# is held by the job if its value is 0 or 1, and else driven alike in
# wrappers around both.
def write_job(options):
    entry = unit_entry(options.units, options.unit)
    top = entry["module"]
    golden = ports(options.reference, top)
    candidate = ports(options.netlist, top)
    golden_names = {name: (direction, width) for name, direction, width in golden}
    candidate_names = {name: (direction, width) for name, direction, width in candidate}

    problems = []
    for name, direction, width in candidate:
        if name in golden_names:
            if golden_names[name] != (direction, width):
                problems.append(f"port {name} is {direction} {width} here and {' '.join(golden_names[name])} in the golden")
        elif name not in entry["held"]:
            problems.append(f"port {name} is new and not held")
        elif direction != "input":
            problems.append(f"port {name} is new and is no input")
    for name, _, _ in golden:
        if name not in candidate_names:
            problems.append(f"port {name} of the golden is missing")
    for name in entry["held"]:
        if name not in candidate_names:
            problems.append(f"held port {name} is no port of the netlist")
    for name in list(entry["clocks"]) + list(entry["resets"]):
        if name.split("[")[0] not in golden_names:
            problems.append(f"clock or reset {name} is no port of the golden")
    if problems:
        sys.exit(f"unit_proof: {options.unit}: " + "; ".join(problems))

    out = Path(options.out)
    constants = {}
    tied = {}
    driven = {}
    for name, value in entry["held"].items():
        if name not in golden_names:
            tied[name] = value
        elif value in ("0", "1"):
            constants[name] = value
        else:
            driven[name] = value

    golden_files = [options.reference]
    golden_top = top
    if driven:
        golden_top = f"{top}_driven"
        golden_files.append(str(out / "in" / "driven.v"))
        wrapper(golden_files[-1], golden_top, top, golden, golden, driven)

    candidate_files = [options.netlist]
    candidate_top = top
    if tied or driven:
        candidate_top = f"{top}_held"
        candidate_files.append(str(out / "in" / "held.v"))
        wrapper(candidate_files[-1], candidate_top, top, golden, candidate, {**tied, **driven})

    boxes = f"{options.reference}.boxes"
    relative = lambda path: str(Path(path).relative_to(out))
    job = [
        "input_paths:",
        f"  - {flow_list([relative(path) for path in golden_files] + [relative(boxes)])}",
        f"  - {flow_list([relative(path) for path in candidate_files] + [relative(boxes)])}",
        f"verilog_design1_top: '{golden_top}'",
        f"verilog_design2_top: '{candidate_top}'",
        f"liberty_files: {flow_list(options.lib)}",
        "golden_x: free",
        "mode: replace",
        "coarse_cells: true",
        "clock_gates: as_enables",
        f"clock: {flow_list(entry['clocks'])}",
    ]

    # A reset is taken as released away from the clock edges. In the core it
    # leaves the synchronizer on an edge of clk and is timed for recovery and
    # removal, and the SPI side's reset ends with chip select, which leads the
    # first SCLK edge. Gates held open during reset would else load on the
    # releasing edge where the golden holds.
    if entry["resets"]:
        job.append(f"reset: {flow_map(entry['resets'])}")
        job.append("reset_cycles: 4")
        job.append("race: hold")
    if constants:
        job.append(f"constants: {flow_map(constants)}")

    # With several clocks the reset counts no tick unless each round ticks
    # every clock, and the core's reset only reaches its units through the
    # synchronizer on clk.
    if len(entry["clocks"]) > 1:
        job.append("control_rule: off")
        if entry["resets"]:
            job.append("settle_on: each_clock")
    job += [
        f"budget_wall_s: {entry['seconds']}",
        f"threads: {options.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")


def source_of(files, module):
    for path in files:
        if re.search(rf"^\s*module\s+{module}\b", Path(path).read_text(), re.M):
            return path
    sys.exit(f"unit_proof: no source declares {module}")


def swap(files, old, new):
    return [new if path == old else path for path in files]


# Tie the pins that a box has only in release 1.5 in the golden's copy of the
# enclosing module, as the box's own proof held them. A value that names a
# port of the box stands for what the instance connects to that port. Every
# scan_enable pin is tied, also where release 1.4 had it, so that the proof
# shows the core holding them low in functional mode.
def tie_box_pins(text, module, held):
    instance = re.compile(rf"^(\s*{module}\s*(?:#\(.*?\))?\s*\w+\s*\()\n(.*?)\n(\s*\);)", re.M | re.S)

    def tie(match):
        connections = {}
        order = []
        for line in match.group(2).splitlines():
            pin = re.fullmatch(r"\s*\.(\w+)\((.*)\),?\s*", line)
            if not pin:
                sys.exit(f"unit_proof: cannot read the connection '{line.strip()}' of a {module}")
            connections[pin.group(1)] = pin.group(2)
            order.append(pin.group(1))
        for name, value in held.items():
            value = {"0": "1'b0", "1": "1'b1"}.get(value, value)
            value = re.sub(r"\b\w+\b", lambda word: connections.get(word.group(0), word.group(0)), value)
            if name not in connections:
                order.insert(0, name)
            connections[name] = value
        lines = [f"    .{name}({connections[name]})" for name in order]
        return match.group(1) + "\n" + ",\n".join(lines) + "\n" + match.group(3)

    text, count = instance.subn(tie, text)
    if count == 0:
        sys.exit(f"unit_proof: no instance of {module} to tie")
    return text


def write_sources(options):
    entry = unit_entry(options.units, options.unit)
    out = Path(options.out)
    new_files = options.new_rtl.split()
    old_files = options.old_rtl.split()

    for name, value in entry["parameters"].items():
        for version, files in (("15", new_files), ("14", old_files)):
            source = source_of(files, entry["module"])
            copy = out / f"rtl{version}" / Path(source).name
            text, count = re.subn(rf"^(\s*parameter\s+int\s+{name}\s*=\s*)[^,;\n]+$", rf"\g<1>{value}",
                                  Path(source).read_text(), flags=re.M)
            if count != 1:
                sys.exit(f"unit_proof: {source} has no parameter {name} to set")
            copy.write_text(text)
            files[:] = swap(files, source, str(copy))

    # boxes take the release 1.5 ports in both designs
    if entry["boxes"]:
        top_source = source_of(old_files, entry["module"])
        top_text = Path(top_source).read_text()
        for module in entry["boxes"]:
            source = source_of(new_files, module)
            box = out / "boxes" / Path(source).name
            box.parent.mkdir(exist_ok=True)
            text, count = re.subn(rf"^module\s+{module}\b", f"(* blackbox *)\nmodule {module}",
                                  Path(source).read_text(), flags=re.M)
            if count != 1:
                sys.exit(f"unit_proof: {source} does not declare {module} once")
            box.write_text(text)
            new_files[:] = swap(new_files, source, str(box))
            old_files[:] = swap(old_files, source_of(old_files, module), str(box))
            held = unit_entry(options.units, module=module)["held"]
            top_text = tie_box_pins(top_text, module, held)
        copy = out / "rtl14" / Path(top_source).name
        copy.write_text(top_text)
        old_files[:] = swap(old_files, top_source, str(copy))

    (out / "rtl15.f").write_text("\n".join(new_files) + "\n")
    (out / "rtl14.f").write_text("\n".join(old_files) + "\n")


RESULTS = {0: "proved", 1: "not equal", 2: "undecided", 3: "refused", 4: "refused", 5: "not run", 124: "timed out"}


# The table line names what stays open, and the unit's own file lists it all
def open_points(unit_dir, report):
    diagnosis = report.get("diagnosis") or {}
    lines = [f"{reason['code']}: {reason['detail']}" for reason in report.get("reasons", [])]
    lines += [f"open: {point}" for point in diagnosis.get("open", [])]
    lines += [f"differs under a guessed pairing: {point['golden']}" for point in diagnosis.get("failing", [])]
    lines += [f"no partner: {item['design']} {item['register']} ({item['cause']})" for item in diagnosis.get("unmatched", [])]
    lines += diagnosis.get("notes", [])
    (unit_dir / "undecided.txt").write_text("\n".join(lines) + "\n")

    short = [f"{len(diagnosis.get('open', []))} open", f"{diagnosis.get('undecided', 0)} undecided"]
    if diagnosis.get("failing_found"):
        short.append(f"{diagnosis['failing_found']} differ under a guessed pairing")
    short += diagnosis.get("notes", [])
    short += [reason["code"] for reason in report.get("reasons", [])]
    return "; ".join(short)


def write_summary(options):
    root = Path(options.dir)
    units = [line.split("#", 1)[0].split()[0] for line in Path(options.units).read_text().splitlines()
             if line.split("#", 1)[0].split()]
    rows = []
    failed = 0
    for unit in units:
        unit_dir = root / unit
        try:
            name, status, seconds = (unit_dir / "result.txt").read_text().split()
        except (OSError, ValueError):
            rows.append((unit, "no result", "-", "-"))
            failed += 1
            continue
        if not status.isdigit():
            rows.append((unit, f"{status} failed", "-", "-"))
            failed += 1
            continue
        result = RESULTS.get(int(status), f"exit {status}")
        points = "-"
        try:
            report = json.loads((unit_dir / "report.json").read_text())
        except (OSError, ValueError):
            report = None
            if int(status) in (0, 1, 2):
                result = "no report"
        if report is not None and report.get("exit_code") != int(status):
            result = f"exit {status}, report {report.get('exit_code')}"
        elif report is not None and int(status) == 2:
            points = open_points(unit_dir, report)
        elif report is not None and int(status) == 1:
            differences = report["comparison"].get("differences", [])
            points = "differs at " + ", ".join(item["golden"] for item in differences[:4])
        elif report is not None and int(status) in (3, 4):
            points = report.get("why", "")
        if result != "proved":
            failed += 1
        rows.append((unit, result, seconds, points))

    width = max(len(row[0]) for row in rows)
    lines = [f"{'unit':<{width}}  {'result':<10}  {'seconds':>7}  undecided points"]
    lines += [f"{unit:<{width}}  {result:<10}  {seconds:>7}  {points}" for unit, result, seconds, points in rows]
    lines.append(f"{len(rows) - failed} of {len(rows)} units proved")
    text = "\n".join(lines) + "\n"
    Path(options.out).write_text(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--units", required=True)
    job.add_argument("--unit", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--out", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--threads", type=int, default=4)

    field = commands.add_parser("field")
    field.add_argument("--units", required=True)
    field.add_argument("--unit", required=True)
    field.add_argument("name", choices=["module", "clocks", "boxes", "seconds"])

    sources = commands.add_parser("sources")
    sources.add_argument("--units", required=True)
    sources.add_argument("--unit", required=True)
    sources.add_argument("--new-rtl", required=True)
    sources.add_argument("--old-rtl", required=True)
    sources.add_argument("--out", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--units", required=True)
    summary.add_argument("--dir", required=True)
    summary.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "job":
        write_job(options)
    elif options.command == "sources":
        write_sources(options)
    elif options.command == "summary":
        sys.exit(write_summary(options))
    else:
        entry = unit_entry(options.units, options.unit)
        value = entry[options.name]
        if isinstance(value, list):
            value = " ".join(value)
        elif isinstance(value, dict):
            value = " ".join(f"{key}={item}" for key, item in value.items())
        print(value)


if __name__ == "__main__":
    main()
