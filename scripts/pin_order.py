#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py    Pin order file from the link bus order
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Link layer's bus order along the south edge, west to east
SOUTH_BUSES = ["up_rx", "byp_rx", "byp_tx", "loc_rx", "loc_tx", "dn_tx"]
BUS_SIGNALS = ["data", "valid", "sop", "eop", "bcnt", "err", "credit"]

# West edge, south to north
WEST_GROUPS = [
    ["test_mode", "scan_en", "scan_in", "scan_out"],
    ["rst_n", "clk"],
    ["presetn", "pclk", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"],
]


def read_ports(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = text[text.index("module mattole_fwd"):text.index(");")]
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        high, low = match.group(2), match.group(3)
        ports[match.group(4)] = (int(high), int(low)) if high else None
    return ports


def bits(name, ports):
    if name not in ports:
        sys.exit(f"error: the pin order names {name}, which is not a port of mattole_fwd")
    span = ports[name]
    if span is None:
        return [name]
    high, low = span
    return [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of mattole_fwd")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "mattole_fwd.sv"))
    parser.add_argument("--out", default=str(ROOT / "build" / "mattole_fwd" / "pin_order.txt"))
    arguments = parser.parse_args()

    ports = read_ports(arguments.rtl)
    rows = []
    for bus in SOUTH_BUSES:
        for signal in BUS_SIGNALS:
            rows += [("south", pin) for pin in bits(f"{bus}_{signal}", ports)]
    for group in WEST_GROUPS:
        for name in group:
            rows += [("west", pin) for pin in bits(name, ports)]

    placed = {re.sub(r"\[\d+\]$", "", pin) for _, pin in rows}
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"error: ports without a place in the pin order: {', '.join(missing)}")

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        "# mattole_fwd pin order: edge and pin, one a line",
        "# south runs west to east, west runs south to north",
    ]
    lines += [f"{edge} {pin}" for edge, pin in rows]
    out.write_text("\n".join(lines) + "\n")

    south = sum(1 for edge, _ in rows if edge == "south")
    print(f"{out}: {south} south pins, {len(rows) - south} west pins")


if __name__ == "__main__":
    main()
