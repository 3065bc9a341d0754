#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_figures.py    Worst endpoints, size and instances after sign-off
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_units  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "mattole_fwd"
CORNERS = json.loads((ROOT / "flow" / "corners.json").read_text())

SIZE_FIGURES = [
    ("cell_area_um2",   "cell area",             "um2"),
    ("macro_area_um2",  "macro area",            "um2"),
    ("utilisation_pct", "utilization",           "%"),
    ("core_width_um",   "core width",            "um"),
    ("core_height_um",  "core height",           "um"),
    ("core_area_um2",   "core area",             "um2"),
    ("die_width_um",    "die width",             "um"),
    ("die_height_um",   "die height",            "um"),
    ("die_area_um2",    "die area",              "um2"),
    ("placed_cells",    "placed cells",          ""),
    ("logic_cells",     "logic cells, synthesis", ""),
    ("synth_cells",     "cells, synthesis",      ""),
    ("registers",       "registers",             ""),
]

# Check roles of each side in sign-off's timing facts; recovery and
# removal stand apart
ROLES = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def fail(message):
    print(f"FAIL  release figures  {message}")
    sys.exit(1)


def read_report(path):
    if not Path(path).is_file():
        fail(f"no sign-off report {path}")
    report = json.loads(Path(path).read_text())
    return report.get("figures", {}), report.get("checks", {})


def signoff_item(checks, group, name):
    for item in checks.get(group, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"the sign-off report holds no item {group} {name}")


# Slack rows: side, role, port flag, ns, endpoint, startpoint
def worst_endpoints(timing, mode, corner, side, count):
    path = Path(timing) / mode / CORNERS[corner]["signoff"] / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off timing facts {path}")
    worst = {}
    with open(path) as channel:
        for number, line in enumerate(channel, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack row")
            _, _, role, _, slack, end, start = fields
            if role not in ROLES[side]:
                continue
            slack = float(slack)
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, role, start)
    if not worst:
        fail(f"{path} holds no {side} slack")
    return sorted(((slack, end, role, start) for end, (slack, role, start) in worst.items()))[:count]


def instance_counts(netlist):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    cells = {}
    power_units.read_liberty(str(platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"), cells, macro=False)
    for macro in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"):
        power_units.read_liberty(str(srams / f"{macro}_typ_1p20V_25C.lib"), cells, macro=True)
    _, instances = power_units.read_netlist(netlist, cells)
    kinds = {}
    for cell_name, _ in instances.values():
        kind = power_units.classify(cells[cell_name])
        kinds[kind] = kinds.get(kind, 0) + 1
    return len(instances), kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default=str(ROOT / f"build/signoff/{DESIGN}/report.json"))
    parser.add_argument("--timing", default=str(ROOT / f"build/signoff/{DESIGN}/timing"))
    parser.add_argument("--netlist", default=str(ROOT / f"build/{DESIGN}/final/{DESIGN}.v"))
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    figures, checks = read_report(args.report)
    lines = [f"report    {args.report}", f"netlist   {args.netlist}", ""]

    # Worst endpoints, each against sign-off's own worst item
    for side, corner, check in (("max", "slow", "setup"), ("min", "fast", "hold")):
        rows = worst_endpoints(args.timing, "func", corner, side, args.count)
        name = f"{check}/func/{CORNERS[corner]['signoff']}"
        text = signoff_item(checks, "slack", name)
        match = re.match(r"([-+0-9.eE]+) ns", text)
        if match is None or abs(float(match.group(1)) - rows[0][0]) > 0.0005:
            fail(f"worst {check} {rows[0][0]:+.6f} ns here, sign-off's item {name} reads '{text}'")
        lines.append(f"Ten worst {check} endpoints, func mode, {corner} corner ({CORNERS[corner]['signoff']})")
        lines.append("")
        lines.append(f"{'slack':>11}  {'check':13} endpoint, from startpoint")
        for slack, end, role, start in rows:
            lines.append(f"{slack:>+9.4f} ns  {role:13} {end}, from {start}")
        lines.append("")

    lines.append("Size, from the sign-off report")
    lines.append("")
    missing = []
    for key, label, unit in SIZE_FIGURES:
        if key not in figures:
            missing.append(key)
            lines.append(f"{label:24}{'none':>16}")
            continue
        value = figures[key]
        text = f"{value:,.0f}" if unit in ("", "um2") else f"{value:,.2f}"
        lines.append(f"{label:24}{text:>16} {unit}".rstrip())
    lines.append("")

    lines.append("Power and static drop, from the sign-off's power and ir checks")
    lines.append("")
    for group, name in (("power", "total"), ("ir", "drop/VDD"), ("ir", "drop/VSS")):
        lines.append(f"{group + ' ' + name:24}{signoff_item(checks, group, name)}")
    lines.append("")

    total, kinds = instance_counts(args.netlist)
    fill = kinds.get("fill", 0)
    lines.append("Instances of the final netlist")
    lines.append("")
    lines.append(f"{'with fill':24}{total:>16,}")
    lines.append(f"{'fill cells':24}{fill:>16,}")
    lines.append(f"{'without fill':24}{total - fill:>16,} (macros {kinds.get('macros', 0)}, "
                 f"ties {kinds.get('tie', 0):,}, antenna diodes {kinds.get('antenna', 0):,})")
    print("\n".join(lines))
    if missing:
        fail(f"the sign-off report holds no figure {', '.join(missing)}")


if __name__ == "__main__":
    main()
