#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_parasitics.py    GDS fill shapes, calibration and fill capacitance report
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DESIGN = "mattole_fwd"
CORNERS = Path(__file__).resolve().parent.parent / "flow" / "corners.json"


class FillError(Exception):
    pass


def read_layout(path):
    if not path.is_file():
        raise FillError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise FillError(f"cannot read {path}: {error}")
    top = layout.cell(DESIGN)
    if top is None:
        raise FillError(f"{path} has no cell {DESIGN}")
    return layout, top


def layer_names(properties):
    """Layer and datatype to name, from the kit's KLayout layer properties."""
    try:
        tree = ElementTree.parse(properties)
    except (OSError, ElementTree.ParseError) as error:
        raise FillError(f"cannot read the kit's layer table {properties}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(?:@\d+)?", (entry.findtext("source") or "").strip())
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise FillError(f"{properties} names no layer")
    return names


def added_shapes(filled, unfilled):
    """Shapes of the filled top cell that the unfilled one lacks, per layer."""
    filled_layout, filled_top = filled
    unfilled_layout, unfilled_top = unfilled
    if filled_layout.dbu != unfilled_layout.dbu:
        raise FillError(f"database units differ: {filled_layout.dbu} and {unfilled_layout.dbu}")
    if filled_top.bbox() != unfilled_top.bbox():
        raise FillError(f"outlines differ: {filled_top.bbox()} and {unfilled_top.bbox()}")

    # The fill goes into the top cell alone, so every cell and every
    # instance must be the unfilled layout's
    filled_cells = sorted(cell.name for cell in filled_layout.each_cell())
    unfilled_cells = sorted(cell.name for cell in unfilled_layout.each_cell())
    if filled_cells != unfilled_cells:
        raise FillError("the two layouts hold different cells")
    if filled_top.child_instances() != unfilled_top.child_instances():
        raise FillError("the two top cells hold different numbers of instances")

    added = {}
    for index in filled_layout.layer_indexes():
        info = filled_layout.get_info(index)
        shapes = db.Region(filled_top.shapes(index))
        other = unfilled_layout.find_layer(info.layer, info.datatype)
        before = db.Region(unfilled_top.shapes(other)) if other is not None else db.Region()
        if not (before - shapes).is_empty():
            raise FillError(f"layer {info.layer}/{info.datatype} lost shapes in the filled layout")
        extra = shapes - before
        if not extra.is_empty():
            added[(info.layer, info.datatype)] = extra
    for index in unfilled_layout.layer_indexes():
        info = unfilled_layout.get_info(index)
        if filled_layout.find_layer(info.layer, info.datatype) is None \
                and not unfilled_top.shapes(index).is_empty():
            raise FillError(f"layer {info.layer}/{info.datatype} is missing from the filled layout")
    return added


def rectangles(region):
    """Manhattan fill pieces cut into rectangles."""
    boxes = []
    for polygon in region.each_merged():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                raise FillError(f"fill piece at {polygon.bbox()} is not Manhattan")
            boxes.append(piece.bbox())
    return boxes


def write_shapes(args):
    names = layer_names(args.layers)
    filled = read_layout(args.filled)
    unfilled = read_layout(args.unfilled)
    added = added_shapes(filled, unfilled)
    if not added:
        raise FillError(f"{args.filled} adds no shape to {args.unfilled}")
    unnamed = [f"{layer}/{datatype}" for layer, datatype in added if (layer, datatype) not in names]
    if unnamed:
        raise FillError(f"added shapes on {', '.join(unnamed)}, which the kit's layer table does not name")
    found = {names[key].split(".")[0] for key in added}
    missing = [name for name in args.require if name not in found]
    if missing:
        raise FillError(f"no fill added on {', '.join(missing)}")

    # Written under a temporary name, so that a failed run leaves no output
    layout, top = filled
    args.out.parent.mkdir(parents=True, exist_ok=True)
    partial = args.out.with_name(args.out.name + ".part")
    box = top.bbox()
    try:
        with open(partial, "w") as target:
            target.write(f"dbu {layout.dbu:.6g}\n")
            target.write(f"outline {box.left} {box.bottom} {box.right} {box.top}\n")
            for (layer, datatype), region in sorted(added.items()):
                name = names[(layer, datatype)].split(".")[0]
                pieces = rectangles(region)
                area = region.area() * layout.dbu ** 2
                target.write(f"layer {name} {layer}/{datatype} {len(pieces)} {area:.3f}\n")
                print(f"{names[(layer, datatype)]:<16} {layer:>3}/{datatype:<3} {len(pieces):8d} boxes"
                      f" {area:12.0f} um2")
                for piece in pieces:
                    target.write(f"{name} {piece.left} {piece.bottom} {piece.right} {piece.top}\n")
            target.write("end\n")
    except FillError:
        partial.unlink()
        raise
    os.replace(partial, args.out)


