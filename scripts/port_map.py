#!/usr/bin/env python3
"""Picture of the port logic: every receive and transmit flop of a DEF as a dot in its port's colour."""

import argparse
import re
import sys
from pathlib import Path

from group_map import read_sizes, write_png

# transmit flops in full colour, receive flops in a pale one
COLOURS = [(220, 40, 40), (40, 90, 220), (30, 150, 50), (220, 140, 0),
           (150, 40, 180), (0, 160, 170), (140, 90, 40), (230, 60, 160)]
MACRO = (170, 170, 170)
OUTLINE = (0, 0, 0)
BACKGROUND = (255, 255, 255)
FLOP = re.compile(r"sg13g2_s?dfr")


def pale(colour):
    return tuple(value + (255 - value) * 3 // 5 for value in colour)


def read_def(path):
    die = None
    macros = []
    dots = []
    component = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    unit = re.compile(r"^u_core\.u_(rx|tx)_port(\d)\.")
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            match = component.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith("RM_IHPSG13"):
                macros.append((x, y, master))
                continue
            owner = unit.match(name)
            if owner and FLOP.match(master):
                dots.append((x, y, int(owner.group(2)), owner.group(1)))
    if die is None:
        raise SystemExit(f"port_map: {path} has no DIEAREA")
    return die, macros, dots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="LEF files of the macros")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--size", type=int, default=480)
    arguments = parser.parse_args()

    (die_x, die_y), macros, dots = read_def(arguments.def_file)
    for port in range(8):
        for part in ("rx", "tx"):
            if not any(dot[2] == port and dot[3] == part for dot in dots):
                raise SystemExit(f"port_map: no {part} flop of port {port} in {arguments.def_file}")
    sizes = read_sizes(arguments.lef)

    side = arguments.size
    scale = side / max(die_x, die_y)
    pixels = [[BACKGROUND] * side for _ in range(side)]

    def put(x, y, colour):
        column = int(x * scale)
        row = side - 1 - int(y * scale)
        if 0 <= column < side and 0 <= row < side:
            pixels[row][column] = colour

    for x, y, master in macros:
        if master not in sizes:
            raise SystemExit(f"port_map: no size given for {master}")
        width, height = (value * 1000 for value in sizes[master])
        for column in range(int(x * scale), int((x + width) * scale)):
            for row in range(int(y * scale), int((y + height) * scale)):
                put(column / scale, row / scale, MACRO)
    for part in ("rx", "tx"):
        for x, y, port, kind in dots:
            if kind == part:
                colour = COLOURS[port] if part == "tx" else pale(COLOURS[port])
                for dx in (0, 1):
                    for dy in (0, 1):
                        put(x + dx / scale, y + dy / scale, colour)
    for index in range(side):
        pixels[0][index] = pixels[side - 1][index] = OUTLINE
        pixels[index][0] = pixels[index][side - 1] = OUTLINE
    write_png(arguments.out, pixels, side, side)
    print(f"port_map: {len(dots)} port flops, {len(macros)} macros, written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
