#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_units.py    Sign-off power split by unit and cell kind
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "mattole_fwd"

UNITS = ["fwd_ingress", "fwd_lookup", "fwd_ingress_fifo", "fwd_xbar", "fwd_egress_arb",
         "fwd_rewriter", "fwd_egress_buf", "fwd_apb", "fwd_stats", "fwd_timeout",
         "reset synchronizers", "spare cells", "clock tree", "macros"]
KINDS = ["sequential", "clock gates", "gate buffers", "clock tree buffers", "combinational",
         "macros", "tie", "antenna", "fill"]
KIND_LABELS = {"clock gates": "gates", "clock tree buffers": "tree buffers"}
OWN_ROWS = {"tie": "tie cells", "antenna": "antenna cells", "fill": "fill cells"}

# ----------------------------------------------------------------------------
# Register names after flattening
# ----------------------------------------------------------------------------

# Synthesis names a flop after one net that it drives, which is often the
# port name in the consuming instance or in the top level rather than the
# register's own name. Keys are scope and signal with indices removed; each
# row gives the owning unit and the RTL register behind the name.
REGISTER_NAMES = [
    # scope                     signal            unit                   RTL register
    ("g_ingress[].u_ingress",  "crc_state",       "fwd_ingress",         "crc_state"),
    ("g_ingress[].u_ingress",  "in_keep",         "fwd_ingress",         "in_keep"),
    ("g_ingress[].u_ingress",  "in_valid",        "fwd_ingress",         "in_valid"),
    ("g_ingress[].u_ingress",  "in_sop",          "fwd_ingress",         "in_sop"),
    ("g_ingress[].u_ingress",  "in_eop",          "fwd_ingress",         "in_eop"),
    ("g_ingress[].u_ingress",  "in_err",          "fwd_ingress",         "in_err"),
    ("g_ingress[].u_ingress",  "in_runt",         "fwd_ingress",         "in_runt"),
    ("g_ingress[].u_ingress",  "hop_1",           "fwd_ingress",         "hop_1"),
    ("g_ingress[].u_ingress",  "hop_2",           "fwd_ingress",         "hop_2"),
    ("g_ingress[].u_ingress",  "flit_count",      "fwd_ingress",         "flit_count"),
    ("g_ingress[].u_ingress",  "packet_open",     "fwd_ingress",         "packet_open"),
    ("g_ingress[].u_ingress",  "packet_err",      "fwd_ingress",         "packet_err"),
    ("g_ingress[].u_ingress",  "open_forwarded",  "fwd_ingress",         "open_forwarded"),
    ("g_ingress[].u_ingress",  "header_due_1",    "fwd_ingress",         "header_due_1"),
    ("g_ingress[].u_ingress",  "runt_due_1",      "fwd_ingress",         "runt_due_1"),
    ("g_ingress[].u_ingress",  "runt_due_2",      "fwd_ingress",         "runt_due_2"),
    ("g_ingress[].u_ingress",  "closed_err_1",    "fwd_ingress",         "closed_err_1"),
    ("g_ingress[].u_ingress",  "closed_err_2",    "fwd_ingress",         "closed_err_2"),
    ("g_ingress[].u_ingress",  "stat_rx_packet",  "fwd_ingress",         "stat_rx_packet"),
    ("g_ingress[].u_ingress",  "stat_drop_packet", "fwd_ingress",        "stat_drop_packet"),
    ("g_ingress[].u_ingress",  "stat_drop_flit",  "fwd_ingress",         "stat_drop_flit"),
    ("g_ingress[].u_ingress",  "stat_err_packet", "fwd_ingress",         "stat_err_packet"),
    ("g_ingress[].u_fifo.u_low",  "wdata",        "fwd_ingress",         "in_data[63:0]"),
    ("g_ingress[].u_fifo.u_high", "wdata",        "fwd_ingress",         "in_data[127:64]"),
    ("g_ingress[].u_fifo",     "wr_bcnt",         "fwd_ingress",         "in_bcnt"),
    ("g_ingress[].u_fifo",     "hdr_valid",       "fwd_ingress",         "header_due_2"),

    ("g_ingress[].u_ingress",  "lookup_entry",    "fwd_lookup",          "table_result"),
    ("g_ingress[].u_ingress",  "hop_limit",       "fwd_lookup",          "table_result[23:16]"),
    ("g_ingress[].u_ingress",  "lookup_valid",    "fwd_lookup",          "lookup_valid"),
    ("g_ingress[].u_fifo",     "hdr_mask",        "fwd_lookup",          "table_result[2:0]"),
    ("g_ingress[].u_fifo",     "hdr_prio",        "fwd_lookup",          "table_result[5:4]"),
    ("g_ingress[].u_fifo",     "hdr_new_id",      "fwd_lookup",          "table_result[15:8]"),
    ("g_ingress[].u_fifo",     "hold_credit",     "fwd_lookup",          "apb_pending"),
    ("g_ingress[].u_lookup",   "table_enable",    "fwd_lookup",          "table_enable"),
    ("g_ingress[].u_lookup",   "table_write",     "fwd_lookup",          "table_write"),
    ("g_ingress[].u_lookup",   "table_addr",      "fwd_lookup",          "table_addr"),
    ("g_ingress[].u_lookup",   "table_wdata",     "fwd_lookup",          "table_wdata"),
    ("g_ingress[].u_lookup",   "lookup_issued",   "fwd_lookup",          "lookup_issued"),
    ("g_ingress[].u_lookup",   "lookup_sampled",  "fwd_lookup",          "lookup_sampled"),
    ("g_ingress[].u_lookup",   "read_issued",     "fwd_lookup",          "read_issued"),
    ("g_ingress[].u_lookup",   "read_sampled",    "fwd_lookup",          "read_sampled"),
    ("g_ingress[].u_lookup",   "read_done",       "fwd_lookup",          "read_done"),

    ("g_ingress[].u_fifo",     "desc_count",      "fwd_ingress_fifo",    "desc_count"),
    ("g_ingress[].u_fifo",     "desc_closed",     "fwd_ingress_fifo",    "desc_closed"),
    ("g_ingress[].u_fifo",     "desc_abort",      "fwd_ingress_fifo",    "desc_abort"),
    ("g_ingress[].u_fifo",     "desc_err",        "fwd_ingress_fifo",    "desc_err"),
    ("g_ingress[].u_fifo",     "desc_short",      "fwd_ingress_fifo",    "desc_short"),
    ("g_ingress[].u_fifo",     "desc_bcnt",       "fwd_ingress_fifo",    "desc_bcnt"),
    ("g_ingress[].u_fifo",     "desc_filled",     "fwd_ingress_fifo",    "desc_filled"),
    ("g_ingress[].u_fifo",     "desc_drop",       "fwd_ingress_fifo",    "desc_drop"),
    ("g_ingress[].u_fifo",     "desc_mask",       "fwd_ingress_fifo",    "desc_mask"),
    ("g_ingress[].u_fifo",     "desc_prio",       "fwd_ingress_fifo",    "desc_prio"),
    ("g_ingress[].u_fifo",     "desc_new_id",     "fwd_ingress_fifo",    "desc_new_id"),
    ("g_ingress[].u_fifo",     "desc_hop",        "fwd_ingress_fifo",    "desc_hop"),
    ("g_ingress[].u_fifo",     "desc_tail",       "fwd_ingress_fifo",    "desc_tail"),
    ("g_ingress[].u_fifo",     "desc_fill",       "fwd_ingress_fifo",    "desc_fill"),
    ("g_ingress[].u_fifo",     "desc_used",       "fwd_ingress_fifo",    "desc_used"),
    ("g_ingress[].u_fifo",     "head",            "fwd_ingress_fifo",    "head"),
    ("g_ingress[].u_fifo",     "head_start",      "fwd_ingress_fifo",    "head_start"),
    ("g_ingress[].u_fifo",     "write_pos",       "fwd_ingress_fifo",    "write_pos"),
    ("g_ingress[].u_fifo",     "retire_pos",      "fwd_ingress_fifo",    "retire_pos"),
    ("g_ingress[].u_fifo",     "offset",          "fwd_ingress_fifo",    "offset"),
    ("g_ingress[].u_fifo",     "position",        "fwd_ingress_fifo",    "position"),
    ("g_ingress[].u_fifo",     "done",            "fwd_ingress_fifo",    "done"),
    ("g_ingress[].u_fifo",     "outstanding",     "fwd_ingress_fifo",    "outstanding"),
    ("g_ingress[].u_fifo",     "read_valid",      "fwd_ingress_fifo",    "read_valid"),
    ("g_ingress[].u_fifo",     "read_token",      "fwd_ingress_fifo",    "read_token"),
    ("g_ingress[].u_fifo",     "read_address",    "fwd_ingress_fifo",    "read_address"),
    ("g_ingress[].u_fifo",     "read_dest",       "fwd_ingress_fifo",    "read_dest"),
    ("g_ingress[].u_fifo",     "read_sop",        "fwd_ingress_fifo",    "read_sop"),
    ("g_ingress[].u_fifo",     "read_eop",        "fwd_ingress_fifo",    "read_eop"),
    ("g_ingress[].u_fifo",     "read_bcnt",       "fwd_ingress_fifo",    "read_bcnt"),
    ("g_ingress[].u_fifo",     "read_err",        "fwd_ingress_fifo",    "read_err"),
    ("g_ingress[].u_fifo",     "read_short",      "fwd_ingress_fifo",    "read_short"),
    ("g_ingress[].u_fifo",     "read_new_id",     "fwd_ingress_fifo",    "read_new_id"),
    ("g_ingress[].u_fifo",     "read_hop",        "fwd_ingress_fifo",    "read_hop"),
    ("g_ingress[].u_fifo",     "access_valid",    "fwd_ingress_fifo",    "access_valid"),
    ("g_ingress[].u_fifo",     "access_dest",     "fwd_ingress_fifo",    "access_dest"),
    ("g_ingress[].u_fifo",     "access_sop",      "fwd_ingress_fifo",    "access_sop"),
    ("g_ingress[].u_fifo",     "access_eop",      "fwd_ingress_fifo",    "access_eop"),
    ("g_ingress[].u_fifo",     "access_bcnt",     "fwd_ingress_fifo",    "access_bcnt"),
    ("g_ingress[].u_fifo",     "access_err",      "fwd_ingress_fifo",    "access_err"),
    ("g_ingress[].u_fifo",     "access_short",    "fwd_ingress_fifo",    "access_short"),
    ("g_ingress[].u_fifo",     "access_abort",    "fwd_ingress_fifo",    "access_abort"),
    ("g_ingress[].u_fifo",     "access_new_id",   "fwd_ingress_fifo",    "access_new_id"),
    ("g_ingress[].u_fifo",     "access_hop",      "fwd_ingress_fifo",    "access_hop"),
    ("g_ingress[].u_fifo",     "cap_valid",       "fwd_ingress_fifo",    "cap_valid"),
    ("g_ingress[].u_fifo",     "cap_sop",         "fwd_ingress_fifo",    "cap_sop"),
    ("g_ingress[].u_fifo",     "cap_eop",         "fwd_ingress_fifo",    "cap_eop"),
    ("g_ingress[].u_fifo",     "cap_err",         "fwd_ingress_fifo",    "cap_err"),
    ("g_ingress[].u_fifo",     "cap_short",       "fwd_ingress_fifo",    "cap_short"),
    ("g_ingress[].u_fifo",     "cap_abort",       "fwd_ingress_fifo",    "cap_abort"),
    ("",                       "cap_data",        "fwd_ingress_fifo",    "cap_data"),
    ("",                       "cap_dest",        "fwd_ingress_fifo",    "cap_dest"),
    ("",                       "cap_bcnt",        "fwd_ingress_fifo",    "cap_bcnt"),
    ("",                       "cap_new_id",      "fwd_ingress_fifo",    "cap_new_id"),
    ("",                       "cap_hop",         "fwd_ingress_fifo",    "cap_hop"),
    ("",                       "up_rx_credit",    "fwd_ingress_fifo",    "rx_credit"),
    ("",                       "loc_rx_credit",   "fwd_ingress_fifo",    "rx_credit"),
    ("",                       "byp_rx_credit",   "fwd_ingress_fifo",    "rx_credit"),
    ("g_egress[]",             "issued",          "fwd_ingress_fifo",    "read_issue"),
    ("g_egress[]",             "arb_release",     "fwd_ingress_fifo",    "release_lock"),

    ("g_egress[].u_rewriter",  "in_valid",        "fwd_xbar",            "x_valid"),
    ("g_egress[].u_rewriter",  "in_sop",          "fwd_xbar",            "x_sop"),
    ("g_egress[].u_rewriter",  "in_eop",          "fwd_xbar",            "x_eop"),
    ("g_egress[].u_rewriter",  "in_bcnt",         "fwd_xbar",            "x_bcnt"),
    ("g_egress[].u_rewriter",  "in_err",          "fwd_xbar",            "x_err"),
    ("g_egress[].u_rewriter",  "in_short",        "fwd_xbar",            "x_short"),
    ("g_egress[].u_rewriter",  "in_abort",        "fwd_xbar",            "x_abort"),
    ("g_egress[].u_rewriter",  "in_new_id",       "fwd_xbar",            "x_new_id"),
    ("g_egress[].u_rewriter",  "in_hop",          "fwd_xbar",            "x_hop"),
    ("g_egress[].u_rewriter",  "in_data",         "fwd_xbar",            "x_data"),

    ("g_egress[]",             "arb_grant",       "fwd_egress_arb",      "grant"),
    ("g_egress[].u_arb",       "last_grant",      "fwd_egress_arb",      "last_grant"),

    ("g_egress[].u_rewriter",  "mid_valid",       "fwd_rewriter",        "mid_valid"),
    ("g_egress[].u_rewriter",  "mid_sop",         "fwd_rewriter",        "mid_sop"),
    ("g_egress[].u_rewriter",  "mid_eop",         "fwd_rewriter",        "mid_eop"),
    ("g_egress[].u_rewriter",  "mid_bcnt",        "fwd_rewriter",        "mid_bcnt"),
    ("g_egress[].u_rewriter",  "crc_offset",      "fwd_rewriter",        "mid_bcnt"),
    ("g_egress[].u_rewriter",  "mid_err",         "fwd_rewriter",        "mid_err"),
    ("g_egress[].u_rewriter",  "mid_regenerate",  "fwd_rewriter",        "mid_regenerate"),
    ("g_egress[].u_rewriter",  "mid_abort",       "fwd_rewriter",        "mid_abort"),
    ("g_egress[].u_rewriter",  "mid_state",       "fwd_rewriter",        "mid_state"),
    ("g_egress[].u_rewriter",  "mid_data",        "fwd_rewriter",        "mid_data"),
    ("g_egress[].u_rewriter",  "mid_aligned",     "fwd_rewriter",        "mid_aligned"),
    ("g_egress[].u_rewriter",  "crc_state",       "fwd_rewriter",        "crc_state"),
    ("g_egress[].u_buf",       "in_valid",        "fwd_rewriter",        "out_valid"),
    ("g_egress[].u_buf",       "in_sop",          "fwd_rewriter",        "out_sop"),
    ("g_egress[].u_buf",       "in_eop",          "fwd_rewriter",        "out_eop"),
    ("g_egress[].u_buf",       "in_bcnt",         "fwd_rewriter",        "out_bcnt"),
    ("g_egress[].u_buf",       "in_err",          "fwd_rewriter",        "out_err"),
    ("g_egress[].u_buf",       "in_data",         "fwd_rewriter",        "out_data"),

    ("g_egress[].u_buf.g_slot[]", "stored",       "fwd_egress_buf",      "stored"),
    ("g_egress[].u_buf",       "credit_in",       "fwd_egress_buf",      "credit_in"),
    ("g_egress[].u_buf",       "credits",         "fwd_egress_buf",      "credits"),
    ("g_egress[].u_buf",       "space",           "fwd_egress_buf",      "space"),
    ("g_egress[].u_buf",       "fill",            "fwd_egress_buf",      "fill"),
    ("g_egress[].u_buf",       "head",            "fwd_egress_buf",      "head"),
    ("g_egress[].u_buf",       "tail",            "fwd_egress_buf",      "tail"),
    ("",                       "(dn|loc|byp)_tx_(valid|sop|eop|bcnt|err|data)", "fwd_egress_buf", "tx_*"),

    ("u_apb",                  ".*",              "fwd_apb",             "own registers"),
    ("",                       "prdata",          "fwd_apb",             "apb_data"),
    ("",                       "pready",          "fwd_apb",             "pready"),
    ("",                       "pslverr",         "fwd_apb",             "pslverr"),
    ("g_ingress[].u_lookup",   "apb_req",         "fwd_apb",             "table_req"),
    ("g_ingress[].u_lookup",   "apb_write",       "fwd_apb",             "table_write"),
    ("g_ingress[].u_lookup",   "apb_index",       "fwd_apb",             "table_index"),
    ("g_ingress[].u_lookup",   "apb_wdata",       "fwd_apb",             "table_wdata"),
    ("g_ingress[].u_fifo",     "enable",          "fwd_apb",             "enable"),

    ("u_timeout",              ".*",              "fwd_timeout",         "own registers"),
    ("",                       "timeout",         "fwd_apb",             "timeout (CTRL bits 15:8)"),

    ("u_stats",                "count",           "fwd_stats",           "count"),
    ("u_stats.g_counter[]",    "value",           "fwd_stats",           "count"),

    ("u_(core|apb)_reset",     "meta|held",       "reset synchronizers", "u_core_reset, u_apb_reset"),
    ("u_xing_preset",          "meta|held",       "reset synchronizers", "u_xing_preset"),
    ("u_(core|xing)_srst",     "meta",            "reset synchronizers", "u_core_srst, u_xing_srst"),
    ("",                       "core_srst_n",     "reset synchronizers", "u_core_srst q"),
    ("g_ingress[].u_lookup",   "xing_srst_n",     "reset synchronizers", "u_xing_srst q"),
]