# ----------------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------------

UNITS = {"PF": 1e3, "FF": 1.0}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
NET_START = re.compile(rf"\*D_NET\s+(\S+)\s+({NUMBER})")
RESISTOR = re.compile(rf"\d+\s+\S+\s+\S+\s+({NUMBER})")


def read_totals(path):
    """Total capacitance (fF) and resistance (ohm) of every net."""
    if not path.is_file():
        raise FillError(f"{path} does not exist")
    fields = {}
    names = {}
    nets = {}
    net = None
    section = "header"
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            keyword = text.split(None, 1)[0]
            if section == "header" and keyword.startswith("*") and not keyword[1:].isdigit() \
                    and keyword not in {"*NAME_MAP", "*PORTS", "*D_NET"}:
                fields[keyword] = text[len(keyword):].strip()
                continue
            if section == "header":
                design = fields.get("*DESIGN", "").strip('"')
                if design != DESIGN:
                    raise FillError(f"{path} is a SPEF of '{design}', not {DESIGN}")
                scale, unit = (fields.get("*C_UNIT", "") + " ?").split()[:2]
                if unit not in UNITS or fields.get("*R_UNIT", "").split() != ["1", "OHM"]:
                    raise FillError(f"{path} has units C {fields.get('*C_UNIT')} and R {fields.get('*R_UNIT')}")
                cap_scale = float(scale) * UNITS[unit]
                section = "top"
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                match = NET_START.fullmatch(text)
                if not match:
                    raise FillError(f"{path} line {number}: cannot read '{text[:120]}'")
                net = names.get(match.group(1), match.group(1))
                nets[net] = [float(match.group(2)) * cap_scale, 0.0]
                section = "net"
            elif keyword in {"*CONN", "*CAP"} and section in {"net", "conn", "cap"}:
                section = keyword[1:].lower()
            elif keyword == "*RES" and section in {"net", "conn", "cap"}:
                section = "res"
            elif keyword == "*END" and section in {"net", "conn", "cap", "res"}:
                section = "between"
            elif section == "names":
                key, name = text.split(None, 1)
                names[key] = name
            elif section == "res":
                match = RESISTOR.fullmatch(text)
                if not match:
                    raise FillError(f"{path} line {number}: cannot read '{text[:120]}'")
                nets[net][1] += float(match.group(1))
            elif section not in {"ports", "conn", "cap"}:
                raise FillError(f"{path} line {number}: '{text[:120]}' in the {section} section")
    if section != "between" or not nets:
        raise FillError(f"{path} ends in the {section} section after {len(nets)} nets")
    return nets


def corner_factor(corner):
    with open(CORNERS) as source:
        return json.load(source)[corner]["cap_factor"]


def at_corner(nets, factor):
    """Totals of a SPEF of C_UNIT 1 PF, scaled as sign-off scales them."""
    return {name: [capacitance * factor, resistance] for name, (capacitance, resistance) in nets.items()}


# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

# Sign-off's SPEF and an extraction of the same database with the same rules
# are written by one program, so they agree to the last printed digit
NET_TOLERANCE = 0.001
TOTAL_TOLERANCE = 1e-6


