#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter form of the kit's antenna deck.

The kit's deck counts every net that touches source or drain diffusion as
protected, at every metal level, since it marks the diode once for the whole
net. A gate that its driver reaches only through a higher metal is then
passed on the lower levels too, although that metal is etched before the
driver is joined. The stricter form, written at run time from the kit's deck
into the work folder, takes a net as protected at a level only when the
diffusion is joined to it by that level, and drops the separate diode flag.

The check passes when the deck runs to its end, writes its report with every
rule category, and the report holds no marker. With --expect-markers it
passes only when markers are found, which is how a damaged layout is shown to
be refused.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# edits of the kit's deck: (pattern, replacement, what it does)
EDITS = [
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)",
     "no net is flagged as protected as a whole"),
    (r"\{ var => eval\(layer\.to_s\) \}", '{ "d" => diode, var => eval(layer.to_s) }',
     "each level sees the diffusion joined to the net by that level"),
    (r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)",
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)",
     "a net with diffusion joined by that level has no ratio there"),
    (r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", None,
     "the deck's own folder stays the kit's, for its rule values"),
]


def write_deck(kit_deck: Path, out: Path) -> None:
    text = kit_deck.read_text()
    for pattern, replacement, what in EDITS:
        if replacement is None:
            replacement = r"\1script_dir = '" + str(kit_deck.parent) + "'"
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            sys.exit(f"antenna-strict FAIL: the kit's deck holds {count} places for '{what}', not one")
    out.write_text(text)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--expect-markers", action="store_true")
    arguments = parser.parse_args()

    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_strict.drc"
    report = work / "antenna_strict.lyrdb"
    log = work / "antenna_strict.log"
    report.unlink(missing_ok=True)
    if not kit_deck.is_file():
        print(f"antenna-strict FAIL: no kit deck at {kit_deck}")
        return 1
    if not Path(arguments.gds).is_file():
        print(f"antenna-strict FAIL: no GDS at {arguments.gds}")
        return 1
    write_deck(kit_deck, deck)

    command = [arguments.klayout, "-b", "-r", str(deck), "-rd", f"input={Path(arguments.gds).resolve()}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    with log.open("w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"antenna-strict FAIL: the deck ended with exit {status}; see {log}")
        return 1
    if not report.is_file():
        print(f"antenna-strict FAIL: the deck wrote no report; see {log}")
        return 1
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        print(f"antenna-strict FAIL: the report can't be read ({error})")
        return 1
    categories = [node.findtext("name") for node in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        print(f"antenna-strict FAIL: the report lists no metal ratio rule; see {report}")
        return 1
    markers = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "?").strip("'")
        markers[name] = markers.get(name, 0) + 1
    total = sum(markers.values())
    print(f"antenna-strict: {len(categories)} rules, {total} markers on {arguments.gds}")
    for name, count in sorted(markers.items()):
        print(f"  {name}: {count}")
    if arguments.expect_markers:
        verdict = total > 0
        print(f"antenna-strict self-test {'PASS: the damaged layout is refused' if verdict else 'FAIL: no marker'}")
    else:
        verdict = total == 0
        print(f"antenna-strict {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