# Macros by instance scope. A macro's power has its own row; its pins
# count as cone sinks of the unit that holds it.
INSTANCE_SCOPES = [
    (r"g_ingress\[\d+\]\.u_fifo\.u_(low|high)\.u_macro",             "fwd_ingress_fifo"),
    (r"g_ingress\[\d+\]\.u_lookup\.u_table\.u_macro",                "fwd_lookup"),
]

# Clock gates by the scope of their wrapper. The flow clones each gate of
# the RTL as u_cell_N, one copy per group of registers, with one buffer
# below each copy; gate and buffers go to the unit of the wrapper.
GATE_CELL = r"\.u_(?:\w+_)?gate\.u_cell(?:_\d+)?"
GATE_SCOPES = [
    (r"g_ingress\[\d+\]\.u_ingress",                  "fwd_ingress"),
    (r"g_ingress\[\d+\]\.u_lookup",                   "fwd_lookup"),
    (r"g_ingress\[\d+\]\.u_fifo(?:\.g_desc\[\d+\])?",  "fwd_ingress_fifo"),
    (r"u_xbar\.g_egress\[\d+\]",                      "fwd_xbar"),
    (r"g_egress\[\d+\]\.u_rewriter",                  "fwd_rewriter"),
    (r"g_egress\[\d+\]\.u_buf(?:\.g_slot\[\d+\])?",    "fwd_egress_buf"),
    (r"u_apb",                                       "fwd_apb"),
    (r"u_stats\.g_counter\[\d+\]",                    "fwd_stats"),
]

