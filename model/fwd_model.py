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

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--run", metavar="CASE_JSON")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if arguments.run:
        run_json(arguments.run)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
