#!/usr/bin/env python3
"""Picture of the shift groups: every scan flop of the final DEF as a dot in the colour of its group."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# g0 to g3, then macros and the core outline
COLOURS = [(230, 60, 60), (60, 110, 230), (40, 170, 60), (230, 160, 20)]
MACRO = (150, 150, 150)
OUTLINE = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def read_groups(path):
    groups = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "position", "instance", "group", "kind"]:
            raise SystemExit(f"group_map: {path} is not a chain table")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[4] == "flop":
                groups[fields[2]] = int(fields[3])
    if not groups:
        raise SystemExit(f"group_map: {path} lists no flop")
    return groups


def read_def(path, groups):
    die = None
    macros = []
    dots = []
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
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
            elif name in groups:
                dots.append((x, y, groups[name]))
    if die is None:
        raise SystemExit(f"group_map: {path} has no DIEAREA")
    return die, macros, dots


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]), float(words[3])
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="LEF files of the macros")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--size", type=int, default=480)
    arguments = parser.parse_args()

    groups = read_groups(arguments.chains)
    (die_x, die_y), macros, dots = read_def(arguments.def_file, groups)
    if len(dots) != len(groups):
        raise SystemExit(f"group_map: {len(dots)} of {len(groups)} flops of the chain table found in the DEF")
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
            raise SystemExit(f"group_map: no size given for {master}")
        width, height = (value * 1000 for value in sizes[master])
        for column in range(int(x * scale), int((x + width) * scale)):
            for row in range(int(y * scale), int((y + height) * scale)):
                put(column / scale, row / scale, MACRO)
    for x, y, group in dots:
        for dx in (0, 1):
            for dy in (0, 1):
                put(x + dx / scale, y + dy / scale, COLOURS[group])
    for index in range(side):
        pixels[0][index] = pixels[side - 1][index] = OUTLINE
        pixels[index][0] = pixels[index][side - 1] = OUTLINE
    write_png(arguments.out, pixels, side, side)
    counts = [sum(1 for dot in dots if dot[2] == group) for group in range(4)]
    print(f"group_map: {len(dots)} flops, by group {counts}, {len(macros)} macros, written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
