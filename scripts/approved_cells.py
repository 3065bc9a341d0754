#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# approved_cells.py    Approved cell list and netlist check
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The kit has its clock gate only at drive 1, and the requirements keep the
# clock gate among latches, so this one cell is exempt from the latch rule
# and from the drive-1 rule on clock nets.
CLOCK_GATE = "sg13g2_slgcp_1"


def kit_paths():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    return (platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
            platform / "lef" / "sg13g2_stdcell.lef",
            platform / "config.mk")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    top = Group("file", [])
    stack = [top]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif token == ";":
            i += 1
        elif tokens[i + 1] == ":":
            stack[-1].attrs[token] = unquote(tokens[i + 2])
            i += 3
        elif tokens[i + 1] == "(":
            close = tokens.index(")", i + 2)
            args = [unquote(t) for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = close + 2
            else:
                i = close + 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near '{token}'")
    return top.groups[0]


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|\S")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|", "^"):
            operator = "xor" if take() == "^" else "or"
            terms.append(operator)
            terms.append(product())
        if len(terms) == 1:
            return terms[0]
        operators = set(terms[1::2])
        return ("xor" if operators == {"xor"} else "or" if operators == {"or"} else "mixed", terms[0::2])

    def product():
        factors = [unary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        if peek() == "(":
            take()
            inner = expression()
            take()
            node = inner
        else:
            node = take()
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    return expression()


def inputs_of(node):
    if isinstance(node, str):
        return {node}
    found = set()
    for child in node[1]:
        found |= inputs_of(child)
    return found


def is_and_or(node):
    if isinstance(node, str):
        return True
    return node[0] in ("and", "or") and all(is_and_or(child) for child in node[1])


def is_unate_negative_gate(node):
    return not isinstance(node, str) and node[0] == "not" and is_and_or(node[1][0])


# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.lef_class = None
        self.liberty = None
        self.inputs = []
        self.outputs = {}
        self.gate_clock_pin = None
        self.gate_out_pin = None
        self.sequential = False
        self.latch = False
        self.clock_gate = False
        self.dont_use = False
        self.decap = False
        self.filler = False
        self.footprint = ""

    @property
    def drive(self):
        match = re.search(r"_(\d+)$", self.name)
        return int(match.group(1)) if match else None

    def function(self):
        if len(self.outputs) != 1:
            return None
        text = next(iter(self.outputs.values()))
        return parse_function(text) if text else None


def read_lef_classes(path):
    classes = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("MACRO "):
            name = words[1]
        elif words[:1] == ["CLASS"] and name and name not in classes:
            classes[name] = " ".join(words[1:]).rstrip(" ;")
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return classes


def read_kit(liberty_path, lef_path):
    cells = {}
    for name, lef_class in read_lef_classes(lef_path).items():
        cells[name] = Cell(name)
        cells[name].lef_class = lef_class

    library = read_liberty(liberty_path)
    for group in library.find("cell"):
        cell = cells.setdefault(group.args[0], Cell(group.args[0]))
        cell.liberty = group
        cell.footprint = group.attrs.get("cell_footprint", "")
        cell.dont_use = group.attrs.get("dont_use") == "true"
        cell.decap = group.attrs.get("is_decap_cell") == "true"
        cell.filler = group.attrs.get("is_filler_cell") == "true"
        icg = group.attrs.get("clock_gating_integrated_cell", "")
        cell.clock_gate = bool(icg)
        cell.latch = bool(group.find("latch")) or icg.startswith("latch")
        cell.sequential = bool(group.find("ff")) or bool(group.find("latch")) or cell.clock_gate
        for pin in group.find("pin"):
            direction = pin.attrs.get("direction")
            if pin.attrs.get("clock_gate_clock_pin") == "true":
                cell.gate_clock_pin = pin.args[0]
            if pin.attrs.get("clock_gate_out_pin") == "true":
                cell.gate_out_pin = pin.args[0]
            if direction == "input":
                cell.inputs.append(pin.args[0])
            elif direction == "output":
                cell.outputs[pin.args[0]] = pin.attrs.get("function")
    return cells


def is_buffer(cell):
    tree = cell.function()
    return len(cell.inputs) == 1 and tree == cell.inputs[0] and not cell.sequential


def is_inverter(cell):
    tree = cell.function()
    return len(cell.inputs) == 1 and tree == ("not", [cell.inputs[0]]) and not cell.sequential


# ----------------------------------------------------------------------------
# Qualification rules
# ----------------------------------------------------------------------------

def exclusion(cell):
    if cell.liberty is None:
        return "no timing view in the kit"
    tree = cell.function()
    if (tree is not None and not cell.sequential and len(cell.inputs) == 4
            and len(inputs_of(tree)) == 4 and is_unate_negative_gate(tree)):
        return "four-input NAND, NOR, AOI or OAI"
    if is_buffer(cell) and (cell.footprint.upper().startswith("DLY") or "dly" in cell.name):
        return "delay cell"
    if cell.latch and cell.name != CLOCK_GATE:
        return "latch other than the clock gate"
    return None


def platform_dont_use(config_path):
    text = Path(config_path).read_text().replace("\\\n", " ")
    names = []
    for match in re.finditer(r"^export DONT_USE_CELLS\s*\+?=(.*)$", text, re.M):
        names += match.group(1).split()
    return names


def avoidance(cell, platform_names):
    if cell.decap:
        return "decap fill placed after routing breaks Metal1 spacing (M1.b)"
    if cell.filler or cell.lef_class == "CORE ANTENNACELL":
        return None
    if cell.name == CLOCK_GATE:
        return "clock gate, placed only through its wrapper"
    if cell.name in platform_names:
        return "on the platform's own don't-use list"
    if cell.dont_use:
        return "marked dont_use in the Liberty"
    return None


def derive(cells, config_path):
    platform_names = platform_dont_use(config_path)
    approved, dont_use, clock_buffers, verdicts = [], [], [], []
    for name in sorted(cells):
        cell = cells[name]
        reason = exclusion(cell)
        if reason:
            dont_use.append(name)
            verdicts.append((name, "excluded", reason))
            continue
        approved.append(name)
        reason = avoidance(cell, platform_names)
        if reason:
            dont_use.append(name)
            verdicts.append((name, "approved, not for synthesis or repair", reason))
        if (is_buffer(cell) or is_inverter(cell)) and (cell.drive or 0) >= 2:
            clock_buffers.append(name)
    return approved, dont_use, clock_buffers, verdicts


def cmd_derive(arguments):
    cells = read_kit(arguments.liberty, arguments.lef)
    approved, dont_use, clock_buffers, verdicts = derive(cells, arguments.config)
    if CLOCK_GATE not in approved or not cells[CLOCK_GATE].clock_gate:
        sys.exit(f"error: the clock gate {CLOCK_GATE} is not a clock-gating cell of this kit")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("\n".join(approved) + "\n")
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "clock_buffers.txt").write_text("\n".join(clock_buffers) + "\n")

    for name, verdict, reason in verdicts:
        print(f"{name:24} {verdict:40} {reason}")
    print(f"{len(approved)} of {len(cells)} kit cells approved, "
          f"{len(dont_use)} on the don't-use list, {len(clock_buffers)} clock-tree buffers")
    print(f"drive-1 cells are barred from clock nets, except {CLOCK_GATE}")
    print(f"written: {out / 'approved.txt'}, {out / 'dont_use.txt'}, {out / 'clock_buffers.txt'}")


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def expand(tokens, ranges):
    """Bits of a connection or assign side, most significant first."""
    bits = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("{", "}", ","):
            i += 1
        elif token[0].isdigit():
            match = re.match(r"(\d+)'[sS]?([bBdDhHoO])(.+)", token)
            width = int(match.group(1)) if match else 32
            bits += ["const"] * width
            i += 1
        else:
            name = net_name(token)
            if i + 1 < len(tokens) and tokens[i + 1] == "[":
                close = tokens.index("]", i)
                index = tokens[i + 2:close]
                if ":" in index:
                    high, low = int(index[0]), int(index[2])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{k}]" for k in range(high, low + step, step)]
                else:
                    bits.append(f"{name}[{index[0]}]")
                i = close + 1
            elif name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{k}]" for k in range(high, low + step, step)]
                i += 1
            else:
                bits.append(name)
                i += 1
    return bits