# Top-level ports as sinks and sources of a cone
PORT_UNITS = [
    (r"(up|loc|byp)_rx_credit",                        "fwd_ingress_fifo"),
    (r"(up|loc|byp)_rx_(valid|sop|eop|bcnt|err|data)", "fwd_ingress"),
    (r"(dn|loc|byp)_tx_(valid|sop|eop|bcnt|err|data)", "fwd_egress_buf"),
    (r"(dn|loc|byp)_tx_credit",                        "fwd_egress_buf"),
    (r"psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr", "fwd_apb"),
]

ANONYMOUS = re.compile(r"_\d+_")
SPARE = re.compile(r"spare_\d+_\w+")


def fail(message):
    print(f"FAIL  power units  {message}")
    sys.exit(1)


def compile_names():
    table = []
    for scope, signal, unit, _ in REGISTER_NAMES:
        scope_pattern = scope.replace(".", r"\.").replace("[]", r"\[\]")
        full = (scope_pattern + r"\." if scope else "") + f"({signal})"
        table.append((re.compile(full), unit))
    return table


def register_unit(name, table):
    stem = re.sub(r"\[\d+\]", "[]", name)
    stem = re.sub(r"(\[\])*_reg$", "", stem)
    for pattern, unit in table:
        if pattern.fullmatch(stem):
            return unit
    return None


