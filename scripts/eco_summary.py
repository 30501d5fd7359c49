#!/usr/bin/env python3
"""Figures of a metal-only change against the release layout it started from."""

import argparse
import re
import sys
import time

import klayout.db as db

COMPONENT = re.compile(r"\s*- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?")
NET_START = re.compile(r"    - (\S+)")


def read_def(path):
    """Components by name, and each net's pins and wiring text."""
    components = {}
    nets = {}
    special = []
    section = None
    name = None
    for line in open(path):
        if line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            name = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match and line.startswith("    - "):
                components[match.group(1)] = match.groups()[1:]
        elif section == "SPECIALNETS":
            special.append(line)
        elif section == "NETS":
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                nets[name] = [line, []]
            elif name is not None:
                nets[name][1].append(line.strip())
    result = {}
    for name, (head, wiring) in nets.items():
        connections = head.split(" + ")[0]
        extra = [line for line in wiring if not line.startswith("(")]
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", connections + " ".join(l for l in wiring if l.startswith("("))))
        result[name] = (pins, "\n".join(extra))
    return components, result, special


def layer_xor(base_path, eco_path, threads):
    """Area of the XOR of each layer and datatype that differs, in um2."""
    base = db.Layout()
    base.read(base_path)
    eco = db.Layout()
    eco.read(eco_path)
    infos = {(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()}
    store = db.DeepShapeStore()
    store.threads = threads
    differing = {}
    for layer, datatype in sorted(infos):
        regions = []
        for layout in (base, eco):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            differing[(layer, datatype)] = (difference.area() * base.dbu * base.dbu, difference.count(),
                                            difference.bbox().to_dtype(base.dbu))
    return sorted(infos), differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins the edits changed, one a line")
    parser.add_argument("--patch", required=True, help="edit list of the change")
    parser.add_argument("--mask-layers", default="8,19,10,29,30,49,50",
                        help="GDS layers that the change may alter (Metal1 to Metal4 and their vias)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    started = time.time()
    lines = []
    faults = []

    base_components, base_nets, base_special = read_def(options.base_def)
    eco_components, eco_nets, eco_special = read_def(options.eco_def)

    # cells
    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    common = set(base_components) & set(eco_components)
    resized = sorted(name for name in common if base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in common if base_components[name][1:] != eco_components[name][1:])
    lines.append("Cells against the release layout")
    lines.append("")
    lines.append(f"  {'figure':<16} {'count':>6}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"  {label:<16} {len(names):>6}")
        for name in names[:20]:
            lines.append(f"    {name}")
        if names:
            faults.append(f"{len(names)} cells {label}")
    lines.append("")

    # nets
    listed = set(open(options.nets).read().split())
    pins_changed = sorted(name for name in set(base_nets) | set(eco_nets)
                          if base_nets.get(name, ([], ""))[0] != eco_nets.get(name, ([], ""))[0])
    rerouted = sorted(name for name in set(base_nets) | set(eco_nets)
                      if base_nets.get(name, ([], ""))[1] != eco_nets.get(name, ([], ""))[1])
    others = [name for name in rerouted if name not in pins_changed]
    lines.append("Nets")
    lines.append("")
    lines.append(f"  nets with changed pins       {len(pins_changed)}")
    lines.append(f"  nets with changed wiring     {len(rerouted)}")
    lines.append(f"  changed wiring, same pins    {len(others)}")
    lines.append(f"  supply and pad wiring        {'same' if base_special == eco_special else 'changed'}")
    for name in others:
        cause = "pins unchanged, wiring differs" if name in eco_nets else "net removed"
        lines.append(f"    {name}: {cause}")
    if others:
        faults.append(f"{len(others)} nets rerouted without a pin change")
    if set(pins_changed) != listed:
        faults.append("nets with changed pins differ from the list of the edit stage")
        for name in sorted(set(pins_changed) ^ listed):
            lines.append(f"    {name}: {'not listed by' if name not in listed else 'unchanged against'} the edit stage")
    if base_special != eco_special:
        faults.append("supply or pad wiring changed")
    unrouted = [name for name in pins_changed if len(eco_nets.get(name, ([], ""))[0]) > 1
                and "ROUTED" not in eco_nets[name][1]]
    if unrouted:
        faults.append(f"{len(unrouted)} changed nets without wires: {' '.join(unrouted)}")
    lines.append("")

    # spares
    used = []
    for line in open(options.patch):
        words = line.split()
        if len(words) >= 3 and words[0] in ("connect", "disconnect") and words[1].startswith("spare_"):
            if words[1] not in used:
                used.append(words[1])
    lines.append("Spare cells used")
    lines.append("")
    lines.append(f"  {'instance':<16} {'cell':<18} {'x um':>9} {'y um':>9}")
    for name in used:
        master, status, x, y, orient = eco_components.get(name, ("missing", None, "0", "0", None))
        lines.append(f"  {name:<16} {master:<18} {int(x) / 1000:>9.2f} {int(y) / 1000:>9.2f}")
    lines.append("")

    # masks
    allowed = {int(layer) for layer in options.mask_layers.split(",")}
    infos, differing = layer_xor(options.base_gds, options.eco_gds, options.threads)
    lines.append(f"Masks: XOR of {len(infos)} GDS layers and datatypes, {len(differing)} differ")
    lines.append("")
    lines.append(f"  {'layer':<8} {'XOR um2':>10} {'polygons':>9}  extent (um)")
    for (layer, datatype), (area, count, box) in sorted(differing.items()):
        lines.append(f"  {f'{layer}/{datatype}':<8} {area:>10.2f} {count:>9}  {box}")
        if layer not in allowed:
            faults.append(f"GDS layer {layer}/{datatype} differs, outside the change's layers")
    lines.append("")

    lines.append("Verdict")
    lines.append("")
    if faults:
        lines.extend(f"  fault: {fault}" for fault in faults)
    else:
        lines.append("  metal-only: no cell changed, only the nets with changed pins were rerouted, "
                     "and only the change's layers differ")
    lines.append(f"  ({time.time() - started:.0f} s)")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