def read_netlist(path):
    tokens = VERILOG_TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    current = None
    body = []
    for token in tokens:
        if token == "module" and current is None:
            current = []
            body = current
        elif token == "endmodule":
            name = body[0]
            modules[net_name(name)] = body
            current = None
        elif current is not None:
            current.append(token)

    defined = set(modules)
    used = set()
    for body in modules.values():
        for statement in list(split_statements(body))[1:]:
            if statement and statement[0] in defined:
                used.add(statement[0])
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise ValueError(f"{path}: cannot tell the top module among {sorted(roots)}")
    top = roots[0]

    netlist = Netlist()
    netlist.top = top
    statements = list(split_statements(modules[top]))
    for statement in statements[1:]:
        if not statement:
            continue
        head = statement[0]
        if head in DECLARATIONS:
            words = [t for t in statement[1:] if t not in ("wire", "reg", "signed")]
            span = None
            if words and words[0] == "[":
                close = words.index("]")
                span = (int(words[1]), int(words[3]))
                words = words[close + 1:]
            for word in words:
                if word == ",":
                    continue
                name = net_name(word)
                if span:
                    netlist.ranges[name] = span
                if head in ("input", "output", "inout"):
                    netlist.ports[name] = head
        elif head == "assign":
            equals = statement.index("=")
            left = expand(statement[1:equals], netlist.ranges)
            right = expand(statement[equals + 1:], netlist.ranges)
            netlist.aliases += [(a, b) for a, b in zip(left, right) if a != "const" and b != "const"]
        elif head in defined:
            raise ValueError(f"{path}: {top} instantiates the module {head}; give a flat netlist")
        else:
            netlist.instances.append(read_instance(statement, netlist.ranges, path))
    return netlist