def scope_unit(name, patterns):
    for pattern, unit in patterns:
        if re.fullmatch(pattern, name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path, cells, macro):
    if not Path(path).is_file():
        fail(f"no Liberty file {path}")
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*(?:;|(?=\n))')
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        group, argument, key, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell":
                cell = {"pins": {}, "sequential": False, "gate": False, "macro": macro,
                        "functions": {}}
                cells[stack[-1][1]] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) >= 2 \
                    and stack[-2][0] == "cell":
                pin = re.sub(r"\[.*", "", stack[-1][1])
                cell["pins"].setdefault(pin, {"direction": None, "clock": False})
            elif group in ("ff", "latch") and cell is not None:
                cell["sequential"] = True
        elif key:
            value = value.strip().strip('"')
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif stack and stack[-1][0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                if key == "direction":
                    cell["pins"][pin]["direction"] = value
                elif key == "clock" and value == "true":
                    cell["pins"][pin]["clock"] = True
                elif key == "function":
                    cell["functions"][pin] = value
        else:
            if not stack:
                fail(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
    if stack:
        fail(f"{path}: {len(stack)} groups left open")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def connection_nets(expression):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        items = []
        for part in expression[1:-1].split(","):
            part = part.strip()
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", part):
                items.append(None)
            elif re.fullmatch(IDENTIFIER, part):
                items.append(net_name(part))
            else:
                return None
        return items
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
        return [None]
    if re.fullmatch(IDENTIFIER, expression):
        return [net_name(expression)]
    return None


def read_netlist(path, cells):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule\b", text, flags=re.S)
    if body is None or body.group(1) != DESIGN:
        fail(f"{path} holds no module {DESIGN}")
    if text[body.end():].strip():
        fail(f"{path}: text after endmodule")

    ports = {}
    instances = {}
    instance_pattern = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", flags=re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    line = text[:body.start(3)].count("\n") + 1
    for statement in body.group(3).split(";"):
        leading = statement[:len(statement) - len(statement.lstrip())]
        start_line = line + leading.count("\n")
        line += statement.count("\n")
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|wire|inout)\s*(\[\d+:\d+\])?\s*(\\\S+|[A-Za-z_][\w$]*)",
                                   statement)
        if declaration:
            kind, width, name = declaration.groups()
            name = net_name(name)
            if kind in ("input", "output", "inout"):
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        match = instance_pattern.fullmatch(statement)
        if match is None:
            fail(f"{path}:{start_line}: unparsed statement '{statement[:80]}'")
        cell_name, instance, connections = match.groups()
        instance = net_name(instance)
        if cell_name not in cells:
            fail(f"{path}:{start_line}: cell {cell_name} of {instance} is in no Liberty file")
        pins = {}
        rest = pin_pattern.sub("", connections)
        if re.sub(r"[\s,]", "", rest):
            fail(f"{path}:{start_line}: unparsed connection '{' '.join(rest.split())[:80]}' of {instance}")
        for pin, expression in pin_pattern.findall(connections):
            nets = connection_nets(expression)
            if nets is None:
                fail(f"{path}:{start_line}: unparsed connection .{pin}({expression.strip()[:60]}) of {instance}")
            if pin not in cells[cell_name]["pins"]:
                fail(f"{path}:{start_line}: {cell_name} has no pin {pin}")
            pins[pin] = nets
        if instance in instances:
            fail(f"{path}:{start_line}: instance {instance} appears twice")
        instances[instance] = (cell_name, pins)
    return ports, instances


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

