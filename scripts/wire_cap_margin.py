#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_cap_margin.py    Scales every capacitance of a sign-off SPEF
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from pathlib import Path

DESIGN = "mattole_fwd"

# Sign-off spreads the kit's nominal extraction rules through C_UNIT
CORNERS = json.loads((Path(__file__).resolve().parent.parent / "flow" / "corners.json").read_text())
CAP_UNITS = {name: f"{corner['cap_factor']:g} PF" for name, corner in CORNERS.items()}

HEADER_KEYS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
NAME_ENTRY = re.compile(r"\*\d+\s+\S+")
PORT_ENTRY = re.compile(r"\S+\s+[IOB](?:\s+\*[CLS](?:\s+\S+)+)*")
NET_START = re.compile(rf"(\*D_NET\s+\S+\s+)({NUMBER})")
CONN_ENTRY = re.compile(r"\*[IP]\s+\S+\s+[IOB](?:\s+\*[CLSD](?:\s+\S+)+)*")
GROUND_CAP = re.compile(rf"(\d+\s+\S+\s+)({NUMBER})")
COUPLING_CAP = re.compile(rf"(\d+\s+\S+\s+\S+\s+)({NUMBER})")
RESISTOR = re.compile(rf"\d+\s+\S+\s+\S+\s+{NUMBER}")


class SpefError(Exception):
    pass


def scaled(value, factor):
    return f"{float(value) * factor:.9g}"


def check_header(fields, corner):
    design = fields.get("*DESIGN", "").strip('"')
    if design != DESIGN:
        raise SpefError(f"*DESIGN is '{design}', not {DESIGN}")
    unit = " ".join(fields.get("*C_UNIT", "").split())
    if unit != CAP_UNITS[corner]:
        raise SpefError(f"*C_UNIT {unit} is not the {corner} corner's {CAP_UNITS[corner]}")


def scale(source, target, corner, factor):
    counts = {"nets": 0, "ground": 0, "coupling": 0}
    fields = {}
    section = "header"
    for number, line in enumerate(source, 1):
        text = line.strip()
        if not text:
            target.write(line)
            continue
        keyword = text.split(None, 1)[0]

        # Header
        if section == "header" and keyword in HEADER_KEYS:
            fields[keyword] = text[len(keyword):].strip()
            target.write(line)
            continue
        if section == "header":
            check_header(fields, corner)
            section = "top"

        # Sections
        if keyword == "*NAME_MAP" and section in {"top", "names"}:
            section = "names"
        elif keyword == "*PORTS" and section in {"top", "names"}:
            section = "ports"
        elif keyword == "*D_NET" and section in {"top", "names", "ports", "between"}:
            match = NET_START.fullmatch(text)
            if not match:
                raise SpefError(f"line {number}: cannot read '{text}'")
            line = match.group(1) + scaled(match.group(2), factor) + "\n"
            counts["nets"] += 1
            section = "net"
        elif keyword == "*CONN" and section == "net":
            section = "conn"
        elif keyword == "*CAP" and section in {"net", "conn"}:
            section = "cap"
        elif keyword == "*RES" and section in {"net", "conn", "cap"}:
            section = "res"
        elif keyword == "*END" and section in {"net", "conn", "cap", "res"}:
            section = "between"

        # Entries
        elif section == "names" and NAME_ENTRY.fullmatch(text):
            pass
        elif section == "ports" and PORT_ENTRY.fullmatch(text):
            pass
        elif section == "conn" and CONN_ENTRY.fullmatch(text):
            pass
        elif section == "cap" and (match := COUPLING_CAP.fullmatch(text) or GROUND_CAP.fullmatch(text)):
            kind = "coupling" if len(text.split()) == 4 else "ground"
            line = match.group(1) + scaled(match.group(2), factor) + "\n"
            counts[kind] += 1
        elif section == "res" and RESISTOR.fullmatch(text):
            pass
        else:
            raise SpefError(f"line {number}: cannot read '{text[:120]}' in the {section} section")
        target.write(line)

    if section == "header":
        check_header(fields, corner)
    if section != "between" or not counts["nets"]:
        raise SpefError(f"ends in the {section} section after {counts['nets']} nets")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CAP_UNITS))
    parser.add_argument("--factor", required=True, type=float)
    parser.add_argument("spef", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    if not 0.5 <= args.factor <= 2.0:
        print(f"FAIL  wire cap margin  factor {args.factor} is outside 0.5 to 2.0")
        return 1
    if not args.spef.is_file():
        print(f"FAIL  wire cap margin  {args.spef} does not exist")
        return 1
    if args.out.resolve() == args.spef.resolve():
        print(f"FAIL  wire cap margin  {args.out} would replace its own source")
        return 1
    if not args.spef.name.startswith(args.corner):
        print(f"FAIL  wire cap margin  {args.spef} is not named for the {args.corner} corner")
        return 1

    # Written under a temporary name, so that a failed run leaves no output
    args.out.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out.with_name(args.out.name + ".part")
    try:
        with open(args.spef, newline="") as source, open(partial, "w", newline="") as target:
            counts = scale(source, target, args.corner, args.factor)
    except (SpefError, UnicodeDecodeError) as error:
        partial.unlink(missing_ok=True)
        print(f"FAIL  wire cap margin  {args.spef}: {error}")
        return 1
    os.replace(partial, args.out)

    print(f"{args.spef.name} x{args.factor:.3f}: {counts['nets']} nets, {counts['ground']} ground and "
          f"{counts['coupling']} coupling capacitances scaled into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
