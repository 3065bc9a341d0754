#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_crossings.py    Registers that outlive a reset, against it
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_table_inputs import MACROS, Netlist, parse_group, read_cells, run, tokens_of  # noqa: E402


def fail(text):
    print(f"FAIL  reset crossings  {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Clock pins of flops and clock gates
# ----------------------------------------------------------------------------

def clock_pins(path):
    """Clock pin of every flop, and clock and enable pins of every clock gate."""
    _, groups, _ = parse_group(tokens_of(path.read_text()), 0)
    pins = {}
    for kind, arguments, attributes, subgroups in groups[0][3]:
        if kind != "cell":
            continue
        flops = [group for group in subgroups if group[0] == "ff"]
        if flops:
            pins[arguments[0]] = {"clock": flops[0][2]["clocked_on"].strip("!")}
        if "clock_gating_integrated_cell" in attributes:
            roles = {}
            for group in subgroups:
                if group[0] != "pin":
                    continue
                for role in ("clock", "enable", "test"):
                    if group[2].get(f"clock_gate_{role}_pin") == "true":
                        roles[role] = group[1][0]
            pins[arguments[0]] = roles
    return pins


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

class Crossings:
    def __init__(self, netlist, pins, reset, home, outputs):
        self.netlist = netlist
        self.pins = pins
        self.reset = reset
        self.home = home
        self.port_cones = {}
        self.outputs = outputs
        self.loads = {}
        for name, instance in netlist.instances.items():
            directions = instance.get("port_directions", {})
            for pin, bits in instance["connections"].items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads.setdefault(bit, []).append((name, pin))

    def cell_type(self, instance):
        return self.netlist.instances[instance]["type"]

    def clock(self, instance):
        """Clock port of a register and the clock gates on its way, or a reason."""
        gates = []
        bit = self.netlist.pin_bit(instance, self.pins[self.cell_type(instance)]["clock"])
        for _ in range(64):
            what, item, _ = self.netlist.source(bit)
            if what == "port":
                return self.netlist.net(item), gates
            if what == "latch" and "enable" in self.pins.get(self.cell_type(item[0]), {}):
                gates.append(item[0])
                bit = self.netlist.pin_bit(item[0], self.pins[self.cell_type(item[0])]["clock"])
                continue
            return None, f"clock pin of {instance} is driven by {what}"
        return None, f"clock of {instance} passes more than 64 gates"

    def ports_behind(self, bit):
        """Input ports that reach a reset net asynchronously: through logic
        and through the reset pins of flops, never through data or clocks."""
        if bit in self.port_cones:
            return self.port_cones[bit]
        found = set()
        seen = set()
        pending = [bit]
        while pending:
            current = pending.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if current in self.netlist.ports:
                found.add(self.netlist.net(current))
            for instance, _, _ in self.netlist.driver.get(current, []):
                if self.netlist.kind(instance) == "flop":
                    pending.extend(self.netlist.pin_bit(instance, pin) for pin in self.netlist.untied(instance))
                    continue
                connections = self.netlist.instances[instance]["connections"]
                directions = self.netlist.instances[instance]["port_directions"]
                for name, bits in connections.items():
                    if directions.get(name) == "input":
                        pending.extend(bits)
        self.port_cones[bit] = found
        return found

    def cleared_by(self, instance):
        """Input ports that reach an asynchronous pin of a flop."""
        found = set()
        for pin in self.netlist.untied(instance):
            found |= self.ports_behind(self.netlist.pin_bit(instance, pin))
        return found

    def first_stage(self, flop, domain, domains):
        """Whether a flop's output reaches one flop of its own domain and nothing else."""
        loads = set()
        pending = [self.netlist.pin_bit(flop, pin) for pin in self.netlist.cells[self.cell_type(flop)]["outputs"]]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.outputs:
                return False
            for instance, pin in self.loads.get(bit, []):
                kind = self.netlist.kind(instance)
                if kind == "buffer":
                    pending.extend(self.netlist.pin_bit(instance, name) for name in self.netlist.cells.get(
                        self.cell_type(instance), {"outputs": ["Y"]})["outputs"])
                elif kind == "flop" and domains.get(instance, (None,))[0] == domain:
                    loads.add(instance)
                else:
                    return False
        return len(loads) == 1

    def cone(self, bits):
        """Storage elements one level of logic behind some nets, with the net that each drives."""
        reached = {}
        seen = set()
        pending = deque((bit, True) for bit in bits)
        while pending:
            bit, direct = pending.popleft()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.netlist.ports and not self.netlist.driver.get(bit):
                reached.setdefault(("port", bit), direct)
                reached[("port", bit)] = reached[("port", bit)] and direct
            for instance, _, _ in self.netlist.driver.get(bit, []):
                kind = self.netlist.kind(instance)
                if kind in ("flop", "latch", "macro"):
                    reached.setdefault(instance, direct)
                    reached[instance] = reached[instance] and direct
                    continue
                through = kind in ("buffer", "inverter")
                connections = self.netlist.instances[instance]["connections"]
                directions = self.netlist.instances[instance]["port_directions"]
                for name, pin_bits in connections.items():
                    if directions.get(name) == "input":
                        pending.extend((pin_bit, direct and through) for pin_bit in pin_bits)
        return reached

    def judge(self):
        flops = sorted(name for name in self.netlist.instances if self.netlist.kind(name) == "flop")
        domains = {}
        problems = []
        for flop in flops:
            domain, gates = self.clock(flop)
            if domain is None:
                problems.append(gates)
                continue
            domains[flop] = (domain, gates)

        judged = {}
        cleared = 0
        home = 0
        for flop, (domain, gates) in domains.items():
            if self.reset in self.cleared_by(flop):
                cleared += 1
            elif domain == self.home:
                home += 1
            else:
                judged.setdefault(domain, []).append(flop)

        offenders = []
        first_stages = 0
        for domain in sorted(judged):
            for flop in judged[domain]:
                cell = self.netlist.cells[self.cell_type(flop)]
                inputs = [self.netlist.pin_bit(flop, pin) for pin in cell["data"]]
                targets = [(flop, inputs)]
                for gate in domains[flop][1]:
                    enable = self.pins[self.cell_type(gate)]["enable"]
                    targets.append((gate, [self.netlist.pin_bit(gate, enable)]))
                first_stage = self.first_stage(flop, domain, domains)
                for target, bits in targets:
                    where = f"the enable of its clock gate {target}" if target != flop else "its input"
                    stage = target == flop and first_stage
                    for source, direct in sorted(self.cone(bits).items(), key=str):
                        if isinstance(source, tuple):
                            # The reset pin itself, which a synchronizer may sample
                            if self.netlist.net(source[1]) != self.reset:
                                continue
                            if stage:
                                first_stages += 1
                                continue
                            offenders.append(f"{domain} register {flop} takes the pin {self.reset} through "
                                             f"logic at {where}")
                            continue
                        kind = self.netlist.kind(source)
                        if kind == "latch":
                            offenders.append(f"{domain} register {flop} reaches latch {source}, which the "
                                             f"check does not trace through, at {where}")
                            continue
                        if kind != "flop" or self.reset not in self.cleared_by(source):
                            continue
                        # A first synchronizer stage samples the foreign register directly
                        if direct and stage and domains.get(source, (None,))[0] != domain:
                            first_stages += 1
                            continue
                        offenders.append(f"{domain} register {flop} takes {source}, which {self.reset} "
                                         f"clears asynchronously, at {where}")
        return problems, offenders, judged, cleared, home, first_stages


def main():
    parser = argparse.ArgumentParser(description="Check that no register that a reset leaves alone "
                                                 "samples a register that it clears asynchronously")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or OpenROAD databases")
    parser.add_argument("--top", default="mattole_fwd")
    parser.add_argument("--reset", default="rst_n", help="reset port")
    parser.add_argument("--home", default="clk", help="clock port of the domain that the reset belongs to")
    parser.add_argument("--out", default="build/checks/reset_crossings")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    liberty = Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    macro_libs = [Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib",
                       f"{macro}_slow_1p08V_125C.lib") for macro in MACROS]
    for path in [liberty, *macro_libs]:
        if not path.is_file():
            fail(f"{path} does not exist")
    try:
        cells = read_cells(liberty)
        pins = clock_pins(liberty)
    except (ValueError, KeyError) as error:
        fail(f"{liberty}: {error}")

    failed = 0
    for index, given in enumerate(args.netlists):
        netlist_path = Path(given).resolve()
        if not netlist_path.is_file():
            fail(f"{netlist_path} does not exist")
        stem = f"{index}_{netlist_path.parent.name}"

        # Verilog from a database
        if netlist_path.suffix == ".odb":
            script = out / f"{stem}.tcl"
            script.write_text(f"read_db {{{netlist_path}}}\nwrite_verilog {{{out / stem}.v}}\n")
            run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], out / f"{stem}.openroad.log")
            verilog = out / f"{stem}.v"
        else:
            verilog = netlist_path

        reads = "; ".join(f"read_liberty -lib {path}" for path in [liberty, *macro_libs])
        run(["yosys", "-q", "-p",
             f"{reads}; read_verilog {verilog}; hierarchy -check -top {args.top}; "
             f"opt_clean; insbuf; write_json {out / stem}.json"],
            out / f"{stem}.yosys.log")
        design = json.loads((out / f"{stem}.json").read_text())
        if args.top not in design["modules"]:
            fail(f"{netlist_path} has no module {args.top}")
        netlist = Netlist(design["modules"][args.top], cells)
        names = {netlist.net(bit) for bit in netlist.ports}
        outputs = {bit for port in design["modules"][args.top]["ports"].values()
                   if port["direction"] == "output" for bit in port["bits"] if isinstance(bit, int)}
        if args.reset not in names:
            fail(f"{netlist_path} has no input {args.reset}")

        try:
            problems, offenders, judged, cleared, home, first_stages = \
                Crossings(netlist, pins, args.reset, args.home, outputs).judge()
        except KeyError as error:
            fail(f"{netlist_path}: cell {error} is in no Liberty read")

        counts = ", ".join(f"{len(flops)} in {domain}" for domain, flops in sorted(judged.items())) or "none"
        left = f"{home} registers of {args.home} that {args.reset} leaves alone are not judged"
        if problems or offenders:
            failed += 1
            print(f"FAIL  reset crossings  {netlist_path}: {len(problems)} unread clocks, "
                  f"{len(offenders)} offenders; {left}")
            for line in problems + offenders:
                print(f"      {line}")
        else:
            print(f"PASS  reset crossings  {netlist_path}: {cleared} registers cleared by {args.reset}; "
                  f"of those it leaves alone outside {args.home} ({counts}) none samples the pin or a "
                  f"register that it clears, but {first_stages} first synchronizer stages; {left}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