def read_power(path):
    if not Path(path).is_file():
        fail(f"no power table {path}")
    power = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed figures '{line.strip()[:80]}'")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path} lists no instance")
    return power


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def classify(cell):
    if cell["macro"]:
        return "macros"
    if cell["gate"]:
        return "clock gates"
    if cell["sequential"]:
        return "sequential"
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if not cell["pins"]:
        return "fill"
    if not outputs:
        return "antenna"
    functions = [cell["functions"].get(pin, "") for pin in outputs]
    if all(re.fullmatch(r"[01]", function) for function in functions):
        return "tie"
    return "combinational"


def outputs_of(instances, cells, instance):
    cell_name, pins = instances[instance]
    return [net for pin, nets in pins.items()
            if cells[cell_name]["pins"][pin]["direction"] == "output" for net in nets if net]


def attribute(ports, instances, cells):
    table = compile_names()
    kind = {}
    unit = {}
    rule = {}
    home = {}
    drivers = {}
    loads = defaultdict(list)

    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name, None))

    for instance, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        kind[instance] = classify(cell)
        for pin, nets in pins.items():
            direction = cell["pins"][pin]["direction"]
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = ("cell", instance)
                else:
                    loads[net].append(("cell", instance, pin))

    # Spare cells by their group's name, ties and flops among them: their
    # outputs are open, so no cone reaches a unit
    for instance in kind:
        if SPARE.fullmatch(instance):
            unit[instance] = {"spare cells": 1.0}
            home[instance] = "spare cells"
            rule[instance] = "name"

    # Named registers, clock gates and macros
    gate_scopes = [(scope + GATE_CELL, owner) for scope, owner in GATE_SCOPES]
    for instance, category in kind.items():
        if instance in unit:
            continue
        if category == "clock gates":
            owner = scope_unit(instance, gate_scopes)
            if owner is None:
                fail(f"clock gate {instance} matches no row of the gate table")
            unit[instance] = {owner: 1.0}
            home[instance] = owner
            rule[instance] = "name"
        elif category in ("sequential", "macros"):
            owner = scope_unit(instance, INSTANCE_SCOPES) or register_unit(instance, table)
            if owner is not None:
                unit[instance] = {"macros" if category == "macros" else owner: 1.0}
                home[instance] = owner
                rule[instance] = "name"
            elif not ANONYMOUS.fullmatch(instance):
                fail(f"register {instance} matches no row of the name table")
        elif category in OWN_ROWS:
            unit[instance] = {OWN_ROWS[category]: 1.0}
            rule[instance] = "own row"

    # Clock tree: buffers and inverters from every clock pin back to its root
    def single_input(instance):
        cell_name, pins = instances[instance]
        cell = cells[cell_name]
        inputs = [pin for pin in pins if cell["pins"][pin]["direction"] == "input"]
        return inputs[0] if len(inputs) == 1 else None

    pending = []
    for instance, (cell_name, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[cell_name]["pins"][pin]["clock"]:
                pending.extend(net for net in nets if net is not None)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = drivers.get(net)
        if source is None or source[0] == "port":
            continue
        instance = source[1]
        if kind[instance] == "clock gates":
            pending.extend(instances[instance][1]["CLK"])
        elif kind[instance] == "combinational" and single_input(instance):
            kind[instance] = "clock tree buffers"
            unit[instance] = {"clock tree": 1.0}
            rule[instance] = "clock net"
            pending.extend(net for net in instances[instance][1][single_input(instance)] if net)

    # Buffers below a gate belong to the gate's unit: the one buffer that the
    # clock stage puts below each copy, or a whole tree below a gate, as in
    # release 1.2
    for gate in [name for name, category in kind.items() if category == "clock gates"]:
        pending = list(outputs_of(instances, cells, gate))
        while pending:
            net = pending.pop()
            for load in loads[net]:
                if load[0] == "cell" and kind[load[1]] == "clock tree buffers":
                    kind[load[1]] = "gate buffers"
                    unit[load[1]] = {home[gate]: 1.0}
                    rule[load[1]] = "gate buffer"
                    pending.extend(outputs_of(instances, cells, load[1]))

    # Output nets per cell
    outputs = {}
    for instance, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        outputs[instance] = [net for pin, nets in pins.items()
                             if cell["pins"][pin]["direction"] == "output" for net in nets if net]

    def sink_unit(load):
        if load[0] == "port":
            return scope_unit(re.sub(r"\[\d+\]$", "", load[1]), PORT_UNITS)
        return None

    # Forward cone: first register, gate, macro or port sinks of each cell
    sinks = {}
    endpoints = ("sequential", "clock gates", "macros")

    def cone(start):
        stack = [(start, False)]
        on_path = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in sinks:
                continue
            if not expanded:
                if instance in on_path:
                    fail(f"combinational loop through {instance}")
                on_path.add(instance)
                stack.append((instance, True))
                for net in outputs[instance]:
                    for load in loads[net]:
                        if load[0] == "cell" and kind[load[1]] == "combinational" and load[1] not in sinks:
                            stack.append((load[1], False))
                continue
            on_path.discard(instance)
            found = set()
            for net in outputs[instance]:
                for load in loads[net]:
                    if load[0] == "port":
                        if sink_unit(load):
                            found.add(("port", load[1]))
                    elif kind[load[1]] == "combinational":
                        found |= sinks[load[1]]
                    elif kind[load[1]] in endpoints:
                        found.add(("cell", load[1]))
            sinks[instance] = frozenset(found)

    for instance in kind:
        if kind[instance] == "combinational":
            cone(instance)

    def reached(instance):
        found = set()
        for net in outputs[instance]:
            for load in loads[net]:
                if load[0] == "port":
                    if sink_unit(load):
                        found.add(("port", load[1]))
                elif kind[load[1]] == "combinational":
                    found |= sinks[load[1]]
                elif kind[load[1]] in endpoints:
                    found.add(("cell", load[1]))
        return found

    def read_by(instance, pin_names):
        found = set()
        cell_name, pins = instances[instance]
        pending = [net for pin in pin_names for net in pins.get(pin, []) if net]
        visited = set()
        while pending:
            net = pending.pop()
            source = drivers.get(net)
            if source is None or source[0] == "port" or source[1] in visited:
                continue
            visited.add(source[1])
            if kind[source[1]] in endpoints:
                found.add(("cell", source[1]))
            elif kind[source[1]] == "combinational":
                source_cell, source_pins = instances[source[1]]
                pending.extend(net for pin, nets in source_pins.items()
                               if cells[source_cell]["pins"][pin]["direction"] == "input"
                               for net in nets if net)
        return found

    def owner_of(key):
        if key[0] == "port":
            return sink_unit(key)
        return home.get(key[1])

    # Registers that synthesis left without a name (the reset-to-one bits)
    # take the unit of the nearest named registers in their D cone. A tie
    # goes to the unit of their own loop: registers that the D cone reads
    # and the output reaches.
    def nearest(instance):
        pending = [net for net in instances[instance][1]["D"] if net]
        visited = set()
        while pending:
            found = set()
            following = []
            for net in pending:
                source = drivers.get(net)
                if source is None or source[0] == "port" or source[1] in visited:
                    continue
                visited.add(source[1])
                if source[1] in home:
                    found.add(("cell", source[1]))
                elif kind[source[1]] == "combinational":
                    source_cell, source_pins = instances[source[1]]
                    following.extend(net for pin, nets in source_pins.items()
                                     if cells[source_cell]["pins"][pin]["direction"] == "input"
                                     for net in nets if net)
            if found:
                return found
            pending = following
        return set()

    def counts_of(keys):
        counts = defaultdict(int)
        for key in keys:
            owner = owner_of(key)
            if owner:
                counts[owner] += 1
        return counts

    for instance, category in kind.items():
        if category != "sequential" or instance in home:
            continue
        near = counts_of(nearest(instance))
        loop = counts_of(reached(instance) & read_by(instance, ["D"]))
        if not near:
            continue
        owner = max(sorted(near), key=lambda name: (near[name], loop.get(name, 0)))
        home[instance] = owner
        unit[instance] = {owner: 1.0}
        rule[instance] = "register by D cone"

    def share(found):
        counts = defaultdict(int)
        for key in found:
            owner = owner_of(key)
            if owner:
                counts[owner] += 1
        total = sum(counts.values())
        return {owner: count / total for owner, count in counts.items()} if total else None

    for instance, category in kind.items():
        if category == "combinational" and instance not in unit:
            weights = share(sinks[instance])
            if weights:
                unit[instance] = weights
                rule[instance] = "forward cone"

    # Cells whose cone ends only at scan_out, or nowhere, take the units of
    # the registers that drive them
    for instance, category in kind.items():
        if instance in unit:
            continue
        if category in ("combinational", "sequential"):
            cell_name, pins = instances[instance]
            inputs = [pin for pin in pins if cells[cell_name]["pins"][pin]["direction"] == "input"]
            weights = share(read_by(instance, inputs))
            if weights:
                unit[instance] = weights
                rule[instance] = "backward cone"
                continue
        unit[instance] = {"unattributed": 1.0}
        rule[instance] = "unattributed"
    return kind, unit, rule


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", default=str(ROOT / f"build/signoff/{DESIGN}/power/instances.tsv"))
    parser.add_argument("--netlist", default=str(ROOT / f"build/{DESIGN}/final/{DESIGN}.v"))
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--macro-liberty", nargs="+")
    parser.add_argument("--out")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    liberty = args.liberty or [str(platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    macro_liberty = args.macro_liberty or [str(srams / f"{macro}_typ_1p20V_25C.lib") for macro in
                                           ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]

    cells = {}
    for path in liberty:
        read_liberty(path, cells, macro=False)
    for path in macro_liberty:
        read_liberty(path, cells, macro=True)
    power = read_power(args.power)
    ports, instances = read_netlist(args.netlist, cells)

    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        fail(f"netlist and power table differ: {len(missing)} instances without power "
             f"(first {missing[:3]}), {len(extra)} power rows without instance (first {extra[:3]})")
    for instance, (cell_name, _) in instances.items():
        if power[instance][0] != cell_name:
            fail(f"{instance} is {cell_name} in the netlist and {power[instance][0]} in the power table")

    kind, unit, rule = attribute(ports, instances, cells)

    # Sums in watts: internal, switching, leakage, total
    by_unit = defaultdict(lambda: [0.0] * 4)
    by_kind = defaultdict(lambda: [0.0] * 4)
    by_rule = defaultdict(lambda: [0, 0.0])
    unit_cells = defaultdict(float)
    unit_kind = defaultdict(float)
    kind_cells = defaultdict(int)
    file_total = [0.0] * 4
    for instance, (_, values) in power.items():
        for index in range(4):
            file_total[index] += values[index]
            by_kind[kind[instance]][index] += values[index]
        kind_cells[kind[instance]] += 1
        for owner, weight in unit[instance].items():
            unit_cells[owner] += weight
            unit_kind[(owner, kind[instance])] += weight * values[3]
            for index in range(4):
                by_unit[owner][index] += weight * values[index]
        by_rule[rule[instance]][0] += 1
        by_rule[rule[instance]][1] += values[3]

    total = file_total[3]
    unit_sum = sum(values[3] for values in by_unit.values())
    kind_sum = sum(values[3] for values in by_kind.values())
    for label, figure in (("unit", unit_sum), ("kind", kind_sum)):
        if abs(figure - total) > 0.001 * abs(total):
            fail(f"{label} totals {figure * 1e3:.4f} mW differ from the file's {total * 1e3:.4f} mW by over 0.1%")

    lines = []
    header = f"{'':24}{'cells':>10}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}"

    def row(label, count, values):
        return (f"{label:24}{count:>10}{values[0] * 1e3:>11.3f}{values[1] * 1e3:>11.3f}"
                f"{values[2] * 1e3:>10.4f}{values[3] * 1e3:>10.3f}{100 * values[3] / total:>7.1f}%")

    lines.append(f"power     {args.power}")
    lines.append(f"netlist   {args.netlist}")
    lines.append(f"figures   mW, typical corner, sign-off activity; a cell reaching several units is split by sink count")
    lines.append("")
    lines.append("By unit")
    lines.append(header)
    zero_rows = []
    for owner in UNITS + list(OWN_ROWS.values()) + ["unattributed"]:
        if owner not in by_unit:
            continue
        if owner in OWN_ROWS.values() and by_unit[owner][3] == 0.0:
            zero_rows.append(f"{owner} ({unit_cells[owner]:.0f})")
            continue
        lines.append(row(owner, f"{unit_cells[owner]:.0f}", by_unit[owner]))
    lines.append(row("total", len(power), file_total))
    if zero_rows:
        lines.append(f"no power: {', '.join(zero_rows)}")
    lines.append("")
    lines.append("By kind")
    lines.append(header)
    for category in KINDS:
        if category in by_kind:
            lines.append(row(category, kind_cells[category], by_kind[category]))
    lines.append(row("total", len(power), file_total))
    lines.append("")
    lines.append("Total by unit and kind")
    shown = [category for category in KINDS[:6] if category in by_kind]
    lines.append(f"{'':24}" + "".join(f"{KIND_LABELS.get(category, category):>14}" for category in shown))
    for owner in UNITS:
        if owner in by_unit:
            lines.append(f"{owner:24}" + "".join(f"{unit_kind[(owner, category)] * 1e3:>14.3f}"
                                                for category in shown))
    lines.append("")
    lines.append("Attribution rules")
    lines.append(f"{'':24}{'cells':>10}{'total':>10}{'share':>8}")
    for name in ("name", "register by D cone", "clock net", "gate buffer", "forward cone",
                 "backward cone", "own row", "unattributed"):
        count, figure = by_rule.get(name, [0, 0.0])
        lines.append(f"{name:24}{count:>10}{figure * 1e3:>10.3f}{100 * figure / total:>7.1f}%")
    lines.append("")
    lines.append(f"RESULT  total {total * 1e3:.3f} mW, units add up to {unit_sum * 1e3:.3f} mW, "
                 f"unattributed {by_unit.get('unattributed', [0.0] * 4)[3] * 1e3:.3f} mW")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
