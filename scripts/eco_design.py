#!/usr/bin/env python3
import argparse
import json
import os
import sys

# keys of design.json that hold paths, and those that hold none
PATH_KEYS = {"": ("files", "inc", "verilog", "spec", "model"), "bench": ("files", "inc", "data"), "flow": ("config", "sdc")}
OTHER_KEYS = {
    "": ("top", "clocks", "reset", "more_resets", "macros", "platform", "goal", "lineage", "language", "defines",
         "bench", "flow"),
    "bench": ("top", "seconds", "plusargs", "defines", "timescale"),
    "flow": (),
}


def moved(value, prefix, problems):
    if value is None:
        return None
    if isinstance(value, list):
        return [moved(item, prefix, problems) for item in value]
    if os.path.isabs(value):
        problems.append(f"{value} is an absolute path, so it can't name the patched copy's file")
        return value
    return f"{prefix}/{value}"


def paths(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy, with paths from the project root")
    parser.add_argument("--source", required=True, help="the patched copy of the checkout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    prefix = os.path.relpath(arguments.source)
    if prefix.startswith(".."):
        sys.exit(f"eco_design: {arguments.source} lies outside the project")
    with open(os.path.join(arguments.source, "design.json")) as source:
        design = json.load(source)

    # paths of each table
    problems = []
    written = []
    for table_name, keys in PATH_KEYS.items():
        table = design if not table_name else design.get(table_name)
        where = f"{table_name}." if table_name else ""
        if table is None:
            continue
        for key in table:
            if key in keys:
                table[key] = moved(table[key], prefix, problems)
                written += paths(table[key])
            elif key not in OTHER_KEYS[table_name]:
                problems.append(f"{where}{key} is a key of unknown use, whose paths would not be moved")

    # The bench runs from the project root, so a file named in a plusarg
    # would be read from the unpatched checkout.
    for plusargs in paths(design.get("bench", {}).get("plusargs")):
        if "/" in plusargs:
            problems.append(f"the plusargs '{plusargs}' seem to name a file")

    problems += [f"{path} does not exist" for path in written if not os.path.exists(path)]
    if problems:
        for problem in problems:
            print(f"eco_design: {problem}", file=sys.stderr)
        sys.exit(1)

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    bench = design.get("bench") or {}
    print(f"eco_design: {arguments.out} names {len(paths(design.get('files')))} design files and "
          f"{len(paths(bench.get('files')))} bench files in {prefix}, with {len(paths(bench.get('plusargs')))} runs")


if __name__ == "__main__":
    main()
