# ----------------------------------------------------------------------------
# timeout_changes.py    Change list of the time-out ECO
# ----------------------------------------------------------------------------
#
# openroad -python -exit eco/timeout_changes.py START_ODB PATCH_JSON CHANGES

import json
import math
import re
import sys

import odb
from openroad import Design, Tech

start_odb, patch_json, changes_file = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(start_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

PORTS = 3
DESC_COUNT = 16
DESC_W = 4
ERR_COUNTER = 9
FANOUT_LIMIT = 8
SCAN_MASTER = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
CLK_CHAINS = 8


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def find_inst(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        sys.exit(f"no instance {name} in the start database")
    return inst


def pin_of(name, pin):
    iterm = find_inst(name).findITerm(pin)
    if iterm is None:
        sys.exit(f"no pin {pin} on {name}")
    return iterm


def net_of(iterm):
    net = iterm.getNet()
    if net is None:
        sys.exit(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no net")
    return net


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


# ----------------------------------------------------------------------------
# Boundary of the patch
# ----------------------------------------------------------------------------

# Inputs are read from an existing output pin; outputs replace the net of
# existing input pins, whose old net is the matching *_old input.
def q(name):
    return ("read", [pin_of(name, "Q")])


def d(name):
    return ("read", [pin_of(name, "D")])


def rewire(name, pin="D"):
    return ("rewire", [pin_of(name, pin)])


def ingress(port, name):
    return f"g_ingress[{port}].u_ingress.{name}"


def fifo(port, name):
    return f"g_ingress[{port}].u_fifo.{name}"


def boundary(port, bit):
    if port == "execute":
        return q("u_apb.execute_reg")
    if port == "page":
        return q(f"u_apb.page[{bit}]_reg")
    if port == "byte_offset":
        return q(f"u_apb.byte_offset[{bit}]_reg")
    # The request fields of the bridge carry the names of lookup 0's copies
    if port == "table_index":
        return q(f"g_ingress[0].u_lookup.apb_index[{bit}]_reg")
    if port == "table_write":
        return q("g_ingress[0].u_lookup.apb_write_reg")
    if port == "table_wdata":
        return q(f"g_ingress[0].u_lookup.apb_wdata[{bit + 8}]_reg")
    if port == "enable":
        return q(fifo(bit, "enable_reg"))
    if port == "read_data_old":
        return d(f"u_apb.read_data[{bit + 8}]_reg")
    if port == "read_data_next":
        return rewire(f"u_apb.read_data[{bit + 8}]_reg")
    if port == "frame_valid":
        return q(ingress(bit, "in_valid_reg"))
    if port == "frame_open":
        return q(ingress(bit, "packet_open_reg"))
    if port == "open_forwarded":
        return q(ingress(bit, "open_forwarded_reg"))
    if port == "outstanding":
        return q(fifo(bit // (DESC_W + 1), f"outstanding[{bit % (DESC_W + 1)}]_reg"))
    if port == "desc_tail":
        return q(fifo(bit // DESC_W, f"desc_tail[{bit % DESC_W}]_reg"))
    if port == "packet_open_old":
        return d(ingress(bit, "packet_open_reg"))
    if port == "packet_open_next":
        return rewire(ingress(bit, "packet_open_reg"))
    for field in ("desc_closed", "desc_abort"):
        register = fifo(bit // DESC_COUNT, f"{field}[{bit % DESC_COUNT}]_reg")
        if port == f"{field}_old":
            return d(register)
        if port == f"{field}_next":
            return rewire(register)
    if port == "err_packet":
        return q(ingress(bit, "stat_err_packet_reg"))
    if port == "err_enable":
        prefix = escaped(f"u_stats.g_counter[{ERR_COUNTER + bit}].u_gate.u_cell")
        gates = [inst.findITerm("GATE") for inst in block.getInsts()
                 if inst.getName() == prefix
                 or re.fullmatch(re.escape(prefix) + r"_\d+", inst.getName())]
        if not gates:
            sys.exit(f"no clock gate of ERR counter {bit}")
        return ("rewire", sorted(gates, key=lambda iterm: iterm.getInst().getName()))
    sys.exit(f"patch port {port} has no place in the start database")


# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------

with open(patch_json) as handle:
    module = json.load(handle)["modules"]["timeout_patch"]

bit_name = {}
for name, item in sorted(module["netnames"].items()):
    if item.get("hide_name"):
        continue
    for index, bit in enumerate(item["bits"]):
        if isinstance(bit, int) and bit not in bit_name:
            bit_name[bit] = name if len(item["bits"]) == 1 else f"{name}[{index}]"

port_bits = {}
for name, item in module["ports"].items():
    for index, bit in enumerate(item["bits"]):
        if not isinstance(bit, int):
            sys.exit(f"patch port {name}[{index}] is a constant")
        port_bits[bit] = (name, index, item["direction"])

# Each bit becomes one existing net (read), one new net, or a special net
# chosen per cell (clock, reset)
existing = {}
rewired = {}
for bit, (name, index, direction) in port_bits.items():
    if name in ("clk", "rst_n"):
        continue
    kind, iterms = boundary(name, index)
    if direction == "input":
        if kind != "read":
            sys.exit(f"patch input {name}[{index}] has no existing driver")
        iterm = iterms[0]
        existing[bit] = net_of(iterm)
    else:
        rewired[bit] = (name, index, iterms)

cells = []
for index, (name, item) in enumerate(sorted(module["cells"].items())):
    master_name = item["type"]
    flop = master_name in SCAN_MASTER
    if flop:
        cell_name = plain(name.lstrip("\\"))
        master_name = SCAN_MASTER[master_name]
    else:
        cell_name = f"eco_timeout_{index}"
    master = design.getDb().findMaster(master_name)
    if master is None:
        sys.exit(f"no master {master_name}")
    pins = {}
    for pin, bits in item["connections"].items():
        if len(bits) != 1 or not isinstance(bits[0], int):
            sys.exit(f"cell {name} pin {pin} is tied to a constant")
        pins[pin] = bits[0]
    cells.append({"name": cell_name, "master": master, "pins": pins, "flop": flop})

clock_bits = [bit for bit, item in port_bits.items() if item[0] == "clk"]
reset_bits = [bit for bit, item in port_bits.items() if item[0] == "rst_n"]


def new_net_name(bit):
    if bit in rewired:
        name, index, _ = rewired[bit]
        return f"timeout_patch.{name}[{index}]"
    if bit in bit_name:
        return plain(bit_name[bit].lstrip("\\"))
    return f"eco_timeout_net_{bit}"


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# A cell starts at the mean of the existing pins on its nets, then moves to
# the mean of those and of its new neighbours, so that a chain of new cells
# lies between its ends
anchors = {}
for cell in cells:
    points = []
    for pin, bit in cell["pins"].items():
        if bit in existing:
            net = existing[bit]
            driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            points += [center(iterm.getInst()) for iterm in driver]
        if bit in rewired:
            points += [center(iterm.getInst()) for iterm in rewired[bit][2]]
    anchors[cell["name"]] = points

neighbours = {}
by_bit = {}
for cell in cells:
    for pin, bit in cell["pins"].items():
        if bit not in existing and bit not in clock_bits and bit not in reset_bits:
            by_bit.setdefault(bit, []).append(cell["name"])
for cell in cells:
    neighbours[cell["name"]] = sorted({other for bit in cell["pins"].values()
                                       for other in by_bit.get(bit, []) if other != cell["name"]})

core = block.getCoreArea()
position = {}
for cell in cells:
    points = anchors[cell["name"]]
    if points:
        position[cell["name"]] = (sum(p[0] for p in points) / len(points),
                                  sum(p[1] for p in points) / len(points))
    else:
        position[cell["name"]] = ((core.xMin() + core.xMax()) / 2.0, (core.yMin() + core.yMax()) / 2.0)

# A cell that drives a joined register input or enable stands at that
# pin: the existing net from the old driver already spans the distance,
# so the new cell adds its own delay and no long wire of its own
pinned = set()
for cell in cells:
    for pin, bit in cell["pins"].items():
        if bit in rewired and cell["master"].findMTerm(pin).getIoType() == "OUTPUT":
            points = [center(iterm.getInst()) for iterm in rewired[bit][2]]
            position[cell["name"]] = (sum(p[0] for p in points) / len(points),
                                      sum(p[1] for p in points) / len(points))
            pinned.add(cell["name"])

for _ in range(50):
    moved = {}
    for cell in cells:
        if cell["name"] in pinned:
            moved[cell["name"]] = position[cell["name"]]
            continue
        points = anchors[cell["name"]] + [position[other] for other in neighbours[cell["name"]]]
        if points:
            moved[cell["name"]] = (sum(p[0] for p in points) / len(points),
                                   sum(p[1] for p in points) / len(points))
        else:
            moved[cell["name"]] = position[cell["name"]]
    position = moved

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# The patch is mapped without buffers, so a net may get more loads than
# the fanout limit of 8 (antenna diodes aside, as the sign-off counts). Such
# a net keeps its existing loads, the pins that the joins move onto it and
# the scan output of a new flop, and hands the patch's loads to buffers of
# its own: the nearest loads stay on the net while it has room, and the
# rest go, in order along x, eight at most behind each buffer, where
# buffers + direct loads <= room and direct + 8 x buffers >= loads.
FANOUT_BUFFER = "sg13g2_buf_2"
DIODE = "sg13g2_antennanp"


def load_count(net):
    pins = sum(1 for iterm in net.getITerms()
               if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != DIODE)
    return pins + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def is_input_pin(cell, pin):
    return cell["master"].findMTerm(pin).getIoType() == "INPUT"


patch_loads = {}
for cell in cells:
    for pin, bit in sorted(cell["pins"].items()):
        if bit not in clock_bits and bit not in reset_bits and is_input_pin(cell, pin):
            patch_loads.setdefault(bit, []).append((cell, pin))

moved_away = {}
for bit, (name, index, iterms) in rewired.items():
    for iterm in iterms:
        old = iterm.getNet()
        if old is not None:
            moved_away[old.getName()] = moved_away.get(old.getName(), 0) + 1

net_bits = {}
for bit, net in existing.items():
    net_bits.setdefault(net.getName(), []).append(bit)
for name, bits in net_bits.items():
    if len(bits) > 1:
        sys.exit(f"patch inputs {bits} read one net {name}")

driver_point = {}
fixed = {}
for bit, net in existing.items():
    fixed[bit] = load_count(net) - moved_away.get(net.getName(), 0)
    driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    driver_point[bit] = center(driver[0].getInst()) if driver else None
for bit, (name, index, iterms) in rewired.items():
    fixed[bit] = len(iterms)
for cell in cells:
    for pin, bit in cell["pins"].items():
        if not is_input_pin(cell, pin):
            driver_point[bit] = position[cell["name"]]
            if cell["flop"] and pin == "Q":
                fixed[bit] = fixed.get(bit, 0) + 1

next_bit = 1 + max(bit for cell in cells for bit in cell["pins"].values())
fanout_cells = []
scan_moves = []
for bit, loads in sorted(patch_loads.items()):
    room = FANOUT_LIMIT - fixed.get(bit, 0)
    if len(loads) <= room:
        continue
    # A start net already at the limit gives the scan data pins on it to
    # the first buffer, one for each slot that the buffers need
    scan_pins = sorted((iterm for iterm in existing[bit].getITerms() if iterm.getMTerm().getName() == "SCD"),
                       key=lambda iterm: iterm.getInst().getName()) if bit in existing else []
    for moved in range(len(scan_pins) + 1):
        buffers = math.ceil((len(loads) + moved - room - moved) / (FANOUT_LIMIT - 1))
        direct = room + moved - buffers
        if direct >= 0 and moved <= FANOUT_LIMIT * buffers - (len(loads) - direct):
            break
    else:
        sys.exit(f"net of patch bit {bit} ({port_bits.get(bit, (existing[bit].getName(),))[0]}) has "
                 f"{fixed.get(bit, 0)} fixed loads: no room for {buffers} buffers")
    origin = driver_point.get(bit) or position[loads[0][0]["name"]]
    loads = sorted(loads, key=lambda load: (abs(position[load[0]["name"]][0] - origin[0])
                                            + abs(position[load[0]["name"]][1] - origin[1]),
                                            load[0]["name"], load[1]))
    behind = sorted(loads[direct:], key=lambda load: (position[load[0]["name"]], load[0]["name"], load[1]))
    moved_pins = scan_pins[:moved]
    size = math.ceil((len(behind) + moved) / buffers)
    for group in range(buffers):
        members = behind[group * size - (moved if group else 0):(group + 1) * size - moved]
        out_bit = next_bit
        next_bit += 1
        for cell, pin in members:
            cell["pins"][pin] = out_bit
        name = f"eco_timeout_fanout_{len(fanout_cells)}"
        points = [position[cell["name"]] for cell, _ in members] + [origin]
        if group == 0:
            points += [center(iterm.getInst()) for iterm in moved_pins]
            scan_moves += [(iterm, bit, out_bit) for iterm in moved_pins]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        fanout_cells.append({"name": name, "master": design.getDb().findMaster(FANOUT_BUFFER),
                             "pins": {"A": bit, "X": out_bit}, "flop": False})
scan_moved = {iterm.getInst().getName() for iterm, _, _ in scan_moves}
cells += fanout_cells
print(f"{len(fanout_cells)} fanout buffers")

# Legal sites come from the detailed placer with every start cell locked
# and the fill cells taken out; the apply stage then places each cell
# exactly where this list puts it
status = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        odb.dbInst.destroy(inst)
    else:
        status[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")

created = {}
for cell in cells:
    inst = odb.dbInst.create(block, cell["master"], escaped(cell["name"]))
    x, y = position[cell["name"]]
    inst.setLocation(int(x - cell["master"].getWidth() / 2), int(y - cell["master"].getHeight() / 2))
    inst.setPlacementStatus("PLACED")
    created[cell["name"]] = inst

design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

# ----------------------------------------------------------------------------
# Clock, reset, scan enable and chain of each new flop
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Ungated leaves of the clk tree: buffers reached from the clk pin through
# buffers alone, whose net feeds no buffer and no macro (a clock gate copy
# is a sink like a register)
def is_buffer(inst):
    return re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()) is not None


def buffer_output(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()


clk_net = block.findBTerm("clk").getNet()
leaves = []
frontier = [clk_net]
while frontier:
    net = frontier.pop()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    buffers = [iterm.getInst() for iterm in sinks if is_buffer(iterm.getInst())]
    frontier += [buffer_output(inst) for inst in buffers if buffer_output(inst) is not None]
    driver = driver_of(net)
    if driver is None or buffers:
        continue
    if any(iterm.getInst().getMaster().getType() == "BLOCK" for iterm in sinks):
        continue
    leaves.append({"net": net, "buffer": driver.getInst(), "sinks": len(sinks)})

# Core reset nets: the buffers of the net that resets the framing register,
# traced back to the first driver that is not a buffer and forward again
reset_root = pin_of(ingress(0, "packet_open_reg"), "RESET_B").getNet()
while is_buffer(driver_of(reset_root).getInst()):
    buffer = driver_of(reset_root).getInst()
    reset_root = [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()][0].getNet()
reset_pins = []
frontier = [reset_root]
seen = set()
while frontier:
    net = frontier.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "RESET_B":
            reset_pins.append(iterm)
        elif is_buffer(inst):
            frontier.append(buffer_output(inst))


def nearest(items, point, where):
    return min(items, key=lambda item: (abs(where(item)[0] - point[0]) + abs(where(item)[1] - point[1]),
                                        where(item)))


# Chains, traced from scan_in through the SCD pins and any buffer between
def next_scan_pin(net):
    frontier = [net]
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return iterm
        frontier += [buffer_output(iterm.getInst()) for iterm in net.getITerms()
                     if iterm.isInputSignal() and is_buffer(iterm.getInst())]
    return None


chains = []
for index in range(CLK_CHAINS):
    chain = []
    iterm = next_scan_pin(block.findBTerm(f"scan_in[{index}]").getNet())
    while iterm is not None:
        chain.append(iterm.getInst())
        iterm = next_scan_pin(iterm.getInst().findITerm("Q").getNet())
    chains.append(chain)

chain_flops = [(index, inst) for index, chain in enumerate(chains) for inst in chain]
scan_flops = [inst for _, inst in chain_flops]

# The reset and scan enable of a new flop come from the nearest net of
# their trees that has room under the fanout limit
added = {}


def added_loads(net):
    return added.get(net.getName(), load_count(net))


flops = sorted((cell for cell in cells if cell["flop"]), key=lambda cell: cell["name"])
clock_of = {}
reset_of = {}
enable_of = {}
ahead_of = {}
for cell in flops:
    inst = created[cell["name"]]
    point = center(inst)
    room = [leaf for leaf in leaves if leaf["sinks"] < FANOUT_LIMIT]
    leaf = nearest(room, point, lambda leaf: center(leaf["buffer"]))
    leaf["sinks"] += 1
    clock_of[cell["name"]] = leaf
    reset = nearest([iterm for iterm in reset_pins if added_loads(iterm.getNet()) < FANOUT_LIMIT],
                    point, lambda iterm: center(iterm.getInst())).getNet()
    added[reset.getName()] = added_loads(reset) + 1
    reset_of[cell["name"]] = reset
    enable = nearest([flop for flop in scan_flops if added_loads(flop.findITerm("SCE").getNet()) < FANOUT_LIMIT],
                     point, center).findITerm("SCE").getNet()
    added[enable.getName()] = added_loads(enable) + 1
    enable_of[cell["name"]] = enable
    chain, flop = nearest([item for item in chain_flops if item[1].getName() not in scan_moved],
                          point, lambda item: center(item[1]))
    ahead_of[cell["name"]] = (chain, flop)

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

def um(value):
    return f"{value / dbu:.3f}"


lines = []
lines.append("# " + "-" * 76)
lines.append("# timeout.changes    Time-out ECO on the release 2.0 database")
lines.append("# " + "-" * 76)
lines.append("#")
lines.append("# Generated by eco/timeout_changes.py from the patch netlist of")
lines.append("# eco/timeout_patch.sv and the release 2.0 final database; not edited by hand.")
lines.append("#")
lines.append("#   net     NAME                          new net")
lines.append("#   cell    NAME MASTER X Y ORIENT        new cell, placed and locked (um, lower left)")
lines.append("#   connect NAME PIN NET                  connection made")
lines.append("#   rewire  NAME PIN OLD_NET NEW_NET WHY  connection broken and made again")
lines.append("")

new_nets = sorted({new_net_name(bit) for cell in cells for bit in cell["pins"].values()
                   if bit not in existing and bit not in clock_bits and bit not in reset_bits})
lines.append("# Nets")
for name in new_nets:
    lines.append(f"net     {name}")
lines.append("")

lines.append("# Cells")
for cell in sorted(cells, key=lambda cell: cell["name"]):
    inst = created[cell["name"]]
    x, y = inst.getLocation()
    lines.append(f"cell    {cell['name']} {cell['master'].getName()} {um(x)} {um(y)} {inst.getOrient()}")
lines.append("")

lines.append("# Connections")
for cell in sorted(cells, key=lambda cell: cell["name"]):
    for pin, bit in sorted(cell["pins"].items()):
        if bit in clock_bits:
            leaf = clock_of[cell["name"]]
            net = plain(leaf["net"].getName())
            lines.append(f"# clock of {cell['name']}: ungated clk leaf {plain(leaf['buffer'].getName())}, "
                         f"{leaf['sinks']} sinks with it")
        elif bit in reset_bits:
            net = plain(reset_of[cell["name"]].getName())
        elif bit in existing:
            net = plain(existing[bit].getName())
        else:
            net = new_net_name(bit)
        lines.append(f"connect {cell['name']} {pin} {net}")
    if cell["flop"]:
        lines.append(f"connect {cell['name']} SCE {plain(enable_of[cell['name']].getName())}")
lines.append("")

lines.append("# Joins")
for bit, (name, index, iterms) in sorted(rewired.items(), key=lambda item: (item[1][0], item[1][1])):
    reason = {"read_data_next": "CTRL read data gains TIMEOUT",
              "packet_open_next": "framing register cleared by the time-out close",
              "desc_closed_next": "open descriptor closed by the time-out close",
              "desc_abort_next": "open descriptor aborted by the time-out close",
              "err_enable": "ERR_PACKETS counter gate enabled by the time-out event"}[name]
    for iterm in iterms:
        old = plain(net_of(iterm).getName())
        lines.append(f"rewire  {plain(iterm.getInst().getName())} {iterm.getMTerm().getName()} "
                     f"{old} {new_net_name(bit)} {reason}")
lines.append("")

lines.append("# Fanout")
for iterm, bit, out_bit in scan_moves:
    lines.append(f"rewire  {plain(iterm.getInst().getName())} SCD {plain(existing[bit].getName())} "
                 f"{new_net_name(out_bit)} scan data moves behind the fanout buffer of a net at the limit")
lines.append("")

# New flops go into the clk chain of their nearest chained flop, ahead of
# it: the new flop takes that flop's scan input and drives it in its place.
# Two new flops ahead of one flop are chained in name order.
lines.append("# Scan chains")
by_flop = {}
for name, (chain, flop) in sorted(ahead_of.items()):
    by_flop.setdefault((chain, flop.getName()), []).append(name)
for (chain, flop_name), names in sorted(by_flop.items()):
    flop = block.findInst(flop_name)
    previous = plain(flop.findITerm("SCD").getNet().getName())
    for name in names:
        q_net = [new_net_name(bit) for pin, bit in next(c for c in cells if c["name"] == name)["pins"].items()
                 if pin == "Q"][0]
        lines.append(f"# chain {chain}: {name} ahead of {plain(flop_name)}")
        lines.append(f"connect {name} SCD {previous}")
        previous = q_net
    lines.append(f"rewire  {plain(flop_name)} SCD {plain(flop.findITerm('SCD').getNet().getName())} "
                 f"{previous} scan chain {chain} takes the new flops ahead of this flop")
lines.append("")

with open(changes_file, "w") as handle:
    handle.write("\n".join(lines))
print(f"{len(cells)} cells, {len(flops)} flops, {len(new_nets)} nets, "
      f"{sum(len(item[2]) for item in rewired.values())} joins")
