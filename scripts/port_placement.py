#!/usr/bin/env python3
import argparse
import re
import sys

PORTS = range(8)
PAD_PINS = ("rxd0", "rxd1", "crs_dv", "rx_er", "txd0", "txd1", "tx_en")
PARTS = ("rx", "tx")
FLOP_MARKS = ("dfr", "sdfr", "dll")
SWAPPED = {"W", "E", "FW", "FE"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"port_placement: {message}")


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        master = None
        pin = None
        in_port = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = None
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif in_port and words[0] in ("RECT", "POLYGON"):
                if "MASK" in words:
                    del words[words.index("MASK"):words.index("MASK") + 2]
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                box = pins[master][pin]
                if box is None:
                    box = [min(xs), min(ys), max(xs), max(ys)]
                else:
                    box = [min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys)]
                pins[master][pin] = box
    offsets = {}
    for master, master_pins in pins.items():
        offsets[master] = {
            name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for name, box in master_pins.items() if box is not None
        }
    return sizes, offsets


def oriented(orient, width, height, px, py):
    # point of the master's frame in the placed box, origin at its lower left
    return {
        "N": (px, py),
        "S": (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "W": (height - py, px),
        "E": (py, width - px),
        "FW": (py, px),
        "FE": (height - py, width - px),
    }[orient]


def read_def(path):
    units = None
    die = None
    components = {}
    pins = {}
    nets = []
    section = None
    current = None
    current_pin = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in re.findall(r"-?\d+", line)[:4]]
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = [match.group(2), None]
                    current = name
                    text = match.group(3)
                else:
                    text = line
                place = PLACEMENT.search(text)
                if place and current:
                    components[current][1] = (int(place.group(2)), int(place.group(3)), place.group(4))

            elif section == "PINS":
                if words[0] == "-":
                    current_pin = words[1].replace("\\", "")
                place = PIN_PLACEMENT.search(line)
                if place and current_pin and current_pin not in pins:
                    pins[current_pin] = (int(place.group(1)), int(place.group(2)))

            elif section in ("SPECIALNETS", "NETS"):
                if net is None:
                    if words[0] != "-":
                        continue
                    net = {"name": words[1].replace("\\", ""), "ends": [], "use": "SIGNAL", "open": True}
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net["open"]:
                    head = line.split(" + ", 1)
                    if line.lstrip().startswith("+"):
                        head = ["", line]
                    for instance, pin in CONNECTION.findall(head[0]):
                        net["ends"].append((instance.replace("\\", ""), pin.replace("\\", "")))
                    if len(head) > 1:
                        net["open"] = False
                use = re.search(r"\+\s+USE\s+(\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if line.rstrip().endswith(";"):
                    nets.append(net)
                    net = None
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no COMPONENTS")
    return units, die, components, pins, nets


def main():
    parser = argparse.ArgumentParser(
        description="distance of every port's receive and transmit flops from its RMII pads, and the wire length")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and SRAM LEF files")
    parser.add_argument("--tsv", help="also write the figures as key and value lines to this file ('-' for stdout)")
    arguments = parser.parse_args()

    sizes, offsets = read_lefs(arguments.lef)
    units, die, components, def_pins, nets = read_def(arguments.def_file)
    die = [value / units for value in die]

    def box(name):
        master, place = components[name]
        if place is None:
            fail(f"{name} is not placed")
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        x, y, orient = place
        return x / units, y / units, width, height, orient

    def centre(name):
        x, y, width, height, orient = box(name)
        if orient in SWAPPED:
            width, height = height, width
        return x + width / 2, y + height / 2

    def edge_distances(x, y):
        return {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}

    def nearest_edge(x, y):
        distances = edge_distances(x, y)
        return min(distances, key=distances.get)

    # pads and their side
    ports = {}
    for port in PORTS:
        points = []
        for pin in PAD_PINS:
            name = f"u_pad_rmii{port}_{pin}.u_cell"
            if name not in components:
                fail(f"pad {name} of port {port} is missing")
            points.append(centre(name))
        sides = {nearest_edge(x, y) for x, y in points}
        if len(sides) != 1:
            fail(f"the pads of port {port} lie on several sides ({', '.join(sorted(sides))})")
        pad_x = sum(point[0] for point in points) / len(points)
        pad_y = sum(point[1] for point in points) / len(points)
        ports[port] = {"side": sides.pop(), "pads": (pad_x, pad_y)}

    # flops of every port
    flops = {(port, part): [] for port in PORTS for part in PARTS}
    prefixes = {f"u_core.u_{part}_port{port}.": (port, part) for port in PORTS for part in PARTS}
    for name, (master, _) in components.items():
        if not name.startswith("u_core.u_") or not any(mark in master for mark in FLOP_MARKS):
            continue
        key = prefixes.get(name[:name.find(".", len("u_core.u_")) + 1])
        if key:
            flops[key].append(centre(name))

    rows = []
    for port in PORTS:
        side = ports[port]["side"]
        pad_x, pad_y = ports[port]["pads"]
        row = {"port": port, "side": side}
        for part in PARTS:
            points = flops[(port, part)]
            if not points:
                fail(f"port {port} has no {part} flops under u_core.u_{part}_port{port}")
            row[part] = (
                len(points),
                sum(abs(x - pad_x) + abs(y - pad_y) for x, y in points) / len(points),
                sum(edge_distances(x, y)[side] for x, y in points) / len(points),
            )
        rows.append(row)

    # wire length of the signal nets
    # Every end is taken at the centre of its pin shapes in the LEF, turned as
    # the instance is, and a top-level pin at its placement point. The pad to
    # bond pad nets stand in SPECIALNETS and are counted with the rest.
    wire_length = 0.0
    signal_nets = 0
    for net in nets:
        if net["use"] in ("POWER", "GROUND") or any(instance == "*" for instance, _ in net["ends"]):
            continue
        xs = []
        ys = []
        for instance, pin in net["ends"]:
            if instance == "PIN":
                if pin not in def_pins:
                    fail(f"net {net['name']} ends on pin {pin}, which has no placement")
                x, y = def_pins[pin]
                xs.append(x / units)
                ys.append(y / units)
                continue
            if instance not in components:
                fail(f"net {net['name']} names instance {instance}, which is not a component")
            x, y, width, height, orient = box(instance)
            master = components[instance][0]
            if pin not in offsets.get(master, {}):
                fail(f"no LEF gives the shape of pin {pin} of {master}")
            px, py = offsets[master][pin]
            dx, dy = oriented(orient, width, height, px, py)
            xs.append(x + dx)
            ys.append(y + dy)
        signal_nets += 1
        if xs:
            wire_length += max(xs) - min(xs) + max(ys) - min(ys)
    if signal_nets == 0:
        fail(f"{arguments.def_file} has no signal nets")

    # tables
    header = ["Port", "Side", "Rx flops", "Rx to pads", "Rx from edge", "Tx flops", "Tx to pads", "Tx from edge"]
    lines = []
    for row in rows:
        lines.append([str(row["port"]), row["side"]] +
                     [f"{row[part][0]}" if index == 0 else f"{row[part][index]:.0f}"
                      for part in PARTS for index in range(3)])
    widths = [max(len(header[column]), *(len(line[column]) for line in lines)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(cell.rjust(width) if index >= 2 else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    print(rule)
    print()
    print(f"Distances are mean Manhattan distances in um from each flop's centre to the centroid of its "
          f"port's seven RMII pads, and from the die edge of the pad side. The {signal_nets} signal nets "
          f"have a half-perimeter wire length of {wire_length / 1000:.1f} mm.")

    if arguments.tsv:
        records = []
        for row in rows:
            records.append((f"port{row['port']}.side", row["side"]))
            for part in PARTS:
                count, pad_distance, edge_distance = row[part]
                records.append((f"port{row['port']}.{part}.flops", str(count)))
                records.append((f"port{row['port']}.{part}.pad_distance_um", f"{pad_distance:.1f}"))
                records.append((f"port{row['port']}.{part}.edge_distance_um", f"{edge_distance:.1f}"))
        records.append(("signal_nets", str(signal_nets)))
        records.append(("hpwl_um", f"{wire_length:.0f}"))
        text = "key\tvalue\n" + "".join(f"{key}\t{value}\n" for key, value in records)
        if arguments.tsv == "-":
            sys.stdout.write(text)
        else:
            with open(arguments.tsv, "w") as stream:
                stream.write(text)


if __name__ == "__main__":
    main()
