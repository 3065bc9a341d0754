#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fwd_model.py    Packet-level reference model of the forwarding switch
# ----------------------------------------------------------------------------

import argparse
import json
import random
import sys
import zlib
from dataclasses import dataclass, field

PORTS = 3
INGRESS_NAMES = ("up", "loc", "byp")
EGRESS_NAMES = ("dn", "loc", "byp")
FLIT_BYTES = 16
MAX_FLITS = 256
RUNT_BYTES = 6
CRC_BYTES = 4
CRC_RESIDUE = 0xDEBB20E3
MASK32 = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------

CRC_POLY = 0xEDB88320


def _make_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLY if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _make_table()

# The top byte of the table is a permutation of 0..255, so one step can be undone
CRC_UNDO = {entry >> 24: index for index, entry in enumerate(CRC_TABLE)}


def crc_update(state, data):
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state


def crc32(data):
    return crc_update(MASK32, data) ^ MASK32


def crc_rewind(state, count):
    for _ in range(count):
        index = CRC_UNDO[state >> 24]
        state = (((state ^ CRC_TABLE[index]) << 8) & MASK32) | index
    return state


def crc_step16(state, rewind_bytes, data):
    assert len(data) == FLIT_BYTES and 0 <= rewind_bytes < FLIT_BYTES
    return crc_update(crc_rewind(state, rewind_bytes), data)


def crc_bytes(value):
    return value.to_bytes(CRC_BYTES, "little")


def residue_after_pad(pad):
    return crc_update(CRC_RESIDUE, bytes(pad))


def ingress_check(flits):
    # Zero the bytes past bcnt and compare with the residue moved on by the pad
    state = MASK32
    for flit in flits:
        valid = flit.payload()
        state = crc_update(state, valid + bytes(FLIT_BYTES - len(valid)))
    return state == residue_after_pad(FLIT_BYTES - flits[-1].bcnt)


def egress_end_state(state, message):
    # Align the end flit's message bytes to the top, then rewind by the pad
    if not message:
        return state
    pad = FLIT_BYTES - len(message)
    return crc_step16(state, pad, bytes(pad) + bytes(message))


# ----------------------------------------------------------------------------
# Flits and packets
# ----------------------------------------------------------------------------

@dataclass
class Flit:
    sop: bool
    eop: bool
    bcnt: int
    data: bytes
    err: bool = False
    cycle: int = None

    def payload(self):
        return bytes(self.data[:self.bcnt])

    def key(self):
        return (self.sop, self.eop, self.bcnt, self.err, self.payload())


def make_packet(stream_id, hop, payload=b"", bad_crc=False):
    body = bytes([stream_id, hop]) + bytes(payload)
    value = crc32(body) ^ (MASK32 if bad_crc else 0)
    return body + crc_bytes(value)


def to_flits(packet, err_flits=(), start_cycle=None, spacing=2):
    flits = []
    offsets = list(range(0, len(packet), FLIT_BYTES))
    for number, offset in enumerate(offsets):
        chunk = packet[offset:offset + FLIT_BYTES]
        cycle = None if start_cycle is None else start_cycle + spacing * number
        flits.append(Flit(sop=number == 0,
                          eop=number == len(offsets) - 1,
                          bcnt=len(chunk),
                          data=chunk + bytes(FLIT_BYTES - len(chunk)),
                          err=number in err_flits,
                          cycle=cycle))
    return flits


def packet_bytes(flits):
    return b"".join(flit.payload() for flit in flits)


# ----------------------------------------------------------------------------
# Lookup table
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    mask: int = 0
    priority: int = 0
    new_id: int = 0
    hop_limit: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(mask=word & 0x7,
                   priority=(word >> 4) & 0x3,
                   new_id=(word >> 8) & 0xFF,
                   hop_limit=(word >> 16) & 0xFF)

    def word(self):
        return self.mask | (self.priority << 4) | (self.new_id << 8) | (self.hop_limit << 16)


def empty_table():
    return [0] * 256


# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

def split_like(data, lengths, err):
    flits = []
    offset = 0
    for number, length in enumerate(lengths):
        chunk = data[offset:offset + length]
        offset += length
        last = number == len(lengths) - 1
        flits.append(Flit(sop=number == 0, eop=last, bcnt=length,
                          data=chunk + bytes(FLIT_BYTES - length),
                          err=err and last))
    return flits


def rewrite(received, lengths, entry, err, short):
    hop = min(received[1], entry.hop_limit) - 1
    head = bytes([entry.new_id, hop])
    if short:
        return split_like(head + received[2:], lengths, True)
    message = head + received[2:-CRC_BYTES]
    value = crc32(message) ^ (MASK32 if err else 0)
    return split_like(message + crc_bytes(value), lengths, err)


