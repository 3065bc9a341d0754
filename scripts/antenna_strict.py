#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py    Antenna rules on the GDS, diodes counted by layer
# ----------------------------------------------------------------------------
#
# The kit's KLayout antenna deck joins every layer of a net before it looks
# for a diode, so a gate counts as protected by a diode or driver that only a
# higher metal joins, and a net with any diode is held to the diode limit of
# Ant.e. In processing, a layer's charge reaches a diode only through the
# layers below it. This script writes a copy of the deck, at run time and
# outside the repository, in which:
#   - the flag "has a diode" is never set, so every net is held to Ant.b;
#   - each layer's area counts unless a diode larger than the Ant.g area is
#     joined through that layer or the layers below it.
# The check reads the GDS with the macros' own cells, so the metal and gates
# inside an SRAM count on the nets of its pins.
#
#   deck     write the changed deck
#   summary  read the report database, list each marker, fail on any

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Each change: the text in the kit's deck and its replacement. Each must be
# found exactly as often as given, or the deck has changed and the copy fails.
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }', 1),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area", 1),
]
SCRIPT_DIR = re.compile(r"^(\s*)script_dir = .*$", re.M)


def write_deck(kit_deck: Path, out: Path) -> None:
    text = kit_deck.read_text()
    for old, new, count in CHANGES:
        found = text.count(old)
        if found != count:
            sys.exit(f"FAIL  '{old}' found {found} times in {kit_deck}, expected {count}")
        text = text.replace(old, new)
    # The deck finds its rule values beside itself; the copy points there
    text, found = SCRIPT_DIR.subn(lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'", text)
    if found != 1:
        sys.exit(f"FAIL  script_dir set {found} times in {kit_deck}, expected 1")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"written: {out} (from {kit_deck}, {len(CHANGES)} changes and the rule folder)")


def summary(report: Path, log: Path, out: Path) -> int:
    if not report.is_file():
        sys.exit(f"FAIL  no report database {report}")
    log_text = log.read_text() if log.is_file() else ""
    # The deck logs each rule that it ran; a run cut short leaves rules out
    for rule in ("Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i"):
        if f"Executing rule {rule}" not in log_text and f"Executing {rule}" not in log_text:
            sys.exit(f"FAIL  the log {log} does not show rule {rule}: the deck did not finish")
    root = ElementTree.parse(report).getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        where = "no shape"
        ratios = []
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"polygon: \((.*)\)$", text)
            ratio = re.match(r"\[#(\w+_ratio)\] float: (\S+)$", text)
            if shape:
                points = [tuple(map(float, p.split(","))) for p in shape.group(1).split(";")]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                where = f"gate at {min(xs):.2f},{min(ys):.2f} to {max(xs):.2f},{max(ys):.2f} um"
            elif ratio and float(ratio.group(2)) > 0:
                ratios.append(f"{ratio.group(1)[:-6]} {float(ratio.group(2)):.1f}")
        markers.append((category, f"{where}; layer ratios: {', '.join(ratios) or 'none above 0'}"))
    lines = [f"# Written by scripts/antenna_strict.py from {report}",
             f"# {len(categories)} rule categories in the report, {len(markers)} markers"]
    for category, where in markers:
        lines.append(f"{category} {where}")
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    if markers:
        print(f"FAIL  {len(markers)} antenna markers; see {out}")
        return 1
    print("PASS  no antenna marker")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("--kit", type=Path, required=True, help="the kit's antenna.drc")
    deck.add_argument("--out", type=Path, required=True)
    read = commands.add_parser("summary")
    read.add_argument("--report", type=Path, required=True, help="the .lyrdb that the deck wrote")
    read.add_argument("--log", type=Path, required=True, help="the KLayout log of the run")
    read.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.command == "deck":
        write_deck(arguments.kit, arguments.out)
        return 0
    return summary(arguments.report, arguments.log, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
