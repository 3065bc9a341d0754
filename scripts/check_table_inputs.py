#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_table_inputs.py    Table macro inputs free of asynchronous reset
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

TABLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FIFO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MACROS = [FIFO, TABLE]
TABLE_CLOCK = "A_CLK"


def fail(text):
    print(f"FAIL  table inputs  {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-20:]))
        fail(f"{Path(command[0]).name} stopped with code {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens_of(text):
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if not token.isspace() and not token.startswith("/*"):
            found.append(token)
    return found


def parse_group(tokens, index):
    """Statements up to the closing brace, as (attributes, groups, next index)."""
    attributes = {}
    groups = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            end = tokens.index(";", index)
            attributes[name] = " ".join(token.strip('"') for token in tokens[index + 1:end])
            index = end + 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 1:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                inner, subgroups, index = parse_group(tokens, index + 1)
                groups.append((name, arguments, inner, subgroups))
                index += 1
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
        else:
            raise ValueError(f"unexpected '{tokens[index]}' after '{name}'")
    return attributes, groups, index


def expression(text):
    """Liberty Boolean function as a nested tuple."""
    items = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise ValueError(f"unreadable function '{text}'")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = single()
        while peek() == "^":
            take()
            node = ("xor", node, single())
        return node

    def single():
        if peek() == "!":
            take()
            return ("not", single())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unreadable function '{text}'")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(items):
        raise ValueError(f"unreadable function '{text}'")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_cells(path):
    """Kind, data pins and asynchronous pins of every cell."""
    attributes, groups, _ = parse_group(tokens_of(path.read_text()), 0)
    library = [group for group in groups if group[0] == "library"]
    if len(library) != 1:
        raise ValueError(f"{path} holds no single library group")
    cells = {}
    for kind, arguments, attributes, subgroups in library[0][3]:
        if kind != "cell":
            continue
        name = arguments[0]
        pins = {}
        for group in subgroups:
            if group[0] == "pin":
                pins[group[1][0]] = group[2]
        inputs = sorted(pin for pin, items in pins.items() if items.get("direction") == "input")
        outputs = sorted(pin for pin, items in pins.items() if items.get("direction") == "output")
        kinds = [group[0] for group in subgroups]
        cell = {"inputs": inputs, "outputs": outputs}

        if "ff" in kinds:
            flop = next(group for group in subgroups if group[0] == "ff")
            test = next((group for group in subgroups if group[0] == "test_cell"), None)
            functional = flop
            if test:
                functional = next(group for group in test[3] if group[0] == "ff")
            asynchronous = []
            for key in ("clear", "preset"):
                if key in flop[2]:
                    asynchronous.append(expression(flop[2][key]))
            cell.update(kind="flop", data=sorted(pins_of(expression(functional[2]["next_state"]))),
                        asynchronous=asynchronous)
        elif "latch" in kinds or "statetable" in kinds or "clock_gating_integrated_cell" in attributes:
            cell["kind"] = "latch"
        elif len(outputs) == 1 and "function" in pins[outputs[0]] and "three_state" not in pins[outputs[0]]:
            tree = expression(pins[outputs[0]]["function"])
            used = sorted(pins_of(tree))
            cell["kind"] = "logic"
            if not used:
                cell.update(kind="constant", value=evaluate(tree, {}))
            elif len(used) == 1 and len(inputs) == 1:
                low, high = evaluate(tree, {used[0]: 0}), evaluate(tree, {used[0]: 1})
                cell["kind"] = {(0, 1): "buffer", (1, 0): "inverter"}.get((low, high), "logic")
        elif outputs:
            cell["kind"] = "logic"
        else:
            cell["kind"] = "none"
        cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module, cells):
        self.cells = cells
        self.instances = module["cells"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: -item[1]["hide_name"]):
            for offset, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{offset}]"
        self.ports = set()
        for port in module["ports"].values():
            if port["direction"] == "input":
                self.ports.update(bit for bit in port["bits"] if isinstance(bit, int))

        self.driver = {}
        for name, instance in self.instances.items():
            directions = instance.get("port_directions", {})
            for pin, bits in instance["connections"].items():
                if directions.get(pin) not in ("output", "inout"):
                    continue
                for offset, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver.setdefault(bit, []).append((name, pin, offset))

    def net(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}").lstrip("\\")

    def kind(self, instance):
        cell_type = self.instances[instance]["type"]
        if cell_type in MACROS:
            return "macro"
        if cell_type == "$_BUF_":
            return "buffer"
        if cell_type not in self.cells:
            raise KeyError(cell_type)
        return self.cells[cell_type]["kind"]

    def source(self, bit):
        """What drives a bit through buffers and inverters, as (kind, item, inverted)."""
        inverted = 0
        for _ in range(1000):
            if isinstance(bit, str):
                if bit not in ("0", "1"):
                    return "undriven", bit, inverted
                return "constant", int(bit) ^ inverted, inverted
            drivers = self.driver.get(bit, [])
            if bit in self.ports and not drivers:
                return "port", bit, inverted
            if not drivers:
                return "undriven", bit, inverted
            if len(drivers) > 1:
                return "drivers", bit, inverted
            instance, pin, _ = drivers[0]
            kind = self.kind(instance)
            if kind == "constant":
                return "constant", self.cells[self.instances[instance]["type"]]["value"] ^ inverted, inverted
            if kind not in ("buffer", "inverter"):
                return kind, (instance, pin), inverted
            cell_type = self.instances[instance]["type"]
            data = "A" if cell_type == "$_BUF_" else self.cells[cell_type]["inputs"][0]
            bit = self.pin_bit(instance, data)
            inverted ^= kind == "inverter"
        return "loop", bit, inverted

    def pin_bit(self, instance, pin):
        bits = self.instances[instance]["connections"].get(pin)
        if not bits:
            return "x"
        return bits[0]

    def untied(self, instance):
        """Asynchronous pins of a flop that are not held inactive."""
        cell = self.cells[self.instances[instance]["type"]]
        values = {}
        loose = []
        for tree in cell["asynchronous"]:
            for pin in sorted(pins_of(tree)):
                what, value, _ = self.source(self.pin_bit(instance, pin))
                if what == "constant":
                    values[pin] = value
                else:
                    loose.append(pin)
        for tree in cell["asynchronous"]:
            if not pins_of(tree) & set(loose) and evaluate(tree, values):
                loose.extend(sorted(pins_of(tree)))
        return sorted(set(loose))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(netlist, tables):
    offenders = []
    registers = set()

    # Pins of every table, back to their registers
    for table in tables:
        connections = netlist.instances[table]["connections"]
        directions = netlist.instances[table]["port_directions"]
        for pin in sorted(connections):
            if directions.get(pin) != "input" or pin == TABLE_CLOCK:
                continue
            for offset, bit in enumerate(connections[pin]):
                label = f"{table}/{pin}[{offset}]" if len(connections[pin]) > 1 else f"{table}/{pin}"
                what, item, _ = netlist.source(bit)
                if what == "constant":
                    continue
                if what != "flop":
                    where = netlist.net(item) if what in ("port", "undriven", "drivers", "loop") else \
                        f"{item[0]} ({netlist.instances[item[0]]['type']})"
                    offenders.append(f"{label} is driven by {what} {where}, not a register")
                    continue
                register = item[0]
                loose = netlist.untied(register)
                if loose:
                    offenders.append(f"{label} comes from {register}, whose {', '.join(loose)} is not tied off")
                registers.add(register)

    # Input cones of those registers, in functional mode
    cone_flops = set()
    for register in sorted(registers):
        cell = netlist.cells[netlist.instances[register]["type"]]
        pending = deque(netlist.pin_bit(register, pin) for pin in cell["data"])
        seen = set()
        while pending:
            bit = pending.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if isinstance(bit, str):
                if bit not in ("0", "1"):
                    offenders.append(f"cone of {register} holds an undriven input")
                continue
            drivers = netlist.driver.get(bit, [])
            if not drivers:
                if bit not in netlist.ports:
                    offenders.append(f"cone of {register} holds undriven net {netlist.net(bit)}")
                continue
            for instance, pin, _ in drivers:
                # A macro output holds no reset, so it may feed the cone
                kind = netlist.kind(instance)
                if kind in ("flop", "macro", "latch"):
                    if kind == "flop":
                        cone_flops.add(instance)
                        loose = netlist.untied(instance)
                        if loose:
                            offenders.append(f"cone of {register} reaches {instance}, "
                                             f"whose {', '.join(loose)} is not tied off")
                    elif kind == "latch":
                        offenders.append(f"cone of {register} reaches latch or clock gate {instance}")
                    continue
                for name, bits in netlist.instances[instance]["connections"].items():
                    if netlist.instances[instance]["port_directions"].get(name) == "input":
                        pending.extend(bits)
    return offenders, registers, cone_flops


