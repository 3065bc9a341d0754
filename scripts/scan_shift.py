#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py    Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "cases"
CHAINS = 9
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CONTROLS = ["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en"]


def fail(text):
    print(f"FAIL  scan shift  {text}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{Path(command[0]).name} stopped with code {result.returncode}, see {log}")


def kit_path(variable, *parts):
    if variable not in os.environ:
        fail(f"{variable} is not set")
    path = Path(os.environ[variable], *parts)
    if not path.exists():
        fail(f"{path} does not exist")
    return path


# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------

def read_chains(path):
    positions = {chain: [] for chain in range(CHAINS)}
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number} is not 'chain clock position instance': {line}")
        chain, clock, position = int(fields[0]), fields[1], int(fields[2])
        if chain not in positions:
            fail(f"{path}:{number} names chain {chain}, planned 0 to {CHAINS - 1}")
        positions[chain].append(position)
        clocks.setdefault(chain, set()).add(clock)

    lengths = []
    for chain in range(CHAINS):
        planned = "clk" if chain < 8 else "pclk"
        if not positions[chain]:
            fail(f"chain {chain} has no flops in {path}")
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            fail(f"chain {chain} positions in {path} are not 0 to {len(positions[chain]) - 1}")
        if clocks[chain] != {planned}:
            fail(f"chain {chain} is on {', '.join(sorted(clocks[chain]))}, planned {planned}")
        lengths.append(len(positions[chain]))
    return lengths


# ----------------------------------------------------------------------------
# Top-level ports of the netlist
# ----------------------------------------------------------------------------

PORT = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", re.S)


def read_ports(path, top):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    header_end = text.find(";", start.end())
    if end < 0 or header_end < 0:
        fail(f"module {top} in {path} is not closed")

    ports = {}
    for statement in text[header_end + 1:end].split(";"):
        statement = statement.strip()
        if not re.match(r"(input|output|inout)\b", statement):
            continue
        match = PORT.fullmatch(statement)
        if not match:
            fail(f"unparsed port declaration in {path}: {statement[:80]}")
        direction, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
                fail(f"unparsed port name in {path}: {name}")
            ports[name] = (direction, width, msb, lsb)
    return ports


def write_wrapper(ports, top, path):
    def bit_of(name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        return (match.group(1), int(match.group(2))) if match else (name, None)

    connections = []
    found = set()
    for name, (direction, width, msb, lsb) in sorted(ports.items()):
        base, bit = bit_of(name)
        pin = f"\\{name} " if bit is not None else name
        if base in ("scan_in", "scan_out"):
            if bit is None and width != CHAINS:
                fail(f"port {base} is {width} bits wide, {CHAINS} planned")
            connections.append(f".{pin}({name})")
            found.update([f"{base}[{k}]" for k in range(CHAINS)] if bit is None else [name])
        elif base in CONTROLS and bit is None:
            connections.append(f".{pin}({name})")
            found.add(name)
        elif direction == "input":
            connections.append(f".{pin}('0)")
        else:
            connections.append(f".{pin}()")

    wanted = set(CONTROLS)
    for base in ("scan_in", "scan_out"):
        wanted.update(f"{base}[{k}]" for k in range(CHAINS))
    missing = sorted(wanted - found)
    if missing:
        fail(f"netlist lacks ports {', '.join(missing[:6])}")

    lines = [
        "module scan_shift_dut (",
        "  input  logic       clk,",
        "  input  logic       pclk,",
        "  input  logic       rst_n,",
        "  input  logic       presetn,",
        "  input  logic       test_mode,",
        "  input  logic       scan_en,",
        f"  input  logic [{CHAINS - 1}:0] scan_in,",
        f"  output logic [{CHAINS - 1}:0] scan_out",
        ");",
        "",
        f"  {top} u_netlist (",
        ",\n".join(f"    {item}" for item in connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default="build/mattole_fwd/final/mattole_fwd.odb",
                        help="scan-stitched netlist, Verilog or OpenROAD database")
    parser.add_argument("--chains", default="build/mattole_fwd/gplace/scan_chains.txt",
                        help="chain record written by the flow")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--top", default="mattole_fwd")
    args = parser.parse_args()

    netlist = Path(args.netlist).resolve()
    chains = Path(args.chains).resolve()
    out = Path(args.out).resolve()
    for path in (netlist, chains):
        if not path.is_file():
            fail(f"{path} does not exist")
    out.mkdir(parents=True, exist_ok=True)
    print(f"netlist {netlist}")
    print(f"chains  {chains}")

    lengths = read_chains(chains)

    # Verilog from a database
    if netlist.suffix == ".odb":
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {{{netlist}}}\nwrite_verilog {{{out / 'netlist.v'}}}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], out / "write_netlist.log")
        netlist = out / "netlist.v"

    ports = read_ports(netlist, args.top)
    write_wrapper(ports, args.top, out / "scan_shift_dut.sv")

    # Cell models from the Liberty, except the clock gate
    liberty = kit_path("FLOW_HOME", "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {out / 'cells.v'}"],
        out / "cells.log")
    if re.search(r"^module sg13g2_slgcp_1\b", (out / "cells.v").read_text(), re.M):
        fail("the generated models already hold sg13g2_slgcp_1, so the written model would clash")

    # The macros' functional models
    sram = kit_path("PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sram_models = [sram / f"{macro}.v" for macro in MACROS] + [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for model in sram_models:
        if not model.is_file():
            fail(f"{model} does not exist")

    # Build
    # The flat netlist compiles in over seven minutes with the default -Os
    # and in under one at -O0, and the shift of about 1,000 cycles runs in
    # well under a second either way.
    sources = [out / "cells.v", BENCH / "clock_gate_model.v", *sram_models, netlist,
               out / "scan_shift_dut.sv", BENCH / "scan_shift_tb.sv"]
    run(["verilator", "--binary", "--timing", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O0",
         "--top-module", "scan_shift_tb",
         "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
         "--x-initial", "unique", "-Mdir", str(out / "obj"), "-o", "scan_shift",
         *map(str, sources)],
        out / "build.log")

    # Shift
    plusargs = ["+lengths=" + ",".join(map(str, lengths))]
    log = out / "shift.log"
    run([str(out / "obj" / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs], log)
    lines = log.read_text().splitlines()
    print("\n".join(line for line in lines if re.match(r"(PASS|FAIL|DONE)\b", line)))

    passed = [line for line in lines if re.match(r"PASS  chain \d+ ", line)]
    if not any(line.startswith("DONE") for line in lines):
        fail(f"the simulation did not finish, see {log}")
    if len(passed) != CHAINS:
        fail(f"{CHAINS - len(passed)} of {CHAINS} chains do not shift the pattern")
    print(f"PASS  scan shift  {CHAINS} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