def compare(reference, here):
    """Worst per-net and the total differences; fails on any net missing."""
    missing = sorted(set(reference) ^ set(here))
    if missing:
        raise FillError(f"{len(missing)} nets are in one SPEF only, {missing[0]} among them")
    worst = max(reference, key=lambda net: abs(here[net][0] - reference[net][0]))
    worst_resistance = max(reference, key=lambda net: abs(here[net][1] - reference[net][1]))
    total_reference = sum(value[0] for value in reference.values())
    total_here = sum(value[0] for value in here.values())
    return {
        "worst": worst,
        "difference": here[worst][0] - reference[worst][0],
        "worst_resistance": worst_resistance,
        "resistance_difference": here[worst_resistance][1] - reference[worst_resistance][1],
        "total_reference": total_reference,
        "total_here": total_here,
        "changed": sum(1 for net in reference if abs(here[net][0] - reference[net][0]) > NET_TOLERANCE),
    }


def calibration_line(signoff_file, unfilled_file):
    """Sign-off's slow SPEF against this extraction without the added fill."""
    signoff = read_totals(signoff_file)
    unfilled = at_corner(read_totals(unfilled_file), corner_factor("slow"))
    result = compare(signoff, unfilled)
    line = (f"RESULT  calibration  {len(signoff)} nets  total {result['total_here']:.3f} fF here,"
            f" {result['total_reference']:.3f} fF in sign-off  worst net {result['difference']:+.4f} fF"
            f" ({result['worst']})  worst resistance {result['resistance_difference']:+.4f} ohm"
            f"  {result['changed']} nets apart")
    relative = abs(result["total_here"] - result["total_reference"]) / result["total_reference"]
    if result["changed"] or relative > TOTAL_TOLERANCE or abs(result["resistance_difference"]) > NET_TOLERANCE:
        raise FillError(f"the extraction without the added fill is not sign-off's: {line}")
    return line