def main():
    parser = argparse.ArgumentParser(description="Check that no asynchronous reset reaches a table macro input")
    parser.add_argument("netlists", nargs="*",
                        default=["build/mattole_fwd/synth/mattole_fwd.v", "build/mattole_fwd/final/mattole_fwd.odb"],
                        help="Verilog netlists or OpenROAD databases")
    parser.add_argument("--top", default="mattole_fwd")
    parser.add_argument("--tables", type=int, default=3, help="table macros expected")
    parser.add_argument("--out", default="build/checks/table_inputs")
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
    except ValueError as error:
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

        # Connectivity through Yosys
        reads = "; ".join(f"read_liberty -lib {path}" for path in [liberty, *macro_libs])
        run(["yosys", "-q", "-p",
             f"{reads}; read_verilog {verilog}; hierarchy -check -top {args.top}; "
             f"opt_clean; insbuf; write_json {out / stem}.json"],
            out / f"{stem}.yosys.log")
        design = json.loads((out / f"{stem}.json").read_text())
        if args.top not in design["modules"]:
            fail(f"{netlist_path} has no module {args.top}")
        netlist = Netlist(design["modules"][args.top], cells)

        tables = sorted(name for name, instance in netlist.instances.items() if instance["type"] == TABLE)
        if len(tables) != args.tables:
            print(f"FAIL  table inputs  {netlist_path}: {len(tables)} table macros, {args.tables} planned")
            failed += 1
            continue
        try:
            offenders, registers, cone_flops = check(netlist, tables)
        except KeyError as error:
            fail(f"{netlist_path}: cell {error} is in no Liberty read")

        if offenders:
            failed += 1
            print(f"FAIL  table inputs  {netlist_path}: {len(offenders)} offenders")
            for line in offenders:
                print(f"      {line}")
        else:
            print(f"PASS  table inputs  {netlist_path}: {len(tables)} tables fed by {len(registers)} registers "
                  f"with reset pins tied off, {len(cone_flops)} flops in their cones, none with an untied "
                  f"asynchronous reset")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