def rewrite_aborted(received, entry):
    hop = min(received[1], entry.hop_limit) - 1
    sent = bytes([entry.new_id, hop]) + received[2:]
    flits = split_like(sent, [FLIT_BYTES] * (len(sent) // FLIT_BYTES), False)
    flits[-1].eop = False
    appended = crc_bytes(crc32(sent) ^ MASK32)
    flits.append(Flit(sop=False, eop=True, bcnt=CRC_BYTES,
                      data=appended + bytes(FLIT_BYTES - CRC_BYTES), err=True))
    return flits


# ----------------------------------------------------------------------------
# Ingress rules
# ----------------------------------------------------------------------------

@dataclass
class Counters:
    rx_packets: list = field(default_factory=lambda: [0] * PORTS)
    drop_packets: list = field(default_factory=lambda: [0] * PORTS)
    drop_flits: list = field(default_factory=lambda: [0] * PORTS)
    err_packets: list = field(default_factory=lambda: [0] * PORTS)
    tx_packets: list = field(default_factory=lambda: [0] * PORTS)

    def as_dict(self):
        return dict(self.__dict__)


@dataclass
class Forwarded:
    source: int
    mask: int
    priority: int
    flits: list
    start_cycle: int = None


class Ingress:

    def __init__(self, index, table, counters):
        self.index = index
        self.table = table
        self.counters = counters
        self.output = []
        self.open = False
        self.discarding = False

    def receive(self, flit):
        if not 1 <= flit.bcnt <= FLIT_BYTES or (not flit.eop and flit.bcnt != FLIT_BYTES):
            raise ValueError("illegal bcnt %d on ingress %s" % (flit.bcnt, INGRESS_NAMES[self.index]))

        if flit.sop:
            if self.open:
                self._close_aborted()
            self.discarding = False
            self._start(flit)
            return

        if self.discarding or not self.open:
            self.counters.drop_flits[self.index] += 1
            return

        if len(self.lengths) == MAX_FLITS - 1 and not flit.eop:
            self.counters.drop_flits[self.index] += 1
            self.discarding = True
            self._close_aborted()
            return

        self._store(flit)
        if flit.eop:
            self._close()

    def _start(self, flit):
        if flit.eop and flit.bcnt < RUNT_BYTES:
            self.counters.drop_packets[self.index] += 1
            self.counters.drop_flits[self.index] += 1
            return

        self.entry = Entry.from_word(self.table[flit.data[0]])
        hop = flit.data[1]
        self.dropped = self.entry.mask == 0 or hop == 0 or self.entry.hop_limit == 0
        if self.dropped:
            self.counters.drop_packets[self.index] += 1
        else:
            self.counters.rx_packets[self.index] += 1

        self.open = True
        self.flits = []
        self.lengths = []
        self.err = False
        self.start_cycle = flit.cycle
        self._store(flit)
        if flit.eop:
            self._close()

    def _store(self, flit):
        self.flits.append(flit)
        self.lengths.append(flit.bcnt)
        self.err |= flit.err

    def _emit(self, flits):
        self.output.append(Forwarded(self.index, self.entry.mask, self.entry.priority,
                                     flits, self.start_cycle))
        for egress in range(PORTS):
            if self.entry.mask >> egress & 1:
                self.counters.tx_packets[egress] += 1

    def _close(self):
        self.open = False
        if self.dropped:
            return
        received = packet_bytes(self.flits)
        short = len(self.flits) > 1 and self.lengths[-1] < CRC_BYTES
        err = self.err or short or not ingress_check(self.flits)
        if err:
            self.counters.err_packets[self.index] += 1
        self._emit(rewrite(received, self.lengths, self.entry, err, short))

    def _close_aborted(self):
        self.open = False
        if self.dropped:
            return
        self.counters.err_packets[self.index] += 1
        self._emit(rewrite_aborted(packet_bytes(self.flits), self.entry))

    def close_timeout(self):
        """Close the open packet as a start flit would; True when ERR_PACKETS counts it."""
        if not self.open:
            return False
        forwarded = not self.dropped
        self._close_aborted()
        return forwarded


# ----------------------------------------------------------------------------
# Switch
# ----------------------------------------------------------------------------

def run(tables, inputs):
    """Expected packets per egress and source, and the counters.

    inputs[i] is the flit list of ingress i. Flits with cycle numbers are taken
    in cycle order. Order between sources at one egress is free.
    """
    counters = Counters()
    expected = [[[] for _ in range(PORTS)] for _ in range(PORTS)]
    for index in range(PORTS):
        ingress = Ingress(index, tables[index], counters)
        flits = inputs[index]
        if all(flit.cycle is not None for flit in flits):
            flits = sorted(flits, key=lambda flit: flit.cycle)
        for flit in flits:
            ingress.receive(flit)
        for packet in ingress.output:
            for egress in range(PORTS):
                if packet.mask >> egress & 1:
                    expected[egress][index].append(packet.flits)
    return expected, counters


def bursts(flits):
    # Flits closer than the port rate; the latency bound does not hold for them
    cycles = [flit.cycle for flit in flits if flit.cycle is not None]
    return [later for earlier, later in zip(cycles, cycles[1:]) if later - earlier < 2]


def matches(per_source, observed):
    """True when observed is an interleaving of the per-source packet lists."""
    queues = [[[flit.key() for flit in packet] for packet in source] for source in per_source]
    states = {tuple(0 for _ in queues)}
    for packet in observed:
        keys = [flit.key() for flit in packet]
        following = set()
        for state in states:
            for source, queue in enumerate(queues):
                if state[source] < len(queue) and queue[state[source]] == keys:
                    following.add(state[:source] + (state[source] + 1,) + state[source + 1:])
        states = following
        if not states:
            return False
    return any(all(state[s] == len(queues[s]) for s in range(len(queues))) for state in states)


# ----------------------------------------------------------------------------
# Packet time-out
# ----------------------------------------------------------------------------

TICK_CYCLES = 256
ALL_ENABLED = 0b111


@dataclass
class TimedResult:
    expected: list
    counters: Counters
    closes: list
    err_events: list


def run_timed(tables, inputs, writes=(), no_credit=None, cycles=None):
    """Ingress framing and time-out, cycle by cycle from a core reset in cycle 0.

    Each flit carries the cycle in which it is on the pins, and is at the
    framing stage one cycle later. The prescaler ticks in every cycle t with
    t % 256 == 255. writes lists (cycle, timeout, enable): the first cycle in
    which a CTRL value is in force. TIMEOUT starts at 0 and the enable bits
    set, as after bring-up. no_credit[i] lists the (first, last) spans in which
    the sender of ingress i holds no credit; outside them it holds one.

    closes[i] lists (cycle, reference) for every time-out close of ingress i,
    where reference is the later of its last flit at the framing stage and
    its last cycle without a credit while enabled.
    """
    no_credit = no_credit or [[] for _ in range(PORTS)]
    writes = sorted(writes)
    counters = Counters()
    ingresses = [Ingress(index, tables[index], counters) for index in range(PORTS)]

    framing = []
    for index in range(PORTS):
        stage = {}
        for flit in inputs[index]:
            if flit.cycle + 1 in stage:
                raise ValueError("two flits in cycle %d on ingress %s"
                                 % (flit.cycle, INGRESS_NAMES[index]))
            stage[flit.cycle + 1] = flit
        framing.append(stage)

    if cycles is None:
        events = [cycle for stage in framing for cycle in stage]
        events += [write[0] for write in writes]
        events += [span[1] for spans in no_credit for span in spans]
        longest = max([write[1] for write in writes] + [1])
        cycles = max(events + [0]) + TICK_CYCLES * (longest + 1) + 2

    timeout = 0
    enable = ALL_ENABLED
    count = [0] * PORTS
    request = [False] * PORTS
    reference = [0] * PORTS
    closes = [[] for _ in range(PORTS)]
    err_events = [[] for _ in range(PORTS)]
    next_write = 0

    # A port that never sees a flit never opens a packet
    busy = [index for index in range(PORTS) if framing[index]]

    for cycle in range(cycles):
        while next_write < len(writes) and writes[next_write][0] <= cycle:
            _, timeout, enable = writes[next_write]
            next_write += 1
        tick = cycle % TICK_CYCLES == TICK_CYCLES - 1

        for index in busy:
            ingress = ingresses[index]
            flit = framing[index].get(cycle)
            held = not any(first <= cycle <= last for first, last in no_credit[index])
            starved = bool(enable >> index & 1) and not held
            clear = not ingress.open or flit is not None or starved or timeout == 0
            if flit is not None or starved:
                reference[index] = cycle

            # A flit at the framing stage wins over the registered request
            if request[index] and flit is None:
                if ingress.close_timeout():
                    err_events[index].append(cycle + 1)
                closes[index].append((cycle, reference[index]))
            if flit is not None:
                ingress.receive(flit)

            request[index] = not clear and tick and count[index] + 1 >= timeout
            if clear:
                count[index] = 0
            elif tick:
                count[index] = (count[index] + 1) % TICK_CYCLES

    expected = [[[] for _ in range(PORTS)] for _ in range(PORTS)]
    for ingress in ingresses:
        for packet in ingress.output:
            for egress in range(PORTS):
                if packet.mask >> egress & 1:
                    expected[egress][ingress.index].append(packet.flits)
    return TimedResult(expected, counters, closes, err_events)


# ----------------------------------------------------------------------------
# Time-out cases of the testbench
# ----------------------------------------------------------------------------

# Egress port of each ingress port in the unicast cases, and the stream IDs:
# 0x40 + mask, class 0, hop limit 250, so 0x40 is dropped by its lookup
HOME = (0, 2, 1)
STREAM_BASE = 0x40


def tick(number):
    return TICK_CYCLES * (number + 1) - 1


class TimedCase:
    """Stimulus of one time-out case, placed against the ticks as the bench places it."""

    def __init__(self, name, timeout=1, phase=False):
        self.name = name
        self.phase = phase
        self.inputs = [[] for _ in range(PORTS)]
        self.writes = [(0, timeout, ALL_ENABLED)]
        self.no_credit = [[] for _ in range(PORTS)]
        word = {STREAM_BASE + mask: Entry(mask, 0, 0x20 + mask, 250).word() for mask in range(8)}
        self.tables = [dict(word) for _ in range(PORTS)]

    def _flit(self, port, pin, sop, eop, bcnt, data):
        self.inputs[port].append(Flit(sop=sop, eop=eop, bcnt=bcnt, err=False, cycle=pin,
                                      data=bytes(data).ljust(FLIT_BYTES, b"\0")))

    def open(self, port, mask, flits, last_pin):
        """A packet that stops after its flits, at the port rate; gives the last one's framing cycle."""
        first = last_pin - 2 * (flits - 1)
        for number in range(flits):
            head = [STREAM_BASE + mask, 5] if number == 0 else []
            self._flit(port, first + 2 * number, number == 0, False, FLIT_BYTES,
                       head + [number + 1] * (FLIT_BYTES - len(head)))
        return last_pin + 1

    def follow(self, port, pin, eop=False):
        self._flit(port, pin, False, eop, FLIT_BYTES, [0xA5] * FLIT_BYTES)

    def packet(self, port, mask, length, first_pin):
        payload = bytes(number & 0xFF for number in range(max(0, length - 6)))
        if length < RUNT_BYTES:
            head = [STREAM_BASE + mask, 5]
            self._flit(port, first_pin, True, True, length, head + [0] * (length - 2))
            return
        for number, flit in enumerate(to_flits(make_packet(STREAM_BASE + mask, 5, payload))):
            flit.cycle = first_pin + 2 * number
            self.inputs[port].append(flit)

    def write(self, cycle, timeout, enable=ALL_ENABLED):
        self.writes.append((cycle, timeout, enable))

    def starve(self, port, first, last):
        self.no_credit[port].append((first, last))

    def run(self):
        tables = []
        for words in self.tables:
            table = empty_table()
            for index, word in words.items():
                table[index] = word
            tables.append(table)
        return run_timed(tables, self.inputs, self.writes, self.no_credit)

    def summary(self, result=None):
        """The case's outcome, in the form of the bench's 'timeout case' line."""
        result = result or self.run()
        counters = result.counters
        if self.phase:
            closes = " phase"
        else:
            offsets = ["+%d" % (cycle - reference)
                       for port in result.closes for cycle, reference in port]
            closes = " " + " ".join(offsets) if offsets else " none"
        flits = [sum(len(packet) for source in result.expected[egress] for packet in source)
                 for egress in range(PORTS)]

        def row(values):
            return " ".join(str(value) for value in values)

        return ("timeout case %s: closes%s; rx %s; drop %s; dflit %s; err %s; tx %s; egress flits %s"
                % (self.name, closes, row(counters.rx_packets), row(counters.drop_packets),
                   row(counters.drop_flits), row(counters.err_packets), row(counters.tx_packets),
                   row(flits)))


def timeout_cases():
    """The bench's time-out cases, each from its own core reset, base tick T."""
    T = tick(4)
    cases = []

    case = TimedCase("runt cut", timeout=0)
    for port in range(PORTS):
        last = case.open(port, 1 << HOME[port], 2, 100 + 200 * port)
        case.packet(port, 1 << HOME[port], 4, last + 20)
    cases.append(case)

    case = TimedCase("phase", phase=True)
    case.open(0, 1, 2, T + 50)
    cases.append(case)

    for port, name in enumerate(INGRESS_NAMES):
        case = TimedCase("%s_rx latest" % name)
        case.open(port, 1 << HOME[port], 2, T - 1)
        cases.append(case)

        case = TimedCase("%s_rx earliest, stray" % name)
        case.open(port, 1 << HOME[port], 2, T - 2)
        case.follow(port, T + 1)
        cases.append(case)

        case = TimedCase("%s_rx earliest, flit wins" % name)
        case.open(port, 1 << HOME[port], 2, T - 2)
        case.follow(port, T)
        cases.append(case)

    case = TimedCase("framing start flit wins")
    case.open(0, 1, 2, T + 100)
    case.packet(0, 1, 14, T + 256)
    cases.append(case)

    case = TimedCase("pin start flit")
    case.open(1, 4, 2, T + 100)
    case.packet(1, 4, 40, T + 257)
    cases.append(case)

    case = TimedCase("strays after close")
    case.open(2, 2, 2, T + 100)
    for number in range(3):
        case.follow(2, T + 270 + 2 * number, eop=number == 2)
    case.packet(2, 2, 50, T + 280)
    cases.append(case)

    case = TimedCase("dropped by lookup")
    case.open(0, 0, 3, T + 100)
    case.follow(0, T + 256)
    case.follow(0, T + 513, eop=True)
    cases.append(case)

    case = TimedCase("timeout written down", timeout=8)
    case.open(0, 1, 2, T + 100)
    case.write(T + 3 * 256 + 60, 2)
    cases.append(case)

    case = TimedCase("timeout written up", timeout=2)
    case.open(2, 2, 2, T + 100)
    case.write(T + 256 + 60, 4)
    cases.append(case)

    case = TimedCase("timeout written to 0", timeout=3)
    case.open(1, 4, 2, T + 100)
    case.write(T + 2 * 256 + 60, 0)
    case.write(T + 6 * 256 + 60, 2)
    cases.append(case)

    case = TimedCase("enable cleared, credits left")
    case.open(1, 4, 2, T + 20)
    case.write(T + 60, 1, 0b101)
    cases.append(case)

    # T3: enable cleared, then the 15 credits of an open packet spent
    case = TimedCase("enable cleared, credits spent", timeout=2)
    case.open(2, 2, 2, T + 2)
    case.write(T + 100, 2, 0b011)
    for number in range(15):
        case.follow(2, T + 256 + 72 + 2 * number)
    case.starve(2, T + 256 + 101, T + 4 * 256)
    cases.append(case)

    case = TimedCase("multicast, loc_tx stalled")
    case.packet(2, 2, FLIT_BYTES * 16, 20)
    case.open(0, 3, 3, T + 100)
    cases.append(case)

    # FIFO of 256 entries: 200 flits closed, 58 of the open packet less the
    # two flits that the stalled egress buffer took, then one flit after
    case = TimedCase("full FIFO", timeout=2)
    case.packet(1, 1, FLIT_BYTES * 16, 10)
    case.packet(0, 1, FLIT_BYTES * 200, 100)
    case.open(0, 1, 58, 100 + 2 * 257)
    case.starve(0, 100 + 2 * 258, tick(8) - 30)
    case.follow(0, tick(8) - 2)
    cases.append(case)

    # 17 single-flit packets and one open start flit, first credit 65 cycles after a tick
    case = TimedCase("descriptors full", timeout=2)
    case.packet(1, 1, FLIT_BYTES * 16, 10)
    for number in range(17):
        case.packet(0, 1, 12, 100 + 4 * number)
    case.open(0, 1, 1, 100 + 4 * 17)
    case.starve(0, 100 + 4 * 17 + 2, tick(4) + 64)
    cases.append(case)

    case = TimedCase("APB reset", timeout=2)
    case.open(1, 1, 2, T + 100)
    cases.append(case)

    # After the core reset TIMEOUT is 0 until it is written to 1
    case = TimedCase("core reset", timeout=0)
    case.open(0, 1, 2, T + 100)
    case.write(T + 3 * 256 + 60, 1)
    cases.append(case)

    case = TimedCase("N 255", timeout=255)
    case.open(0, 1 << HOME[0], 2, T - 2)
    case.open(2, 1 << HOME[2], 2, T + 100)
    case.open(1, 1 << HOME[1], 2, T + 255)
    cases.append(case)
    return cases


# The bench's lines for the cases above, as its run prints them
BENCH_LINES = """
timeout case runt cut: closes none; rx 1 1 1; drop 1 1 1; dflit 1 1 1; err 1 1 1; tx 1 1 1; egress flits 3 3 3
timeout case phase: closes phase; rx 1 0 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 1 0 0; egress flits 3 0 0
timeout case up_rx latest: closes +257; rx 1 0 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 1 0 0; egress flits 3 0 0
timeout case up_rx earliest, stray: closes +2; rx 1 0 0; drop 0 0 0; dflit 1 0 0; err 1 0 0; tx 1 0 0; egress flits 3 0 0
timeout case up_rx earliest, flit wins: closes +256; rx 1 0 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 1 0 0; egress flits 4 0 0
timeout case loc_rx latest: closes +257; rx 0 1 0; drop 0 0 0; dflit 0 0 0; err 0 1 0; tx 0 0 1; egress flits 0 0 3
timeout case loc_rx earliest, stray: closes +2; rx 0 1 0; drop 0 0 0; dflit 0 1 0; err 0 1 0; tx 0 0 1; egress flits 0 0 3
timeout case loc_rx earliest, flit wins: closes +256; rx 0 1 0; drop 0 0 0; dflit 0 0 0; err 0 1 0; tx 0 0 1; egress flits 0 0 4
timeout case byp_rx latest: closes +257; rx 0 0 1; drop 0 0 0; dflit 0 0 0; err 0 0 1; tx 0 1 0; egress flits 0 3 0
timeout case byp_rx earliest, stray: closes +2; rx 0 0 1; drop 0 0 0; dflit 0 0 1; err 0 0 1; tx 0 1 0; egress flits 0 3 0
timeout case byp_rx earliest, flit wins: closes +256; rx 0 0 1; drop 0 0 0; dflit 0 0 0; err 0 0 1; tx 0 1 0; egress flits 0 4 0
timeout case framing start flit wins: closes none; rx 2 0 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 2 0 0; egress flits 4 0 0
timeout case pin start flit: closes +156; rx 0 2 0; drop 0 0 0; dflit 0 0 0; err 0 1 0; tx 0 0 2; egress flits 0 0 6
timeout case strays after close: closes +156; rx 0 0 2; drop 0 0 0; dflit 0 0 3; err 0 0 2; tx 0 2 0; egress flits 0 7 0
timeout case dropped by lookup: closes +256; rx 0 0 0; drop 1 0 0; dflit 1 0 0; err 0 0 0; tx 0 0 0; egress flits 0 0 0
timeout case timeout written down: closes +924; rx 1 0 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 1 0 0; egress flits 3 0 0
timeout case timeout written up: closes +924; rx 0 0 1; drop 0 0 0; dflit 0 0 0; err 0 0 1; tx 0 1 0; egress flits 0 3 0
timeout case timeout written to 0: closes +1948; rx 0 1 0; drop 0 0 0; dflit 0 0 0; err 0 1 0; tx 0 0 1; egress flits 0 0 3
timeout case enable cleared, credits left: closes +236; rx 0 1 0; drop 0 0 0; dflit 0 0 0; err 0 1 0; tx 0 0 1; egress flits 0 0 3
timeout case enable cleared, credits spent: closes +412; rx 0 0 1; drop 0 0 0; dflit 0 0 0; err 0 0 1; tx 0 1 0; egress flits 0 18 0
timeout case multicast, loc_tx stalled: closes +156; rx 1 0 1; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 1 2 0; egress flits 4 20 0
timeout case full FIFO: closes +258; rx 2 1 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 3 0 0; egress flits 276 0 0
timeout case descriptors full: closes +449; rx 18 1 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 19 0 0; egress flits 35 0 0
timeout case APB reset: closes +412; rx 0 1 0; drop 0 0 0; dflit 0 0 0; err 0 1 0; tx 1 0 0; egress flits 3 0 0
timeout case core reset: closes +924; rx 1 0 0; drop 0 0 0; dflit 0 0 0; err 1 0 0; tx 1 0 0; egress flits 3 0 0
timeout case N 255: closes +65026 +65281 +65180; rx 1 1 1; drop 0 0 0; dflit 0 0 0; err 1 1 1; tx 1 1 1; egress flits 3 3 3
""".strip().splitlines()


def timeout_self_test(tally):
    def one(timeout, last_pin, writes=(), starve=None, enable=ALL_ENABLED, extra=()):
        case = TimedCase("one", timeout)
        case.writes = [(0, timeout, enable)] + list(writes)
        case.open(0, 1, 2, last_pin)
        for pin in extra:
            case.follow(0, pin)
        if starve:
            case.starve(0, *starve)
        return case, case.run()

    # Bounds at N = 1, 2 and 255 for every phase of the last flit
    for timeout in (1, 2, 255):
        offsets = set()
        phases = range(TICK_CYCLES) if timeout < 255 else (0, 1, 254, 255)
        for phase in phases:
            last_frame = tick(3) + phase
            _, result = one(timeout, last_frame - 1)
            closes = result.closes[0]
            ok = len(closes) == 1 and closes[0][1] == last_frame
            offset = closes[0][0] - last_frame if ok else None
            ok = ok and (timeout - 1) * 256 + 2 <= offset <= timeout * 256 + 1
            ok = ok and result.err_events[0] == [closes[0][0] + 1]
            tally.check("bounds N %d phase %d" % (timeout, phase), ok)
            offsets.add(offset)
        tally.check("bounds N %d reached" % timeout,
                    min(offsets) == (timeout - 1) * 256 + 2 and max(offsets) == timeout * 256 + 1)

    # A time-out cuts the packet as a start flit does
    case, timed = one(1, tick(3))
    untimed = [Flit(flit.sop, flit.eop, flit.bcnt, flit.data, flit.err) for flit in case.inputs[0]]
    cut, _ = one_port({STREAM_BASE + 1: Entry(1, 0, 0x21, 250).word()},
                      untimed + to_flits(make_packet(STREAM_BASE + 1, 5)))
    tally.check("time-out cut as a start flit's",
                [flit.key() for flit in timed.expected[0][0][0]] == [flit.key() for flit in cut[0][0][0]]
                and timed.expected[0][0][0][-1].key()[:4] == (False, True, CRC_BYTES, True))

    # N = 0 never closes
    _, result = one(0, tick(3))
    tally.check("N 0", not result.closes[0] and result.counters.err_packets[0] == 0)

    # T3: credits spent and enable clear closes; enable set and no credit does not
    _, result = one(1, tick(3) + 10, starve=(tick(3) + 12, tick(9)), enable=0b110)
    tally.check("T3 enable clear", result.closes[0] == [(tick(4) + 1, tick(3) + 11)])
    _, result = one(1, tick(3) + 10, starve=(tick(3) + 12, tick(9)))
    tally.check("no credit, enable set", result.closes[0] == [(tick(10) + 1, tick(9))])

    # Lack of credit restarts the count from its last cycle
    _, result = one(1, tick(3) + 10, starve=(tick(3) + 12, tick(5) + 7))
    tally.check("count from the last starved cycle",
                result.closes[0] == [(tick(6) + 1, tick(5) + 7)])

    # A TIMEOUT write applies from the next tick
    _, result = one(8, tick(3) + 10, writes=[(tick(6) + 40, 8, ALL_ENABLED), (tick(6) + 50, 2, ALL_ENABLED)])
    tally.check("write down", result.closes[0] and result.closes[0][0][0] == tick(7) + 1)

    # Dropped by its lookup: closed with no ERR and no egress packet
    case = TimedCase("dropped")
    case.open(0, 0, 2, tick(3))
    case.follow(0, tick(5), eop=True)
    result = case.run()
    tally.check("dropped closed", len(result.closes[0]) == 1 and not result.err_events[0]
                and result.counters.drop_packets[0] == 1 and result.counters.drop_flits[0] == 1
                and not any(result.expected[egress][0] for egress in range(PORTS)))

    # Every bench case as the bench prints it
    for case, line in zip(timeout_cases(), BENCH_LINES):
        summary = case.summary()
        tally.check("bench case %s" % case.name, summary == line)
        if summary != line:
            print("  model: " + summary)
            print("  bench: " + line)


# ----------------------------------------------------------------------------
# JSON cases
# ----------------------------------------------------------------------------

def flit_from_json(item):
    return Flit(sop=bool(item["sop"]), eop=bool(item["eop"]), bcnt=item["bcnt"],
                data=bytes.fromhex(item["data"]).ljust(FLIT_BYTES, b"\0"),
                err=bool(item.get("err", 0)), cycle=item.get("cycle"))


def flit_to_json(flit):
    return {"sop": int(flit.sop), "eop": int(flit.eop), "bcnt": flit.bcnt,
            "err": int(flit.err), "data": flit.payload().hex()}


def run_json(path):
    with open(path) as handle:
        case = json.load(handle)
    tables = []
    for name in INGRESS_NAMES:
        table = empty_table()
        for index, word in case.get("tables", {}).get(name, {}).items():
            table[int(index, 0)] = int(word, 0) if isinstance(word, str) else word
        tables.append(table)
    inputs = [[flit_from_json(item) for item in case.get("ingress", {}).get(name, [])]
              for name in INGRESS_NAMES]
    expected, counters = run(tables, inputs)
    result = {"counters": counters.as_dict(), "egress": {}}
    for egress, name in enumerate(EGRESS_NAMES):
        result["egress"][name] = {
            INGRESS_NAMES[source]: [[flit_to_json(flit) for flit in packet] for packet in packets]
            for source, packets in enumerate(expected[egress])}
    json.dump(result, sys.stdout, indent=1)
    print()


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class Tally:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL", name)


def one_port(words, flits, port=0):
    tables = [empty_table() for _ in range(PORTS)]
    for index, word in words.items():
        tables[port][index] = word
    inputs = [[] for _ in range(PORTS)]
    inputs[port] = flits
    return run(tables, inputs)


def self_test():
    tally = Tally()
    rng = random.Random(1)
    to_dn = {0x05: Entry(mask=1, new_id=0x21, hop_limit=2).word()}

    # CRC against zlib
    for length in range(0, 40):
        data = bytes(rng.randrange(256) for _ in range(length))
        tally.check("crc32 length %d" % length, crc32(data) == zlib.crc32(data))
        packet = make_packet(7, 9, data)
        tally.check("residue length %d" % length, crc_update(MASK32, packet) == CRC_RESIDUE)
        tally.check("rewind length %d" % length,
                    crc_rewind(crc_update(0x12345678, bytes(length)), length) == 0x12345678)

    # Shortest packet, typed in
    tally.check("shortest packet", make_packet(0x05, 3) == bytes.fromhex("0503 00b7a7a5"))

    # Every end length through the model, against zlib
    for end in range(CRC_BYTES, FLIT_BYTES + 1):
        payload = bytes(rng.randrange(256) for _ in range(FLIT_BYTES - 2 + end - CRC_BYTES))
        flits = to_flits(make_packet(0x05, 3, payload))
        tally.check("end %d shape" % end, len(flits) == 2 and flits[1].bcnt == end)
        tally.check("end %d ingress check" % end, ingress_check(flits))
        expected, counters = one_port(to_dn, flits)
        sent = packet_bytes(expected[0][0][0])
        body = bytes([0x21, 0x01]) + payload
        tally.check("end %d regenerated" % end, sent == body + crc_bytes(zlib.crc32(body)))
        state = crc_update(MASK32, body[:FLIT_BYTES])
        state = egress_end_state(state, body[FLIT_BYTES:])
        tally.check("end %d aligned step" % end, state ^ MASK32 == zlib.crc32(body))
        tally.check("end %d counters" % end,
                    counters.rx_packets[0] == 1 and counters.tx_packets[0] == 1
                    and counters.err_packets[0] == 0)

    # Single-flit packets and runts
    for length in range(1, FLIT_BYTES + 1):
        data = bytes([0x05, 0x03]) + bytes(range(length))[2:]
        flit = Flit(sop=True, eop=True, bcnt=length, data=data.ljust(FLIT_BYTES, b"\0"))
        expected, counters = one_port(to_dn, [flit])
        if length < RUNT_BYTES:
            tally.check("runt %d" % length,
                        not expected[0][0] and counters.drop_packets[0] == 1
                        and counters.drop_flits[0] == 1)
        else:
            out = expected[0][0][0][0]
            tally.check("single %d" % length, out.bcnt == length and out.sop and out.eop)

    # Shortest packet rewritten: 05 03 becomes 21 01 with CRC 0xBA41378A
    expected, _ = one_port(to_dn, to_flits(make_packet(0x05, 3)))
    tally.check("rewrite bytes", packet_bytes(expected[0][0][0]) == bytes.fromhex("2101 8a3741ba"))

    # Drop rules
    for name, words, hop in (("mask 0", {0x05: Entry(0, 0, 0x21, 2).word()}, 3),
                             ("hop 0", to_dn, 0),
                             ("limit 0", {0x05: Entry(1, 0, 0x21, 0).word()}, 3)):
        expected, counters = one_port(words, to_flits(make_packet(0x05, hop, bytes(20))))
        tally.check("drop " + name,
                    not expected[0][0] and counters.drop_packets[0] == 1
                    and counters.drop_flits[0] == 0 and counters.rx_packets[0] == 0)

    # Hop limit below the hop count
    expected, _ = one_port({0x05: Entry(1, 0, 0x21, 200).word()}, to_flits(make_packet(0x05, 9)))
    tally.check("hop from count", expected[0][0][0][0].data[1] == 8)

    # CRC failure and err flit: err on the end flit, CRC inverted
    for name, flits in (("crc fail", to_flits(make_packet(0x05, 3, bytes(30), bad_crc=True))),
                        ("err flit", to_flits(make_packet(0x05, 3, bytes(30)), err_flits={0}))):
        expected, counters = one_port(to_dn, flits)
        out = expected[0][0][0]
        body = bytes([0x21, 0x01]) + bytes(30)
        tally.check(name + " bytes", packet_bytes(out) == body + crc_bytes(zlib.crc32(body) ^ MASK32))
        tally.check(name + " err", [flit.err for flit in out] == [False, False, True])
        tally.check(name + " counter", counters.err_packets[0] == 1)

    # Short end flit: err, bytes unchanged except the header
    for end in range(1, CRC_BYTES):
        packet = make_packet(0x05, 3, bytes(range(FLIT_BYTES - 6 + end)))
        flits = to_flits(packet)
        expected, counters = one_port(to_dn, flits)
        out = expected[0][0][0]
        tally.check("short %d" % end,
                    packet_bytes(out) == bytes([0x21, 0x01]) + packet[2:]
                    and out[-1].err and out[-1].bcnt == end and counters.err_packets[0] == 1)

    # Start flit inside a packet: stored flits, appended end flit, new packet
    first = to_flits(make_packet(0x05, 3, bytes(40)))[:2]
    second = to_flits(make_packet(0x05, 3))
    expected, counters = one_port(to_dn, first + second)
    aborted = expected[0][0][0]
    sent = bytes([0x21, 0x01]) + bytes(30)
    tally.check("abort length", len(aborted) == 3 and not aborted[1].eop)
    tally.check("abort end flit",
                aborted[2].key() == (False, True, 4, True, crc_bytes(zlib.crc32(sent) ^ MASK32)))
    tally.check("abort then packet", len(expected[0][0]) == 2 and counters.err_packets[0] == 1
                and counters.rx_packets[0] == 2 and counters.tx_packets[0] == 2)

    # 256 flits with eop, then 257 without: 255 stored and the appended flit
    long_flits = to_flits(make_packet(0x05, 3, bytes(MAX_FLITS * FLIT_BYTES - 6)))
    expected, counters = one_port(to_dn, long_flits)
    tally.check("256 flits", len(expected[0][0][0]) == MAX_FLITS and counters.err_packets[0] == 0)
    over = to_flits(make_packet(0x05, 3, bytes((MAX_FLITS + 1) * FLIT_BYTES - 6)))
    tally.check("257 flits built", len(over) == MAX_FLITS + 1)
    expected, counters = one_port(to_dn, over + second)
    out = expected[0][0][0]
    tally.check("over-long packet", len(out) == MAX_FLITS and out[-1].bcnt == 4 and out[-1].err)
    tally.check("over-long counters", counters.drop_flits[0] == 2 and counters.err_packets[0] == 1
                and len(expected[0][0]) == 2)

    # Over-long packet dropped by its lookup: framing still counts its flits
    dropped_over = to_flits(make_packet(0x06, 3, bytes((MAX_FLITS + 2) * FLIT_BYTES - 6)))
    expected, counters = one_port(to_dn, dropped_over)
    tally.check("dropped over-long",
                not expected[0][0] and counters.drop_packets[0] == 1
                and counters.drop_flits[0] == 3 and counters.err_packets[0] == 0)

    # Runt inside an open packet: the open packet is aborted, the runt dropped
    runt = Flit(sop=True, eop=True, bcnt=5, data=bytes([0x05, 3]) + bytes(14))
    expected, counters = one_port(to_dn, first + [runt])
    tally.check("runt inside packet",
                len(expected[0][0]) == 1 and expected[0][0][0][-1].bcnt == 4
                and counters.err_packets[0] == 1 and counters.drop_packets[0] == 1
                and counters.drop_flits[0] == 1)

    # Stray flits
    stray = to_flits(make_packet(0x05, 3, bytes(40)))[1:]
    expected, counters = one_port(to_dn, stray)
    tally.check("stray", not expected[0][0] and counters.drop_flits[0] == 2)

    # Multicast: the same bytes on each egress, one err count however many copies
    words = {0x05: Entry(0b101, 3, 0x21, 2).word()}
    expected, counters = one_port(words, to_flits(make_packet(0x05, 3, bytes(20), bad_crc=True)), port=1)
    tally.check("multicast copies",
                [len(expected[egress][1]) for egress in range(PORTS)] == [1, 0, 1]
                and expected[0][1][0] == expected[2][1][0])
    tally.check("multicast counters", counters.tx_packets == [1, 0, 1] and counters.err_packets[1] == 1)

    # Order per source kept, order between sources free
    a, b, c = (to_flits(make_packet(0x05, 3, bytes([n]) * 3)) for n in range(3))
    tally.check("interleaving", matches([[a, b], [c]], [a, c, b]))
    tally.check("order kept", not matches([[a, b], [c]], [b, a, c]))

    # Bursts are reported
    timed = to_flits(make_packet(0x05, 3, bytes(40)), start_cycle=10, spacing=1)
    tally.check("burst", bursts(timed) == [11, 12])

    # Packet time-out
    timeout_self_test(tally)

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--run", metavar="CASE_JSON")
    parser.add_argument("--timeout-cases", action="store_true",
                        help="print the bench's time-out cases as the model sees them")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.timeout_cases:
        for case in timeout_cases():
            print(case.summary())
        return 0
    if arguments.run:
        run_json(arguments.run)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