def calibrate(args):
    print(calibration_line(args.signoff, args.unfilled))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def shape_layers(path):
    layers = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "layer":
                layers[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
    return layers


def read_timing(path):
    """Worst slacks, listed endpoints and watched endpoints of one session."""
    if not path.is_file():
        raise FillError(f"{path} does not exist")
    text = path.read_text()
    result = re.search(r"^RESULT  timing  \S+  \S+  setup (\S+) ns  tns (\S+) ns over (\d+) endpoints"
                       r"  hold (\S+) ns$", text, re.M)
    if not result:
        raise FillError(f"{path} holds no timing result")
    timing = {"setup": float(result.group(1)), "tns": float(result.group(2)), "misses": int(result.group(3)),
              "hold": float(result.group(4))}
    for kind in ("ENDPOINT", "WATCH"):
        for check, rank, slack, pin in re.findall(rf"^{kind}  \S+  \S+  (\w+)\s+(\d+)  (\S+)  (\S+)$", text, re.M):
            timing.setdefault((kind, check), []).append((float(slack), pin))
    return timing


def report(args):
    slow = corner_factor("slow")
    out = [calibration_line(args.signoff, args.unfilled)]

    # Added fill, all metals, at the slow corner
    signoff = read_totals(args.signoff)
    filled = read_totals(args.fill)
    base_total = sum(value[0] for value in signoff.values())
    fill_result = compare(signoff, filled)
    added = {net: filled[net][0] - signoff[net][0] for net in signoff}
    together = sum(added.values())
    layers = shape_layers(args.shapes)
    boxes = sum(layers[name][1] for name, _ in args.layer)
    out.append(f"RESULT  gds fill  {boxes} boxes as ground special wires add {together:+.1f} fF"
               f" ({together / base_total:+.2%}) over {fill_result['changed']} nets at the slow corner")

    # Flow's own fill
    unfilled = read_totals(args.unfilled)
    removed = compare(unfilled, read_totals(args.database_fill_removed))
    grounded = compare(unfilled, read_totals(args.database_fill_grounded))
    change = (removed["total_here"] - removed["total_reference"]) * slow
    grounded_change = (grounded["total_here"] - grounded["total_reference"]) * slow
    out.append(f"RESULT  database fill  removed {change:+.3f} fF over {removed['changed']} nets,"
               f" the same shapes as ground special wires {grounded_change:+.1f} fF"
               f" ({grounded_change / base_total:+.2%}) over {grounded['changed']} nets")
    every = compare(signoff, read_totals(args.all_fill))
    every_change = every["total_here"] - every["total_reference"]
    out.append(f"RESULT  all fill  gds and database fill as ground special wires add {every_change:+.1f} fF"
               f" ({every_change / base_total:+.2%}) over {every['changed']} nets")

    # Timing
    timing = {}
    for corner, run, path in args.timing:
        timing[(corner, run)] = read_timing(Path(path))
    runs = ["signoff", "fill", "all_fill"]
    titles = {"signoff": "without fill", "fill": "gds fill", "all_fill": "all fill"}
    slacks = "  ".join(f"{titles[run]} {timing[('slow', run)]['setup']:+.6f} ns,"
                       f" tns {timing[('slow', run)]['tns']:.3f} ns over {timing[('slow', run)]['misses']}"
                       f" endpoints" for run in runs)
    out.append(f"RESULT  slow setup  {slacks}")
    slacks = "  ".join(f"{titles[run]} {timing[('fast', run)]['hold']:+.6f} ns" for run in runs)
    out.append(f"RESULT  fast hold  {slacks}")

    # Per net
    ratios = [added[net] / signoff[net][0] for net in signoff if signoff[net][0] > 0]
    values = list(added.values())
    out.append("")
    out.append("Added capacitance per net at the slow corner, gds metal fill grounded.")
    out.append("")
    out.append(f"{'':<14} {'added fF':>10} {'added':>9}")
    for label, fraction in [("median", 0.5), ("90th", 0.9), ("99th", 0.99), ("99.9th", 0.999)]:
        out.append(f"{label:<14} {percentile(values, fraction):10.3f} {percentile(ratios, fraction):9.2%}")
    out.append(f"{'maximum':<14} {max(values):10.3f} {max(ratios):9.2%}")
    out.append(f"{'minimum':<14} {min(values):10.3f} {min(ratios):9.2%}")
    out.append("")
    out.append(f"{'nets':<14} {len(ratios):10d}")
    for limit in (0.05, 0.10, 0.20):
        count = sum(1 for ratio in ratios if ratio > limit)
        out.append(f"{'above ' + format(limit, '+.0%'):<14} {count:10d} {count / len(ratios):9.2%}")
    out.append(f"{'lower':<14} {sum(1 for value in values if value < 0):10d}")
    out.append("")
    out.append("Nets that gain the most.")
    out.append("")
    out.append(f"{'net':<56} {'before fF':>10} {'added fF':>10} {'added':>8}")
    for net in sorted(added, key=added.get, reverse=True)[:10]:
        out.append(f"{net:<56} {signoff[net][0]:10.3f} {added[net]:10.3f} {added[net] / signoff[net][0]:8.2%}")

    # Per layer
    out.append("")
    out.append("Added capacitance per fill layer at the slow corner, each layer's gds fill extracted alone.")
    out.append("")
    out.append(f"{'layer':<10} {'boxes':>8} {'area um2':>10} {'added fF':>10} {'of total':>9} {'above +5%':>10}")
    layer_sum = 0.0
    for name, path in args.layer:
        alone = at_corner(read_totals(Path(path)), slow)
        alone_added = {net: alone[net][0] - signoff[net][0] for net in signoff}
        total = sum(alone_added.values())
        layer_sum += total
        above = sum(1 for net in signoff if signoff[net][0] > 0 and alone_added[net] / signoff[net][0] > 0.05)
        _, count, area = layers[name]
        out.append(f"{name:<10} {count:8d} {area:10.0f} {total:10.1f} {total / base_total:9.2%} {above:10d}")
    out.append(f"{'sum':<10} {'':8} {'':10} {layer_sum:10.1f} {layer_sum / base_total:9.2%}")
    out.append(f"{'together':<10} {boxes:8d} {'':10} {together:10.1f} {together / base_total:9.2%}")
    if "Activ" in layers:
        out.append(f"{'Activ':<10} {layers['Activ'][1]:8d} {layers['Activ'][2]:10.0f} {'left out':>10}")
    out.append("")
    out.append(f"Every net's total capacitance is summed, so a coupling capacitance counts at both of its"
               f" nets. The nets hold {base_total:.1f} fF at the slow corner without the added fill.")

    # Endpoints
    for corner, check in [("slow", "setup"), ("fast", "hold")]:
        for run in runs:
            listed = timing[(corner, run)].get(("ENDPOINT", check), [])
            out.append("")
            out.append(f"Ten worst {check} endpoints at the {corner} corner, {titles[run]}.")
            out.append("")
            out.append(f"{'rank':>4} {'slack ns':>10}  endpoint")
            for rank, (slack, pin) in enumerate(listed, 1):
                out.append(f"{rank:4d} {slack:+10.3f}  {pin}")
        out.append("")
        out.append(f"Slack at sign-off's ten worst {check} endpoints at the {corner} corner.")
        out.append("")
        out.append(f"{'endpoint':<56} " + " ".join(f"{titles[run]:>13}" for run in runs))
        watched = {run: dict((pin, slack) for slack, pin in timing[(corner, run)].get(("WATCH", check), []))
                   for run in runs[1:]}
        for slack, pin in timing[(corner, "signoff")].get(("ENDPOINT", check), []):
            cells = [f"{slack:+13.3f}"] + [f"{watched[run][pin]:+13.3f}" if pin in watched[run] else f"{'':>13}"
                                           for run in runs[1:]]
            out.append(f"{pin:<56} " + " ".join(cells))

    text = "\n".join(out) + "\n"
    args.out.write_text(text)
    print(text, end="")


# Slow-corner setup with both fills, against the specification's floor
def check_setup(args):
    text = args.results.read_text()
    found = re.search(r"^RESULT  slow setup  .*all fill (\S+) ns,", text, re.M)
    if not found:
        raise FillError(f"{args.results} has no slow setup line with both fills")
    slack = float(found.group(1))
    if slack < args.min:
        raise FillError(f"slow setup with both fills {slack:+.6f} ns is below {args.min:+.3f} ns")
    print(f"PASS  fill setup  slow setup with both fills {slack:+.6f} ns, at least {args.min:+.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    shapes = commands.add_parser("shapes")
    shapes.add_argument("--filled", required=True, type=Path)
    shapes.add_argument("--unfilled", required=True, type=Path)
    shapes.add_argument("--layers", required=True, type=Path)
    shapes.add_argument("--require", nargs="+", default=[])
    shapes.add_argument("--out", required=True, type=Path)
    shapes.set_defaults(run=write_shapes)

    check = commands.add_parser("calibrate")
    check.add_argument("--signoff", required=True, type=Path)
    check.add_argument("--unfilled", required=True, type=Path)
    check.set_defaults(run=calibrate)

    results = commands.add_parser("report")
    for name in ["signoff", "unfilled", "fill", "all-fill", "database-fill-removed", "database-fill-grounded",
                 "shapes", "out"]:
        results.add_argument(f"--{name}", required=True, type=Path)
    results.add_argument("--layer", nargs=2, action="append", default=[], metavar=("NAME", "SPEF"))
    results.add_argument("--timing", nargs=3, action="append", default=[], metavar=("CORNER", "RUN", "LOG"))
    results.set_defaults(run=report)

    floor = commands.add_parser("check")
    floor.add_argument("--results", required=True, type=Path)
    floor.add_argument("--min", type=float, default=0.0)
    floor.set_defaults(run=check_setup)

    args = parser.parse_args()
    start = time.time()
    try:
        args.run(args)
    except (FillError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  fill parasitics  {error}")
        return 1
    print(f"{args.command} done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