def read_instance(statement, ranges, path):
    cell = net_name(statement[0])
    i = 1
    if statement[i] == "#":
        depth = 0
        while True:
            i += 1
            depth += statement[i] == "("
            depth -= statement[i] == ")"
            if depth == 0:
                break
        i += 1
    name = net_name(statement[i])
    connections = {}
    i += 2
    while i < len(statement):
        if statement[i] == ".":
            pin = net_name(statement[i + 1])
            depth = 0
            start = i + 3
            j = start
            while True:
                depth += statement[j] == "("
                depth -= statement[j] == ")"
                if depth < 0:
                    break
                j += 1
            connections[pin] = expand(statement[start:j], ranges)
            i = j + 1
        elif statement[i] in (",", ")"):
            i += 1
        else:
            raise ValueError(f"{path}: instance {name} of {cell} has positional connections")
    return name, cell, connections


# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def clock_nets(netlist, cells, clock_ports, marked):
    nets = Nets()
    for a, b in netlist.aliases:
        nets.join(a, b)

    loads = {}
    for name, cell_name, connections in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, bits in connections.items():
            if pin in cell.inputs and bits and bits[0] != "const":
                loads.setdefault(nets.find(bits[0]), []).append((name, cell, pin, connections))

    found = set()
    pending = [nets.find(port) for port in clock_ports]
    pending += [nets.find(net) for net in marked]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for name, cell, pin, connections in loads.get(net, []):
            if cell.clock_gate:
                outputs = [cell.gate_out_pin] if pin == cell.gate_clock_pin else []
            elif cell.sequential:
                outputs = []
            else:
                outputs = list(cell.outputs)
            for output in outputs:
                bits = connections.get(output)
                if bits and bits[0] != "const":
                    pending.append(nets.find(bits[0]))
    return nets, found


def def_clock_nets(path):
    marked = []
    inside = False
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif inside and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
        if inside and name and "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            marked.append(name)
    return marked


# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------

def cmd_check(arguments):
    cells = read_kit(arguments.liberty, arguments.lef)
    approved, _, _, verdicts = derive(cells, arguments.config)
    approved = set(approved)
    reasons = {name: reason for name, verdict, reason in verdicts if verdict == "excluded"}

    design = json.loads((ROOT / "design.json").read_text())
    macros = set(design.get("macros", []))

    netlist = read_netlist(arguments.netlist)
    clock_ports = [clock["port"] for clock in design.get("clocks", []) if clock["port"] in netlist.ports]
    if not clock_ports:
        raise ValueError(f"{arguments.netlist}: none of the design's clock ports is a port of {netlist.top}")
    marked = def_clock_nets(arguments.defin) if arguments.defin else []
    nets, clocked = clock_nets(netlist, cells, clock_ports, marked)

    misses = []
    counts = {}
    for name, cell_name, connections in netlist.instances:
        counts[cell_name] = counts.get(cell_name, 0) + 1
        if cell_name in macros:
            continue
        if cell_name not in approved:
            reason = reasons.get(cell_name, "not a cell of the kit")
            misses.append(f"off the list     {name}  {cell_name}  ({reason})")
            continue
        cell = cells[cell_name]
        if cell.drive != 1 or cell_name == CLOCK_GATE:
            continue
        for output in cell.outputs:
            bits = connections.get(output)
            if bits and bits[0] != "const" and nets.find(bits[0]) in clocked:
                misses.append(f"drive 1 on clock {name}  {cell_name}  drives {bits[0]}")

    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances of "
          f"{len(counts)} cells, {len(clocked)} clock nets from {', '.join(clock_ports)}"
          + (f" and {len(marked)} marked in {arguments.defin}" if marked else ""))
    for line in misses:
        print(line)
    if misses:
        print(f"FAIL  {len(misses)} instances break the approved list")
        sys.exit(1)
    print("PASS  every instance is on the approved list")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    liberty, lef, config = kit_paths()
    parser = argparse.ArgumentParser(description="Approved cell list of the qualified SG13G2 library")
    parser.add_argument("--liberty", default=liberty)
    parser.add_argument("--lef", default=lef)
    parser.add_argument("--config", default=config, help="platform settings with DONT_USE_CELLS")
    commands = parser.add_subparsers(dest="command", required=True)

    lists = commands.add_parser("derive", help="write the approved, don't-use and clock-buffer lists")
    lists.add_argument("--out", default=str(ROOT / "build" / "cells"))
    lists.set_defaults(run=cmd_derive)

    check = commands.add_parser("check", help="hold a netlist to the approved list")
    check.add_argument("netlist")
    check.add_argument("--def", dest="defin", help="DEF whose USE CLOCK nets count as clock nets")
    check.set_defaults(run=cmd_check)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")


if __name__ == "__main__":
    main()
