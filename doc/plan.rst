=========================
Mattole-FWD Specification
=========================

1. Design overview
==================

Mattole-FWD is the 3x3 stream forwarding switch of the camera and display
SerDes hub. It sits between the link layer and the local video bridge and moves
packets of 128-bit flits from three ingress ports (upstream, local, bypass) to
three egress ports (downstream, local, bypass) under credit flow control. The
block is flat, one level named ``mattole_fwd``, built in IHP SG13G2 on the
approved cell list with nine SRAM macros. The core clock ``clk`` runs at
133 MHz (7.5 ns) and the APB clock ``pclk`` at 50 MHz.

Every ingress port registers the flit at its pins, checks the packet's CRC-32
and looks the stream ID up in its own 256-entry table. The flit is written into
the port's FIFO of 256 flits, which is built from two 256x64 macros. As soon as
the descriptor of a packet holds its lookup result, the packet requests each
egress port in its destination mask. Each egress port arbitrates over four
priority classes, by round robin within a class, and keeps its grant for the
whole packet. The granted packet is read from the FIFO without waiting for its
end (cut-through), passes the crossbar, is rewritten with a new stream ID, hop
count and CRC-32, and leaves through a small flop buffer that absorbs link
stalls.

Each FIFO takes one write or one read per cycle, so a port carries half a flit
per cycle. That is 8.5 Gbps of flit data against a 6 Gbps forward link.

The behaviour at the pins and registers is specified in the Mattole-FWD
Interface. This document gives the structure, the timing and the physical
design.

2. Interfaces
=============

The six link interfaces use one signal set. The ingress interfaces are
``up_rx``, ``loc_rx`` and ``byp_rx``, and the egress interfaces ``dn_tx``,
``loc_tx`` and ``byp_tx``. Their signals are listed below, with the direction
seen from the switch.

===========  =====  =======  ======  ==========================================
Signal       Width  Ingress  Egress  Meaning
===========  =====  =======  ======  ==========================================
``valid``    1      in       out     flit present
``sop``      1      in       out     first flit of a packet
``eop``      1      in       out     last flit of a packet
``bcnt``     5      in       out     valid bytes, 1 to 16
``err``      1      in       out     error on the flit or packet
``data``     128    in       out     flit bytes, byte 0 in bits 7:0
``credit``   1      out      in      one pulse returns space for one flit
===========  =====  =======  ======  ==========================================

The pin count follows from these widths. Each link interface has 138 pins, so
the south edge carries 6 x 138 = 828 pins. The other ports are on the west
edge and are counted below.

=====================================================  =====
Group                                                  Pins
=====================================================  =====
``clk``, ``rst_n``, ``pclk``, ``presetn``              4
``psel``, ``penable``, ``pwrite``                      3
``paddr``                                              12
``pwdata``, ``prdata``                                 64
``pready``, ``pslverr``                                2
``test_mode``, ``scan_en``                             2
``scan_in``, ``scan_out``                              18
West edge total                                        105
=====================================================  =====

The block therefore has 933 signal pins. ``scan_out`` is tied low in the RTL
and is connected when the flow stitches the chains.

3. Packet and credit rules
==========================

3.1 Packets
-----------

A packet is 1 to 256 flits long, so one whole packet always fits in a FIFO.
Byte 0 is the stream ID, byte 1 the hop count, and the last 4 bytes the CRC-32
of all earlier bytes. The CRC must fall inside the end flit, so the end flit of
a multi-flit packet carries at least 4 bytes. The smallest legal packet has
6 bytes (ID, hop count and CRC).

A single-flit packet with fewer than 6 bytes is a runt. It is dropped at the
ingress before the lookup and is not stored. A multi-flit packet whose end flit
carries 1 to 3 bytes is forwarded in error and without a new CRC, because its
CRC cannot be located.

3.2 Port rate
-------------

A sender presents at most one flit in any two consecutive cycles. This port
rate of 8.5 Gbps covers the 6 Gbps links. A flit that follows another in the
next cycle (a burst) is still stored, because a write always wins its FIFO,
but reads of that FIFO wait until the burst ends, so the latency bound does not
apply to it. The egress ports keep the same rate.

3.3 Credits
-----------

A credit offers space for one flit. An ingress issues a credit, at most one per
cycle, when:

* its enable bit is set,
* no APB access to its table waits for a lookup slot,
* entries used plus credits outstanding are fewer than 256,
* descriptors used plus credits outstanding are fewer than 16.

A credit is outstanding from the cycle in which its pulse is on ``rx_credit``
up to and including the cycle in which its flit is at the framing stage, the
input register of ``fwd_ingress``, where the flit is written to the FIFO or
dropped. The count ``outstanding`` in ``fwd_ingress_fifo`` is registered
together with ``rx_credit`` and is decremented by ``wr_valid | wr_discard``,
which are decoded from that input register. Each outstanding credit thus
reserves one FIFO entry, and one of the 16 descriptors for as long as its flit
might start a packet. A flit that does not start a packet releases the
descriptor reservation when it arrives, so stored flits are not limited to 16
and a 256-flit packet fits. An entry is freed, and its credit returned, when
every destination has read it or when its flit is dropped.

Credits are withheld after reset until software sets the port's enable bit
(register ``CTRL``), so that the table can be written first. Tables power up
with random contents.

An egress port counts the credits that it holds (0 to 256, saturating) and
sends a flit only while it holds one.

3.4 Packets cut short
---------------------

A start flit that arrives while a packet is open closes the open packet with
an abort flag in its descriptor, and then starts the new packet normally. The
flits of the closed packet may already have left, so the rewriter appends one
4-byte end flit with ``err`` set, and the egress port is released after it.

A packet that reaches its 256th flit without ``eop`` is closed in the same way.
That 256th flit is not stored, so the egress sends 255 stored flits and the
appended end flit, 256 flits in all. The flits that follow are dropped, with
their credits returned, until the next start flit. A flit that does not start
a packet while no packet is open is dropped as well.

Every sender must end each packet that it starts. A packet that is never ended
holds its egress ports until the packet time-out of section 15 closes it in the
same way, with abort and an appended end flit. With ``TIMEOUT`` at 0, its value
after a core reset, the time-out is off and such a packet holds its egress
ports until a core reset.

3.5 Reset of the links
----------------------

Both ends of every link are reset together by ``rst_n``. The link layer and the
video bridge clear their credit counts with it, and flits and credits seen
during reset are discarded. After its own reset ends, every receiver waits at
least 16 ``clk`` cycles before its first credit pulse, and every sender must be
out of reset by then. The switch's egress ports count pulses from the third
``clk`` edge after ``rst_n`` rises, well inside that margin. Its ingress ports
issue nothing until software sets their enable bits, which is far later.

4. Units
========

4.1 Modules
-----------

Every unit is one module in its own file. The modules are listed below. The
ingress FIFO control is the hardest unit and sets the pace of the others.

=====================  =======  =====================================================
Module                 Count    Function
=====================  =======  =====================================================
``fwd_ingress``        3        input register, framing rules, CRC check, lookup
                                request, drop decisions, counter events
``fwd_lookup``         3        table macro, lookup and APB slots, result register
``fwd_ingress_fifo``   3        FIFO macro pair, write and read slots, 16 descriptors,
                                destination readers, retire, credit issue
``fwd_egress_arb``     3        four classes, round robin in each, packet lock,
                                back-to-back grants
``fwd_xbar``           1        3x3 selection of FIFO read data, copies for multicast
``fwd_rewriter``       3        stream ID and hop rewrite, CRC regeneration, error
                                marking, appended end flit
``fwd_egress_buf``     3        ``EGRESS_DEPTH`` flit buffer, credit counter, output
                                register
``fwd_crc32``          6        16-byte CRC step with a 0 to 15 byte rewind
``fwd_apb``            1        APB slave, registers, crossing into the core domain
``fwd_stats``          1        packet, drop, error and transmit counters
``fwd_timeout``        1        prescaler, time-out count, close request and close
                                of each ingress port
``fwd_sram_256x64``    6        FIFO half macro wrapper
``fwd_sram_256x32``    3        table macro wrapper
``fwd_clock_gate``     \-       clock gate wrapper
``fwd_sync``           \-       two-flop synchronizer
``fwd_reset_sync``     \-       reset synchronizer with test bypass
=====================  =======  =====================================================

4.2 Descriptors
---------------

The FIFO macros hold the 128 data bits of each flit and nothing else. Every
other property of a packet is kept in one of 16 descriptors per ingress, which
are used in arrival order. A descriptor holds the destination mask, priority,
new stream ID and outgoing hop count from the lookup, the packet's end entry,
the byte count of its end flit, and its error, short, abort and drop flags.
The descriptor is filled from the header result at edge E3 (section 6) and is
complete when the end flit is written or the packet is aborted.

Packets are stored back to back, so a descriptor holds no start entry. One
register per FIFO keeps the start of the head packet, and it moves on by the
head's flit count when the head is freed.

4.3 Destination readers
-----------------------

The head packet of each FIFO has one reader for each of its destinations. A
reader holds its own read pointer and a done bit. It requests its egress port
while it is not done, is granted that port for the whole packet, and sets its
done bit after the end flit (or the appended end flit) has been read for it. A
done reader no longer requests, so a multicast packet is never sent twice to
one port, and it never waits for two egress ports at once.

In each cycle the FIFO considers the readers that are granted, not done, have
a written entry to read, and whose egress port may take a flit. It reads the
entry of the one furthest behind (the smallest pointer), and that one read
serves every such reader whose pointer equals it. Readers at the same entry
therefore move together. A reader that has fallen behind catches up first, so
destinations that start apart converge instead of alternating. The crossbar
copies the read data to every egress port served.

Each reader counts its own offset from the start of the packet, and a read
carries the start flag when the chosen offset is 0. A flag shared by the FIFO
would mark the wrong flit once destinations read the first entry at different
times.

Packets behind the head wait for it. This head-of-line blocking is accepted,
because the egress ports drain at the port rate.

4.4 Write and read slots
------------------------

A FIFO takes one access per cycle, and a write always wins because the ingress
cannot stall its sender. A read is issued at an edge only if the port's
``rx_valid`` pin is low in the cycle that ends at that edge, since a flit on the
pins then would be written by the macro at the same edge as the read.

The read is chosen from registers alone. The pin arrives late (section 8.2), so
it only enables the loads of the read register, the reader pointers and the
done bits.

4.5 Read pacing and admission
-----------------------------

Each egress port receives at most one FIFO read, or appended end flit, in any
two consecutive cycles, across packet boundaries too. A read for egress port
*d* is issued only while

    credits_held(*d*) + free_slots(*d*) > in_flight(*d*)

and no read for *d* was issued in the previous cycle. ``in_flight`` counts the
reads issued whose flit has not reached the egress buffer, appended end flits
included. Every flit read thus has a credit or a buffer slot waiting for it, so
the buffer never overflows, and the buffer depth bounds what waits during a
link stall instead of limiting throughput.

The pacing is needed for more than the buffer. An egress port releases its
grant with the last read of a packet, and its grant register still shows the
old packet in the next cycle. No read for that port can be issued in that
cycle, so the stale grant is never used.

The depth is a parameter, ``EGRESS_DEPTH``, accepted from 2 to 6 and built at
2. A freed slot is refilled 7 cycles later (one cycle to issue the read and six
edges from the read register to the buffer). At the port rate the output uses
one flit every two cycles, so a depth of 4 would cover those 7 cycles and let
the egress port resume at full rate after a credit stall. A depth of 2 leaves
gaps after a stall but changes nothing else. It was chosen because the first
synthesis came out well above the cell estimate (section 9.1), and every
testbench run passes at depth 2 with the figures of section 13.1.

4.6 Retire
----------

Entries retire in order, up to a retire point that is registered every cycle.
The retire point is the lowest position that a destination of the head packet
still has to read, so an entry retires only against the readers of its own
packet. Each retired entry returns one credit.

The head packet is freed, with its descriptor, at the edge of its last read,
and the next packet's readers start at that edge. Any later release breaks the
latency of 12 for single-flit packets at the port rate. Credit issue, retire
and descriptor release all take effect at the earliest edge that their rules
allow.

A head packet whose lookup has not returned, or whose lookup dropped it, holds
the retire point at its start. A dropped packet therefore keeps its entries
until it is closed, and then retires without reads. This is safe because a
packet has at most 256 flits. For the same reason the head packet always
reaches its end, and two multicast packets crossing each other at two egress
ports cannot hold each other's entries for ever.

4.7 CRC engines
---------------

The three ingress checkers and the three rewriter generators use one function,
``fwd_crc32``, that steps the CRC register back over 0 to 15 zero bytes and then
forward over 16 bytes. A 16-byte step has about seven XOR2 levels and 89 terms
on its widest output.

At the ingress, the bytes of the end flit above ``bcnt`` are zeroed and the full
16 bytes are stepped. The result is compared with the residue 0xDEBB20E3
stepped forward over the same number of zero bytes, one constant for each pad
length. At the egress, the message bytes of the end flit are moved to the top
of the flit and the register is first stepped back by the pad length, so the
zero bytes below them cancel. An end flit whose message bytes are all in
earlier flits (``bcnt`` of 4) uses the register unchanged. One shared step costs
about 1,900 cells, so each engine stays near 3,000 cells, against about 8,600
for a separate function for each end length. The reference model's
``egress_end_state`` and ``ingress_check`` give the expected results.

5. Lookup table and drop rules
==============================

Each ingress port has a 256x32 table macro indexed by the stream ID. The
entry's fields are listed below.

=======  ===================  ================================================
Bits     Field                Use
=======  ===================  ================================================
2:0      destination mask     bit 0 ``dn_tx``, bit 1 ``loc_tx``, bit 2 ``byp_tx``
5:4      priority             class 3 is served first
15:8     new stream ID        replaces byte 0
23:16    hop limit            bounds the forwarded hop count
=======  ===================  ================================================

A packet is dropped at the ingress, and counted, when its mask is zero, its hop
count is zero, or its hop limit is zero. A forwarded packet leaves with hop
count min(hop count, hop limit) - 1. A packet is forwarded in error (``err``
on its end flit and its regenerated CRC inverted) when its CRC check fails or
any of its flits arrived with ``err``. A short end flit also gives an error,
and then the CRC is not regenerated. The outcome of every case, with its
counters, is tabulated in the Mattole-FWD Interface, section 5.4.

An APB access to a table waits for a lookup slot, which is a cycle in which
the port's pins carry no start flit. While it waits the port issues no credit,
so a slot comes within one credit round trip even under back-to-back
single-flit packets. The table inputs take the lookup when the pins carry a
start flit and the APB access otherwise, so a lookup and a table access never
share a cycle.

The runt drop is counted at the stage where lookup drops are counted, so that
at most one drop event per port reaches the counters in any cycle.

6. Pipeline and latency
=======================

Latency is counted from the cycle in which a flit is on the ingress pins to the
cycle in which it is on the egress pins, with no contention, credits held and
flits at the port rate. In the table below the header flit is on the ingress
pins in cycle 0, and edge E\ *k* ends cycle *k*.

=====  ===============================================================
Edge   Registered at the edge
=====  ===============================================================
E0     ingress input register (also the FIFO write register) and
       table input registers, both from the pins
E1     FIFO macros write the flit, table macro samples the stream ID,
       ingress CRC state and end check
E2     table result register
E3     descriptor filled from the header result (mask, priority,
       new ID, hop, drop), combined in cycle 3 from the result and
       the hop byte; the head requests its egress ports
E4     egress arbiter grant register
E5     FIFO read register (address, destinations, packet fields)
E6     FIFO macros sample the read
E7     capture register beside the macros, data and packet fields
E8     crossbar register of each egress port
E9     rewriter stage 1: header rewrite, CRC rewind and alignment
E10    rewriter stage 2: CRC step, CRC insertion, error marking
E11    egress output register, with the buffer bypassed when empty
=====  ===============================================================

The flit is on the egress pins in cycle 12, inside the specification's limit of
14 cycles. Every later flit of the packet follows two cycles behind the one
before, so every flit has a latency of 12. A multicast packet whose
destinations are idle is read once per flit and has the same latency.

The writes and reads of one packet do not meet at the port rate. Flits arrive
in even cycles and are written by the macros at odd edges (E1, E3, ...). The
first read is registered at E5, in a cycle with no flit on the pins, and is
performed at E6, and later reads follow at E8, E10 and so on. Writes fall on
odd edges and reads on even edges. A packet that arrives at the other parity
while an earlier packet is still being read delays the earlier packet's last
reads. For an end flit in cycle *t* those reads are registered at the edges
that end cycles *t* + 1, *t* + 3 and *t* + 5, so a flit of the port in one of
these cycles delays the packet's last flits by at most 2 cycles. The latency
bound therefore assumes that no flit arrives in those cycles, and that the
FIFO holds no earlier packet when a packet arrives.

7. Clocks, resets and modes
===========================

7.1 Modes
---------

The block has two modes, listed below. Setup uncertainty is 0.25 ns and hold
uncertainty 50 ps in both.

=======  ============  ============  =============  ===========
Mode     ``clk``       ``pclk``      ``test_mode``  ``scan_en``
=======  ============  ============  =============  ===========
func     7.5 ns        20 ns, async  0              0
shift    40 ns         40 ns         1              1
=======  ============  ============  =============  ===========

7.2 Resets
----------

``rst_n`` is asserted asynchronously and released through ``fwd_reset_sync``
(two flops) for the core logic. ``presetn`` is released in the same way in the
``pclk`` domain for the APB slave. A core reset alone empties the FIFOs,
descriptors and egress buffers and clears the counters, credit counts and
enable bits. It keeps the table contents. While it lasts no ``credit`` or
``valid`` output is high, and APB accesses that start end with ``pslverr``,
except as interface section 7.3 gives.
An APB reset alone leaves forwarding untouched.

The APB request and acknowledge crossing is reset by both resets. Its
``request`` register takes (``presetn`` and ``rst_n``) through
``fwd_reset_sync`` in ``pclk``, and its core half takes the same signal through
``fwd_sync`` in ``clk`` as a synchronous reset. The rest of the APB slave
(``busy``, ``responded``, ``pready``, ``pslverr``, the held request fields, the
data register and its clock gate, and the synchronizers of ``armed`` and
``acknowledge``) is cleared by ``presetn`` alone and keeps its state through a
core reset. None of these registers samples a register that ``rst_n`` clears
asynchronously, because an assertion inside their setup window could give
``pready`` without ``pslverr``, a second ``pready``, or a metastable response.
They learn of a core reset as data. ``u_core_seen`` (``fwd_sync`` in ``pclk``)
turns ``rst_n`` into ``core_running``, and ``armed`` and ``acknowledge`` fall
with the core half's synchronous reset. While ``core_running`` or the
synchronized ``armed`` is 0, an access is refused at its start or abandoned,
with ``pslverr`` in both cases. After an APB reset ``pready`` stays low until
the core half is idle (request and acknowledge both low).

An access is decided at the second ``pclk`` edge of its access phase
(``pending_seen``). ``core_running`` and the synchronized ``armed`` are then
samples taken at the edge that ended the setup phase or later. This holds
after a stop of ``pclk`` between accesses (interface section 2.2) as well:
during a stop the synchronizers keep what they sampled before it, whatever
``rst_n`` does, and the first edge after the stop still shows those values.
It also ties the two resets of the ``pclk`` side together. ``request`` is
held low by the crossing reset until the second ``pclk`` edge that finds
``rst_n`` high, and ``busy`` by nothing but the APB reset. A start comes only
on ``core_running``, which is ``rst_n`` as it was two edges before, so the
crossing reset has always let ``request`` go by the edge that sets ``busy``.
An assertion after that edge drops ``request``, and ``core_running`` then
falls and the access is abandoned. ``busy`` is therefore never high without
an acknowledge or an abandon to come, however long ``pclk`` stops and
whatever ``rst_n`` and ``presetn`` do meanwhile. A stop inside an access,
which the interface does not allow, is the exception: the access phase then
spans the stop, and the decision can use samples from before it. Every access
takes one ``pclk`` cycle for this second edge.

The core half goes on for up to three ``clk`` cycles after ``rst_n`` falls and
can acknowledge in them. The acknowledge therefore passes three ``pclk`` stages
and ``core_running`` two, so that an acknowledge given after the assertion is
seen no earlier than the edge at which ``core_running`` falls. ``finish`` needs
``core_ok``, so the access is abandoned and ends with ``pslverr``. A second
guard is ``armed``, which falls one or two ``clk`` cycles after the last
acknowledge and passes two stages. An acknowledge given before the assertion
can still complete its access normally while ``core_running`` is on its way.
That response rises fewer than 3 ``pclk`` cycles after the assertion, and the
access has taken effect. The bound rests on the 20 ns limit of the
constraints on ``rst_n`` into ``pclk`` registers, which ``u_core_seen`` is one
of. An access caught by a core reset is never performed later, because the
core half re-arms only once the request is low.

``scripts/check_reset_crossings.py`` holds the synthesized and the final
netlist to this rule, for each reset. It traces the data inputs and the clock
gate enables of every register that the reset leaves alone in the other clock
domain, through logic, back to registers and pins. It fails on the reset pin
or a register that the reset clears asynchronously, unless the judged
register is a first synchronizer stage: its output reaches one register of its
own domain and nothing else, and it takes a cleared register directly or the
pin through logic. Registers in the reset's own domain are not judged. Those
of ``clk`` that ``rst_n`` leaves alone are the synchronously reset table
inputs, which the table-input check holds, the synchronously reset core half
of the crossing, and data registers without reset, which are read only under
control registers that the core reset clears.

The registers that drive the table macro inputs, and the core half of the
crossing, have no asynchronous reset. They are reset synchronously from
``rst_n`` (or ``presetn`` and ``rst_n``) passed through ``fwd_sync``, so both
the assertion and the release are synchronized. Their D inputs depend only on
pins and on other synchronously reset flops. This keeps the tables intact
through a reset, because an asynchronous assertion near a clock edge could
otherwise change the macro's enable, write or address pins inside its setup
window and write a random entry.

Every signal that crosses between ``clk`` and ``pclk`` passes a wrapped
synchronizer. In ``shift`` every ``fwd_reset_sync`` passes the pin reset
straight through on ``test_mode``, and no chain ends on the first stage of a
synchronizer.

7.3 Clock gates
---------------

Registers that load only on a condition are clocked through
``fwd_clock_gate``. Every gate is open while ``scan_en`` is 1, and so
throughout ``shift``. The gate cell, the gated banks and their clock
structure are given in section 12.

8. Timing budget
================

8.1 Corners and margins
-----------------------

Setup is closed at the slow corner (1.08 V, 125 C) with a 5% derate on cell and
wire delays, and hold at the slow and fast corners. With 0.25 ns of setup
uncertainty a core path has 7.25 ns and an APB path 19.75 ns. The figures
below use the macro datasheets and the kit's Liberty files at the slow corner.

8.2 Binding paths
-----------------

The port budgets count from the mean clock arrival at the registers, and a
register on a port path may be clocked at most 500 ps from that mean. The input
register of each data pin is the FIFO's write-data register, which takes the
pin through its port buffer alone, and each control pin of a receive port has
an input register of its own in the same way. The control pins and the
stream-ID bits also feed logic in the same cycle, which ends at the lookup
address registers, the byte-keep registers and the FIFO position and offset
registers. Those paths bind the receive ports.

The binding paths of the built block are listed below. A port delay runs from
the pin to the register's D input or from the register's clock to the pin. It
is the worst at the slow corner on the final database of run 08 with its
sign-off parasitics, as ``scripts/register_sites.tcl`` measures it. The macro
access times are the Liberty figures at the slow corner. The slack is the
sign-off figure of run 08 at the slow corner, and the last three rows give
only that.

==================================  =========  =================================  =========
Path                                Available  Delay (run 08)                     Slack
==================================  =========  =================================  =========
FIFO macro to capture register      7.25 ns    5.22 ns access, wire under 1 ps    1.776 ns
table macro to capture register     7.25 ns    5.19 ns access, wire under 1 ps    1.790 ns
``up_rx`` data pin to FIFO          4.25 ns    0.97 ns                            2.448 ns
write-data register
``byp_rx`` data pin to FIFO         3.85 ns    1.38 ns                            2.044 ns
write-data register
``loc_rx`` data pin to FIFO         3.45 ns    1.08 ns                            2.041 ns
write-data register
``up_rx`` control pin to lookup     4.25 ns    2.93 ns (``bcnt`` to address)      0.749 ns
and FIFO registers
``byp_rx`` control pin to lookup    3.85 ns    2.87 ns (``valid`` to offset)      0.459 ns
and FIFO registers
``loc_rx`` control pin to lookup    3.45 ns    2.39 ns (``eop`` to address)       0.425 ns
and FIFO registers
``credit`` pin of a transmit port   3.45 to    0.28 to 0.40 ns                    2.472 ns
to its credit register              4.25 ns
output register to ``loc_tx`` pin   3.45 ns    1.05 ns clock to pin               2.409 ns
output register to ``dn_tx`` pin    3.85 ns    1.47 ns clock to pin               2.386 ns
output register to ``byp_tx`` pin   3.85 ns    1.11 ns clock to pin               2.784 ns
``credit`` register to the pin of   3.45 to    1.10 to 1.52 ns clock to pin       2.025 ns
a receive port                      3.85 ns
CRC rewind and 16-byte step         7.25 ns                                       0.028 ns
capture register to crossbar        7.25 ns                                       1.462 ns
register
APB pin to register                 11.75 ns                                      8.698 ns
==================================  =========  =================================  =========

In run 08 the CRC step of the egress rewriter was the tightest path in the
block, and the receive control pins were the tightest port paths. Release 1.2
sizes up drivers for setup margin, and its smallest setup slack at the slow
corner is +0.306 ns, at ``g_ingress[1].u_fifo.offset[13]_reg`` (run 13). The
input registers of the data pins sit 53 to 63 um from their pins (median per
port) and at most 1,074 um away. All of them are in the south band except 16
of the ``byp_rx`` registers, which sit above it. The output registers of the
transmit data are all in the south band, 48 to 233 um from their pins (median)
and at most 744 um. The credit registers of the receive ports sit 580 to 850
um from their pins, and one of them is in the street. Global placement chooses
all of these sites, because the flow fixes no port register.

The FIFO read keeps 1.78 ns because every capture register stands in the first
two rows under its macro, 15.7 to 20.1 um from its output pin, with no logic
between them. The flow sets it there before global placement (section 9.2).
The macro clock pin must still not arrive later than its capture register.
The ``rx_valid`` pin decides whether the FIFO read register loads (section 4.4). At the first
placement that path still ran through the whole reader choice and was 1.0 ns
late at the slow corner. The pin now drives only the load enables, and the
binding ``valid`` path of run 08 ends at the FIFO offset register with
0.459 ns of slack.

8.3 Hold
--------

Hold is repaired with buffers only. On the final database of run 08 the macro
inputs need up to 1.03 ns of hold on data, 0.90 ns on addresses and 0.45 ns on
the enables at the slow corner, and up to 0.40 ns at the fast corner, where
hold binds. These are the Liberty hold times at the slews of the built pins.

The registers that drive the macro inputs sit far from the macros, so their
wires give most of that delay. The FIFO write-data registers are the input
registers of the data pins (section 8.2) and stay near those pins. The three
tables share 32 write-data registers. The address, write and enable registers
of each lookup sit wherever global placement put them. The FIFO address and
enables are selected from the write and read pointers through logic, so no
register drives them directly.

The sites and hold figures at the macro inputs of run 08 are listed below, as
``scripts/register_sites.tcl`` measures them. A distance runs from the
register output, or from the last gate, to the macro pin (Manhattan). The
clock-to-pin delay is the smallest at the fast corner, and the slack is the
smallest fast-corner hold slack.

======================  ====  ==================================  ============  =========  =========
Macro inputs            Pins  Register sites                      Distance      Clock to   Hold
                                                                  median, max   pin, fast  slack
======================  ====  ==================================  ============  =========  =========
FIFO data               384   376 in the south band, 5 in a       1,543 um,     0.223 ns   0.022 ns
                              column, 3 in their own channel      2,555 um
FIFO address and        66    none, driven by logic               714 um,                  0.098 ns
enables                                                           1,532 um
table data              96    32 registers shared by the          1,799 um,     0.165 ns   0.002 ns
                              tables, 18 in the south band and    2,413 um
                              14 in the channel of table ``up``
table address           24    ``up`` in its own channel, ``loc``  1,071 um,     0.242 ns   0.036 ns
                              in the south band, ``byp`` in a     1,223 um
                              column
table write and enable  9     ``up`` in its own channel, the      1,535 um,     0.155 ns   0.135 ns
                              others in another channel or a      1,917 um
                              column
======================  ====  ==================================  ============  =========  =========

The smallest slack is at ``A_DIN[17]`` of table ``up``. Its register,
``g_ingress[0].u_lookup.table_wdata[17]_reg``, sits in the south band 350 um
from the pin and drives it without a buffer. The pin is 0.19 ns from the
register clock at the fast corner, and 8 ps of that is wire. The same register
drives that bit of the other two tables through buffers.

The input pins have a minimum input delay of 0 ns from the mean clock arrival.
A data pin reaches its FIFO write-data register in 0.062 to 0.287 ns at the
fast corner. The smallest hold slack of a port path in the sign-off of run 08
is 0.017 ns, from ``byp_rx_data[4]`` to its write-data register.

Run 08 carries 1,341 hold buffers, 0.85% of the cell area, against the limit of
8%. The estimate before placement was 2.8%. The macro bit masks are tied high
because every write is a full word.

Release 1.1 keeps at least 0.020 ns of hold at every endpoint for the chip's
flat timing, which reads a few picoseconds worse than the block alone. Its
ECO on the final database of release 1.0 puts the delay ahead of each SRAM
pin's own driver, or makes the launching write-data register one size
smaller, so that the routed net into the macro and its slew stay as they
are. A buffer at the macro pin would sharpen the slew and raise the macro's
hold time by about as much as it adds. In run 09 the smallest hold slack is
+0.039 ns at the fast corner, and the hold buffers take 0.87% of the cell
area (1,370 cells, 9,945 um2). Release 1.2 keeps these buffers, and in
run 13 its smallest hold slack is again +0.039 ns with the same 0.87%.

9. Floorplan
============

9.1 Core size
-------------

The nine macros cover 707,549 um2, taken from the kit's LEF sizes as listed
below.

=====================================  =====  ==================  ============
Macro                                  Count  Size (um)           Area (um2)
=====================================  =====  ==================  ============
``RM_IHPSG13_1P_256x64_c2_bm_bist``    6      784.48 x 118.78     559,083
``RM_IHPSG13_1P_256x32_c2_bm_bist``    3      416.64 x 118.78     148,466
Total                                  9                          707,549
=====================================  =====  ==================  ============

The core is sized as

    core area = (cell area after clock tree and hold repair + 707,549 um2) / 0.52

with a width of 1.6 times its height. The cell area is taken after clock tree
synthesis and hold repair, because sizing from the placed area leaves out the
clock and hold buffers and lands above 52%. The first estimate of 0.85 mm2 of
cells gives 2.995 mm2, which is 2,189 x 1,368 um and is rounded up to
2,200 x 1,375 um.

The first full synthesis was flat, with Yosys and ABC at the slow corner, on
the approved cells only and with an egress buffer depth of 4. Its results are
compared with the estimate below. Logic cells are counted without the buffers
that the mapper inserts, and the cell area leaves those buffers out as well.

=============================  ==============  ===============
Figure                         Estimate        First synthesis
=============================  ==============  ===============
logic cells                    about 32,000    52,805
flops                                          8,538
cell area                      0.85 mm2        about 0.88 mm2
=============================  ==============  ===============

The egress buffer depth was then set to 2 (section 4.5), and the per-descriptor
start entries of the ingress FIFO were removed (section 4.2).

The first placement used the estimated core, listed below with the die around
it.

=============================  ======================  ==========
Outline                        Width x height (um)     Area (mm2)
=============================  ======================  ==========
core                           2,200.32 x 1,375.92     3.03
die                            2,220.48 x 1,398.60     3.11
=============================  ======================  ==========

This core reached 59% utilization after placement, before the clock tree and
hold repair add their buffers. The placed cells and macros thus cover
0.59 x 3.03 = 1.79 mm2, and 52% needs a core of at least 1.79 / 0.52 =
3.44 mm2 before any clock or hold buffer is counted. The core must therefore
grow.

The floorplan now takes the cell area from the synthesized netlist, with every
flop in its scan version, and multiplies it by the growth through clock tree
synthesis, hold repair and the ECO (tie cells, repair buffers, the clock trees,
hold buffers). The first allowance of 28% came from an early clock-tree run
and left the routed block of run 05 at 51.6%. That run measured the growth
as listed below, and the allowance is now 1.265, which is the measured 1.263
and 0.002 for the clock-gate copies and the ECO's slew buffers.

=====================================  ====================================
Figure (run 05)                        Value
=====================================  ====================================
scan-version cells at the floorplan    918,020 um2
cells after hold repair and ECO        1,159,804 um2
growth                                 1.263
cells and macros                       1,867,353 um2
=====================================  ====================================

The outline of the specification allows a die of at most 3.68 mm2, and the
ring around the core takes about 0.085 mm2 of it, so the core can grow to
about 3.595 mm2 and utilization cannot fall much below 51.9%. The core height
is therefore rounded to the nearest row, and the width is the number of whole
sites that reaches the area. The margins are 20 sites (9.6 um) east and west
and 3 rows (11.34 um) north and south. With the growth of 1.265 the core and
die come out as listed below.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
cell area with scan flops and growth   1,161,294 um2
core area                              (1,161,294 + 707,549) / 0.52 =
                                       3.594 mm2
core                                   2,400.96 x 1,496.88 um (1.604:1)
die                                    2,420.16 x 1,519.56 um, 3.678 mm2
=====================================  ====================================

9.2 Arrangement
---------------

The macros stand in two columns along the west and east edges, with a central
street between them and a south band below. The regions are listed below.

==============================  ===================================================
Region                          Contents
==============================  ===================================================
west column, north to south     FIFO ``up`` low half, FIFO ``up`` high half,
                                FIFO ``byp`` low half, table ``up``
east column, north to south     FIFO ``loc`` low half, FIFO ``loc`` high half,
                                FIFO ``byp`` high half, table ``loc``
central street                  table ``byp`` at the north edge, FIFO control,
                                destination readers, arbiters, crossbar
south band                      ingress and egress pipelines above their pins
==============================  ===================================================

The macros of a column are stacked in steps of 52 rows (196.56 um) from the
north edge, so each macro sits above a channel of 77.78 um that opens into the
street. Every macro is placed in R0, which puts its Metal2 signal pins on its
south edge facing its channel. MX is allowed if the arrangement must change,
and a macro is never rotated. The table macros stand at the outer edge of
their columns, which leaves the space between them and the street to logic.

The channels hold the capture registers, in the first two rows under the
5.04 um keep-out of their macro, with the tie cells of the macro's tied inputs,
buffers on the write nets and antenna diodes. In run 08 the channels of the
FIFO halves ``up`` low, ``loc`` low and ``loc`` high hold nothing else, and the
channel of ``byp`` high holds 15 other cells. The write registers are not in
the channels (section 8.3), with a few exceptions. The channel of table ``up``
holds that table's address, write and enable registers and 14 of the shared
write-data registers, with about 350 other gates. The channel of FIFO ``byp``
low holds three of its write-data registers. The channels of FIFO
``up`` high, FIFO ``byp`` low and table ``loc`` also take about 200, 890 and
610 other cells, where the street's logic spreads into them.

Release 1.1 keeps every cell of run 08 in its place, so the sites above
hold for it as well. Release 1.2 moves no register and slides 17 logic
cells left by 0.48 to 1.92 um within their rows (run 13). The flow fixes
only the following, and leaves every other register to timing-driven global
placement and the repair and legalization after it.

* The floorplan places the macros at exact locations, stops the rows 5.04 um
  short of every macro and places the pins. It places the tie cells next to
  the pins they drive. It sets no region, fence or placement blockage.
* Before global placement, each capture register is set under its macro
  output pin in the first or second row below the keep-out, and is held
  there through global placement. It is then released. In run 08 every
  capture register is still within 20.1 um of its pin.
* Port buffers are inserted at the pins after global placement.

The write registers, the port input and output registers, the credit
registers and all pipeline registers are therefore placed by the pull of
their nets. That is why the FIFO write-data registers, whose inputs are pins,
end up in the south band rather than in the channels.

The smallest core that holds this arrangement is derived below, beside the
core of run 08.

============================  ====================================  =========  ===========
Dimension                     Derivation                            Minimum    Run 08
============================  ====================================  =========  ===========
column width                  one 256x64 macro                      784.48 um  784.48 um
street width                  vertical tracks for the buses         590 um     832.00 um
core width                    2 x 784.48 + street, rounded up       2,160 um   2,400.96 um
column height                 4 x (118.78 + channel), whole rows    755 um     788.42 um
south band height             cell area of the port pipelines       600 um     708.46 um
core height                   column + south band                   1,355 um   1,496.88 um
============================  ====================================  =========  ===========

The street carries every vertical bus, because the columns block Metal1 to
Metal4. At its narrowest it passes the three write buses (384 bits), the three
read buses to the crossbar (384 bits) and the three crossbar outputs with their
packet fields (about 460 bits), about 1,230 signals. Metal2 and Metal4 give
2 x 1,229 tracks across 590 um at 0.48 um pitch, so the buses take half of them
and leave the rest to the street's own logic and the supply straps.

A channel of 77.78 um gives 2 x 185 horizontal tracks on Metal3 and Metal5 at
0.42 um pitch. One macro's 139 signals use less than half of those tracks.

The south band was planned for the six CRC engines, the input registers, the
rewriter stages and the egress buffers, about 0.5 mm2 of the estimated
0.85 mm2 of cells, at a density near 40% because it also turns the 828 pin
nets and the buses rising into the street. In run 08 it is 708.46 um tall and
holds 0.77 mm2 of cells (46% of its area). They include the input registers of
all but 16 data pins and the output registers of every transmit data pin
(section 8.2). Its cells are not spread evenly. Above the ``up_rx`` pins the
band is nearly empty from 100 to 300 um above the edge, and above the
``dn_tx`` pins from the edge to 200 um. The densest part is the middle third,
where the street's logic continues down to the pins.

A 1.6:1 core of 1,355 um height is 2,168 um wide, so the arrangement fits when
the cell area is at least 0.82 mm2 at 52%. A smaller core first shrinks the
south band and the street toward their minimums, and a core below
2,160 x 1,355 um needs a new arrangement.

9.3 Pins
--------

All data and credit pins are on the south edge, in the link layer's bus order.
From west to east the interfaces are ``up_rx``, ``byp_rx``, ``byp_tx``,
``loc_rx``, ``loc_tx`` and ``dn_tx``. Within an interface the order is
``data[0]`` to ``data[127]``, then ``valid``, ``sop``, ``eop``, ``bcnt[0]`` to
``bcnt[4]``, ``err`` and ``credit``. The 828 pins are spread evenly along the
edge on vertical tracks, about 2.66 um apart at the estimated width, so each
interface occupies about one sixth of the edge above its own pipelines.

Clocks, resets, APB and scan pins are on the west edge beside the south band.
From south to north they are the scan pins (``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``), then ``rst_n`` and ``clk``, then ``presetn``,
``pclk`` and the APB pins.

9.4 Antenna diodes at the macros
--------------------------------

The router's antenna check counts the wires that the router draws. On the
GDS, each SRAM pin also carries the macro's own wire behind it, which the
macros' abstracts put at up to 70 times the gate area of the pin (35% of
the kit's limit of 200 on the summed metal), and a diode or driver protects
a gate only through the layers that join them when a layer is etched. A
net whose route climbs to Metal5 over a macro input can therefore pass the
router's check and break the rule on the GDS, and the same holds at an
input that a macro output drives.

Every macro input pin, tied or not, and every standard-cell input on a net
that a macro output drives (the capture registers, section 9.2) has an
antenna diode of its own, ``sg13g2_antennanp``, on the same net and beside
it: a macro pin's diode in the rows in front of the pin, below the
keep-out, and a cell's diode next to the cell. The 9 macros have 2,154
input pins (1,566 of them tied) and 480 data outputs, each with one capture
register, so the design holds 2,634 such diodes, 14,338 um2. The flow
(``flow/diodes.tcl``) places them as follows.

* The route stage sets a diode at each pin before the first global route,
  so that the repairs see its load and room, and legalizes it. After the
  repairs it matches the pins and diodes again: each pin takes the nearest
  diode on its net within 50 um, each diode serves one pin, and a pin left
  without one takes a new diode. The spare groups (section 15.5) take the
  room that remains after the diodes.
* A buffer of the ECO or hold stage set ahead of such a pin leaves the pin
  on a new net. The pin then takes a diode within 50 um that no pin needs
  any more, rewired to its net, or a new diode on the sites of a fill cell.
* The final stage lists every pin with its diode and distance
  (``macro_diodes.rpt``) and fails if a pin has none within 50 um.

The legalizer finds room for most diodes within two or three rows of their
pin; in the channels that also hold the capture registers, tie cells and
logic, a diode can land farther: up to 43.6 um away in run 23. ``make antenna-strict`` checks
the final GDS with the macros' own cells, counting each layer's area
against the gate unless a diode is joined through that layer or the ones
below it (section 13.3).

10. Power grid
==============

The grid has three layers:

* Metal1 rails, 0.44 um wide, along every row of standard cells,
* Metal5 horizontal straps over the macros, 1.8 um wide at a 16 um pitch,
  alternately ``VDD`` and ``VSS``, which cross the macros' Metal4 supply pins,
* TopMetal1 vertical straps across the whole core, 2.2 um wide, with one
  ``VDD`` and one ``VSS`` strap in every 151.2 um.

The block's supply pins are the TopMetal1 straps over their whole length, and
nothing is drawn on TopMetal2, which belongs to the chip. A 256x64 macro has
64 ``VDD!`` stripes that reach only 38.8 um up from its south edge and 64
``VDDARRAY!`` stripes from 45.5 um to its north edge, both on the ``VDD`` net,
and ``VSS!`` stripes over its full height. The 16 um strap pitch puts at least
two ``VDD`` straps across each of those regions. Cell rows stop 5.04 um short
of every macro to leave room for the strap vias.

The specification's static drop of 3% per rail (36 mV at 1.2 V) is counted
from the chip's supply pads to the cells, so the block and the chip's grid
share it, because their drops add. The block is allotted 1% (12 mV) from the
points where the chip's TopMetal2 lines cross its TopMetal1 straps, and the
chip 2% (24 mV) from its pads to those crossings. The chip must cross every
strap with a TopMetal2 line of the strap's net at most 200 um apart, as the
Mattole-FWD Integration Notes state, and the block's drop is signed off with
feed points at such crossings only.

The estimate below assumes about 100 mW at the typical corner, which is
83 mA per rail, and is replaced by the power of the workload run.
Cell current is taken at four times the mean density of 14.5 mA/mm2, and each
via level is taken as two cuts.

==========================================  ==================================  ======
Part of the path                            Basis                               Drop
==========================================  ==================================  ======
Metal1 rail between two ``VDD`` straps      151.2 um span, fed at both ends     0.2 mV
via stack from Metal1 to TopMetal1          42 ohm, 33 uA at the stack          1.4 mV
Metal5 strap over a FIFO macro              8 mA per macro, 151.2 um segments   0.5 mV
TopMetal1 strap                             TopMetal2 crossings 200 um apart    0.2 mV
Total for a cell                                                                1.8 mV
==========================================  ==================================  ======

If the chip fed the straps only at their two ends, each strap would sag by
nearly all of the block's 12 mV (Mattole-FWD Integration Notes,
section 3.3). With crossings 200 um apart the strap pitch is set by the
routing tracks that each via stack takes, not by the drop.

The feed points stand in ``signoff/mattole_fwd.power.toml``, which
``scripts/power_sources.py`` generates from the straps of the floorplan.
Each net's points lie on the centre line of each of its straps (16 of
``VSS`` and, in release 2.0, 15 of ``VDD``), 200 um apart, the ``VDD`` points from the core's south edge (y = 11.34 um) and the
``VSS`` points 100 um north of them, eight on each strap.

The static drops of the block are given in the Mattole-FWD Integration
Notes, section 3.3, for two cases. The block's 1% is held to the case of
the sign-off, the typical corner with the workload's activity and the feed
at the crossings, where the sign-offs of release 1.1 in run 09 and of
release 1.2 in run 13 give under a quarter of it on either rail. The drop
there is set by the rails and via stacks rather than by the straps. At the
slow corner with a vectorless activity of 0.2 the block alone exceeds the
whole 3%, so a chip that analyses that case must budget the block's drop
or feed it more densely, as the notes state.

11. Clock structure
===================

``clk`` and ``pclk`` each get their own tree, rooted at its pin on the west
edge. Trees use only approved buffers and inverters of drive 2 or more, and a
leaf buffer drives at most eight sinks, which is the kit's fanout limit and
keeps the clock-pin slew under 150 ps at the typical corner. In release 2.0
the ``clk`` tree has about 2,200 ungated register sinks, about 800 clock
gate copies and the nine macro clock pins. The tree builder gives the registers
one tree and the gate copies another, and balances the two. The ``pclk``
tree serves the APB slave and the ``pclk`` half of the crossing.

Three rules set the skew:

* Each macro clock pin arrives no later than its capture registers. This gives
  the read path its full budget and eases the hold of the macro inputs. The
  pin is tapped three buffers above the leaf of its capture registers,
  because the corner derates act on the whole tree, and a tap one buffer up
  still arrived 0.12 ns after registers of other branches at the fast
  corner.
* The port registers are clocked within 500 ps of the mean arrival of the
  tree, because the port budgets count from that mean (section 8.2).
* Each copy of a clock gate drives one buffer of drive 2 or more. The
  copies' tree is balanced so that the gated registers' clock pins arrive
  with the ungated ones, and each copy's own clock pin arrives earlier by
  the delay of the copy and its buffer (section 12.5).

12. Clock gating
================

Release 2.0 clocks every register bank that loads only on a condition (a
flit's valid, a header, a state step, an APB access) through a clock gate.
The bank's hold multiplexer goes, and its clock stops while it holds its
value. Release 1.2 gates only the egress buffer slots. Banks that the
macros' clocks depend on, narrow banks and every synchronizer stay on the
ungated tree. The reason for the change is the power of release 1.2
(section 12.7), and every other target of this specification stays as it
is.

12.1 Gate cell and test input
-----------------------------

Every gate is an instance of ``fwd_clock_gate``, which wraps
``sg13g2_slgcp_1``. The cell latches its enable, or its test input
``SCE``, while the clock is low and passes the clock while the latch holds
a 1. The requirements keep the clock gate among the allowed latches, and
the kit has it only at drive 1, so the approved-list script names
``sg13g2_slgcp_1`` as the one drive-1 cell allowed to drive a clock net. Its
output drives a tree buffer of drive 2 or more (section 12.5).

The test input of every gate is driven from the ``scan_en`` port. In the
``shift`` mode ``scan_en`` is 1, so every gate is open and each chain shifts
through the gated banks exactly as through the others. In a capture cycle
``scan_en`` is 0 and each gate follows its enable, so a gated bank loads
only when its enable is 1, and an enable stuck at either value can be
seen in the values that the next shift unloads. With the test input on
``test_mode``, every gate would stay open through capture as well, and no
scan pattern could observe an enable. In ``func`` both pins are 0 and
every gate follows its enable.

``test_mode`` keeps its other uses. It passes the pin resets through every
``fwd_reset_sync`` in ``shift`` (section 7.2), and the constraints of both
modes hold it by case analysis.

12.2 Enables
------------

A gated bank takes, as its enable, the condition under which it must load
at the next edge. For a bank that had a load condition in release 1.2 this
is that condition, and its hold multiplexer goes.

A free-running data register whose value is used only with its valid bit
is gated by the valid that enters with its data, which is the D input of
its valid bit, and never by the valid bit itself. The rewriter's stage-1
registers (``mid_data``, ``mid_aligned`` and the other ``mid_*`` fields)
load every cycle in release 1.2 and count only while ``mid_valid`` is 1.
Their gate takes the rewriter's ``in_valid``, which is the crossbar's
``x_valid`` and which ``mid_valid`` registers at the same edge. Gated by
``mid_valid`` itself, they would load one edge late, and stage 2 would work
on the previous flit. The ingress input register follows the same rule
with ``rx_valid``, the D input of ``in_valid``, and the rewriter's output
register with ``mid_valid``, the D input of ``out_valid``. The FIFO's access
and capture side fields, the crossbar register and the egress output
register already loaded with the D input of their valid bits in release
1.2, and keep those enables.

An enable must reach its gate earlier than a D input reaches its register
(section 12.5), so it comes from registers or from a short cone behind
them. The banks are therefore chosen from the slack of their enable cones
on the release 1.2 database (run 13), where the design's worst setup slack
is +0.306 ns. A bank whose enable cone is within about 0.5 ns of that worst
stays ungated or takes a registered enable. Two enables start at pins.
``rx_valid`` passes only its port buffer on the way to the gate and keeps
+1.713 ns to the D input of ``in_valid``. The APB data register's enable
starts at ``psel`` and ``penable`` and keeps +8.698 ns on ``pclk``.

The lookup's write data ``table_wdata`` loads every cycle in release 1.2
and counts only with ``table_write``, so by the rule above it would take
the D input of ``table_write`` (``core_srst_n & apb_slot & apb_write``).
That cone starts at the link pins through ``lookup_req``, on the receive
control paths that bind the ports (0.425 ns of setup slack for ``loc_rx``
in run 08, section 8.2). The bank takes the registered APB request
(``apb_req`` or ``apb_pending``) instead. Its data comes from the APB
slave's core half, which holds it for the whole access, so every load
during the request takes the same value. Each lookup now has a bank of its
own, where release 1.2 shared one set of 32 registers among the three
tables (section 8.3), because registers on different gated clocks are not
merged by synthesis.

12.3 Gated banks
----------------

The gated banks of release 2.0 are listed below. Each row is one gate of
the RTL, with its number of instances and its width per instance. The
enable is the signal on the gate's input, and the next column gives the
registers or pins where its cone starts. The slack, in ns, is the worst
setup slack at the slow corner on the release 1.2 database (run 13) from
those sources to the bank's D inputs, or to the D input of the valid bit
for a bank gated by it. For the lookup's write data, which has neither, it
is the worst slack of any path from its sources.

====================  ============================  =====  =====  ========================  ========================  ========
Unit                  Registers                     Width  Count  Enable                    Enable from               Slack
====================  ============================  =====  =====  ========================  ========================  ========
``fwd_ingress``       ``in_data``, ``in_bcnt``,     150    3      ``rx_valid``, D of        link pin, port buffer     +1.713
                      ``in_err``, ``in_keep``                     ``in_valid``              only
``fwd_ingress``       ``crc_state``                 32     3      ``in_valid``              register                  +3.919
``fwd_lookup``        ``table_wdata``               32     3      ``apb_req`` or            registered APB request    +2.981
                                                                  ``apb_pending``
``fwd_ingress_fifo``  ``desc_drop``,                22     48     ``hdr_valid`` and         ``header_due_2`` of the   +2.372
                      ``desc_mask``,                              ``desc_fill`` = *n*       ingress, ``desc_fill``
                      ``desc_prio``,
                      ``desc_new_id``,
                      ``desc_hop`` of
                      descriptor *n*
``fwd_ingress_fifo``  ``access_*``: dest, sop,      29     3      ``read_valid`` or         registers                 +3.389
                      eop, bcnt, err, short,                      ``read_token``, D of
                      abort, new_id, hop                          ``access_valid``
``fwd_ingress_fifo``  ``cap_*`` side fields, the    29     3      ``access_valid``, D of    register                  +3.959
                      same nine, not                              ``cap_valid``
                      ``cap_data``
``fwd_xbar``          ``x_*`` of egress *d*:        154    3      ``any``, a ``cap_valid``  ``cap_valid`` and         +1.461
                      sop, eop, bcnt, err,                        whose ``cap_dest``        ``cap_dest`` registers
                      short, abort, new_id, hop,                  holds *d*, D of
                      data                                        ``x_valid``
``fwd_rewriter``      ``mid_*``: sop, eop, bcnt,    298    3      ``in_valid``              crossbar register         +6.478
                      err, regenerate, abort,                     (``x_valid``), D of       ``x_valid``
                      state, data, aligned                        ``mid_valid``
``fwd_rewriter``      ``crc_state``                 32     3      ``mid_valid``             register                  +3.909
``fwd_rewriter``      ``out_sop``, ``out_eop``,     136    3      ``mid_valid``, D of       register                  +4.110
                      ``out_bcnt``, ``out_err``,                  ``out_valid``
                      ``out_data``
``fwd_egress_buf``    ``tx_sop``, ``tx_eop``,       136    3      ``send``, D of            registers ``credits``,    +2.305
                      ``tx_bcnt``, ``tx_err``,                    ``tx_valid``              ``tx_valid``, ``fill``,
                      ``tx_data`` (output port                                              ``in_valid``
                      register)
``fwd_egress_buf``    ``stored`` of slot *k*        136    6      ``slot_write`` [*k*]      registers                 +2.037
                      (gated in every release)
``fwd_stats``         ``count`` [*n*], *n* = 0 to   32     15     ``count_event`` [*n*]     ``stat_*`` registers of   +0.531
                      14                                                                    the ingress,
                                                                                            ``tx_valid`` and
                                                                                            ``tx_eop``
``fwd_apb`` core      ``page``, ``table_index``,    45     1      ``core_start``            registers                 +4.032
                      ``byte_offset``,
                      ``table_write``,
                      ``table_wdata``
``fwd_apb`` core      ``read_data``                 32     1      ``register_done`` or      registers and the         +0.892
                                                                  ``table_finish``          tables' done registers
``fwd_apb`` ``pclk``  ``apb_data``                  32     1      ``start`` or ``finish``   ``pclk`` registers, pins  +8.698
                                                                                            ``psel``, ``penable``
====================  ============================  =====  =====  ========================  ========================  ========

``fwd_apb`` core and ``fwd_apb`` ``pclk`` are the halves of the APB slave
on ``clk`` and on ``pclk``. The RTL elaborates to 7,744 flops, 64 more than
the 7,680 scan flops of release 1.2 because the three write-data banks are
no longer shared. Its 102 gates, 96 of them new, clock 5,545 of those
flops. The clock stage clones them into 801 gate cells (section 12.5).

The counters are the one gated bank within 0.5 ns of the worst (+0.531 ns,
0.225 ns above it). In release 1.2 that path runs from ``dn_tx_valid_reg``
through the 32-bit increment of a transmit counter, because synthesis
folded the event into the increment's carry. Gated, the event drives only
the gate, and every event is a register (``stat_*`` of the ingress) or the
AND of two (``tx_valid`` and ``tx_eop`` of the egress output register), so
the counters are kept gated on registered enables. The next tightest is the
APB read data at +0.892 ns.

12.4 Banks left ungated
-----------------------

The banks that stay on the ungated tree are listed below with the reason
for each.

====================  ============================  =====  =====  ==============================================
Unit                  Registers                     Width  Count  Reason
====================  ============================  =====  =====  ==============================================
``fwd_ingress_fifo``  ``cap_data``, capture of the  128    3      Each macro's clock pin is tapped by climbing
                      macro pair                                  the tree buffers up from the clock net of its
                                                                  capture registers (section 12.5). With the
                                                                  bank gated, the climb would stop at the gate
                                                                  copy's net, and the macro would take the gated
                                                                  clock. A flit written at the edge after the
                                                                  pins would get no macro edge and never be
                                                                  stored, and no lookup or APB table access
                                                                  would be sampled.
``fwd_lookup``        ``table_result``, capture of  32     3      as ``cap_data``
                      the table macro
``fwd_ingress_fifo``  ``read_*``: address, dest,    36     3      The enable is ``|chosen``, the reader choice
                      sop, eop, bcnt, err, short,                 behind the egress grant. Its cone keeps
                      new_id, hop                                 +0.532 ns to the bank, 0.226 ns above the
                                                                  design's worst of +0.306 ns, which starts in
                                                                  the same choice.
``fwd_lookup``        ``table_enable``,             10     3      loads every cycle and drives the table
                      ``table_write``,                            macro's inputs, under 16 flops
                      ``table_addr``
``fwd_ingress_fifo``  ``offset``, ``position``,     19     9      Reader pointers, loaded when the head moves on
                      ``done`` of destination *d*                 or the reader is served. The enable takes the
                                                                  pin valid (``go``) and the reader choice, and
                                                                  the design's worst path ends at ``offset``.
``fwd_ingress``       ``hop_1``, ``hop_2``          8      6      under 16 flops
``fwd_ingress_fifo``  ``desc_bcnt``, ``desc_err``,  7      48     under 16 flops
                      ``desc_short`` of
                      descriptor *n*
``fwd_apb`` ``pclk``  ``request_address``,          13     1      under 16 flops
                      ``request_write``
every unit            valid and state bits, credit  \-     \-     under 16 flops in each bank
                      counters, pointers,
                      descriptor counts, enable
                      bits
every unit            synchronizers, ``fwd_sync``   2      \-     sample their input at every edge
                      and ``fwd_reset_sync``
====================  ============================  =====  =====  ==============================================

A gate and its buffer would replace at most 15 hold multiplexers in a
narrow bank, which saves little. Apart from the read register and the
reader pointers, no bank of 16 or more flops in the RTL loads on a
condition without a gate, and the nine capture banks are its only
free-running banks of that width outside the gates. The request, response
and write-data banks of the APB slave's core half have no reset, as in
release 1.2, and are read only after a request has loaded them.

12.5 Clock structure
--------------------

The gates keep the copies of release 1.2. The clock stage
(``flow/clock.tcl``) clones each gate of the RTL for every group of at most
eight of its registers lying within 150 um, split by position, and places
each copy at the centre of its group. The 102 gates of the RTL become 801
gate cells. The copies are sinks of the clock tree, and the tree
builder balances their tree against the registers' tree with the delay of
each copy and its buffer counted, so that a gated register is clocked with
the ungated ones. In the first build of release 2.0 (run 16) the gated
registers' mean arrival was 2.310 ns at the slow corner and the ungated
registers' 2.271 ns, and each gate's own clock pin was 0.333 ns earlier
on average. Each copy drives one ``sg13g2_buf_4`` placed beside it, and
that buffer clocks the copy's registers, so no tree is built below a gate.
The buffer is there for the slew at the registers' clock pins, which the
drive-1 gate alone left at 0.57 ns at the typical corner against the
0.15 ns of section 11. The span bound is there for the same slew: eight
registers over 540 um read 0.173 ns behind their buffer at the typical
corner, and over 250 um 0.134 ns. In release 1.2 the tree builder gave every one of the
102 slot-gate copies one ``sg13g2_buf_16`` with two more behind it, each
clocking four registers.

An enable must reach its gate by the clock arrival at the gate less the
gate's setup. The gate's clock arrives earlier than the registers' by the
delay of the gate and its buffer, so the enable gives up that delay and
the setup against the hold multiplexer that it replaces, which is why the
banks are chosen from the slack of their enable cones (section 12.2).
Paths from gated to ungated registers and back lose nothing, since both
ends are clocked alike. Every gate's enable is timed by a clock-gating
setup and hold check at the slow and fast corners, and the release run
record gives the worst of each.

Every macro clock pin stays on an ungated tap. The clock stage connects it
three tree buffers above the leaf net that clocks most of its capture
registers (section 11), and its log names the tap of every macro. The nine
capture banks therefore stay ungated (section 12.4).

Some gated registers are port registers: the input registers of the receive
pins (``in_data``, ``in_bcnt``, ``in_err``, and ``in_keep``, which is
decoded from them) and the output registers of the transmit pins (every
``tx_*`` register but ``tx_valid``). Every port register must still be
clocked within 500 ps of the mean arrival of the register tree (section
8.2). The tree is built again for release 2.0, so its mean moves, and the
chip clocks its link registers at its own arrival at the clock pin plus the
block's mean. A chip kept at the mean of release 1.2 would lose the shift
on input hold, where the block keeps about 0.02 ns (section 8.3). The new
mean is therefore given in the Mattole-FWD Integration Notes as a change of
the hand-off.

12.6 Floorplan
--------------

The arrangement of section 9.2 and the pin order of section 9.3 stay. The
core is derived again as section 9.1 gives it, from the cell area of release
2.0 after clock tree synthesis and hold repair, which no longer holds the
gated banks' hold multiplexers, and the macro sites, pin sites and straps
are derived again for that core. The die can only shrink below the
specification's 3.68 mm2.

12.7 Power
----------

Release 1.2 draws 120.18 mW at the typical corner over the whole workload
run (run 13), with only the egress buffer slots gated. Release 2.0 must draw
at most 100 mW on the same basis, which is the locked testbench's workload
run taken over the whole run at the typical corner, with no window. The nine
macros draw 24.9 mW of it, which is taken as fixed. They take their chip
enable only for an access, and the FIFO pairs are busy at the port rate, so
a rule on the macro enables would save nothing. The 20 mW that the goal asks
for must therefore come from the registers and their clock, which draw
41.5 mW and 40.0 mW (the tree and the slot gates).

The power of release 1.2 by unit and the saving expected from the gates
are listed below. The release 1.2 figures are from the release 1.2
database (run 13) with the workload's activity, where a cell that serves
several units is split by sink count. The clock tree and the macros are
listed apart, and the clock gates of release 1.2 are counted in
``fwd_egress_buf``. The gated flops are those on a gated clock in release
2.0, the egress slots included.

====================  ========  ==========  ======  ============
Unit                  Power     Sequential  Gated   Expected
                      (mW)      (mW)        flops   saving (mW)
====================  ========  ==========  ======  ============
``fwd_ingress``       5.40      4.23        546     2.8
``fwd_lookup``        1.02      0.96        96      0.2
``fwd_ingress_fifo``  20.96     16.60       1,230   9.6
``fwd_xbar``          5.27      3.06        462     2.2
``fwd_egress_arb``    0.25      0.25        0       \-
``fwd_rewriter``      14.13     9.18        1,398   6.8
``fwd_egress_buf``    5.03      3.80        1,224   1.9
``fwd_apb``           0.64      0.62        109     0.8
``fwd_stats``         2.74      2.74        480     4.3
reset synchronizers   0.04      0.04        0       \-
clock tree            39.76     \-          \-      in the units
macros                24.95     \-          \-      \-
total                 120.18    41.48       5,545   28.6
====================  ========  ==========  ======  ============

The expected saving is an estimate from the same database and activity, and
is 28.6 mW in all, 18.0 mW in the registers and 10.6 mW in the clock tree,
which gives about 91.6 mW. A gated register is taken at its own release 1.2
power while its enable is 1 and at 0.96 uW while it is 0, the figure of the
egress slot registers, whose enables stay 0 in the workload run because,
with credits held, every flit passes the empty buffer. Each enable is taken
at the duty of its release 1.2 signal in that run (about 0.32 for the
ingress and FIFO banks, 0.35 for the crossbar, rewriter and output banks,
and below 0.06 for the descriptors, counters and APB banks). The ungated
tree is taken to fall with its sinks from 5.10 uW per sink, and each gate
copy is charged 2.0 uW and, while open, three ``sg13g2_buf_16`` below it at
22.7 uW each, as the slot gates of release 1.2 have them, where release
2.0 has one ``sg13g2_buf_4``. The hold multiplexers that go are not
counted. The saving in the clock tree is given
to the unit whose registers leave it.

13. Verification and sign-off
=============================

13.1 Reference model and testbench
----------------------------------

The reference model ``model/fwd_model.py`` implements the framing rules, drop
rules, rewrite, appended end flit, multicast and counters at packet level, and
is checked by its self-test (``python3 model/fwd_model.py --self-test``). The
self-checking testbench is written from this specification and the
Mattole-FWD Interface by an engineer other than the RTL author. Its runs are
listed below and take under 40 s together.

==============  ==============================================================
Run             Purpose
==============  ==============================================================
smoke           one packet through each ingress to each egress port
workload        sustained permutation of unicast streams at the port rate,
                prints ``FIGURE flits_per_kcycle`` and gives the activity for
                power
latency         uncontended unicast and multicast, prints
                ``FIGURE latency_cycles``
multicast       copies, one destination out of credits, destinations that
                start apart, two 256-flit multicasts crossing
priority        classes, round robin, packet lock, back-to-back grants
errors          CRC failure, ``err`` flits, short end flits, runts, lookup
                drops, start flit inside a packet, 257-flit packet, stray flits
bursts          flits in consecutive cycles, storage and order, no FIFO or
                descriptor overflow
apb             register map, access types, ``pslverr`` cases, table access
                against lookups
core_reset      core reset in mid-traffic, access in the first cycle after it,
                a credit pulse cleared in its cycle by the assertion, table
                and ``CTRL`` reads and writes whose setup phase is on the pins
                when ``pclk`` runs again after a stop with a core reset in it
                or with ``rst_n`` still low (bound of interface 6.1, no effect
                after ``pslverr``)
apb_reset       APB reset in mid-traffic, access in the first cycle after it
random          random traffic against the reference model (``+seed=1``)
timeout         packet time-out: ``CTRL`` read-back, close bounds at *N* = 1
                on every port, at *N* = 2 and at *N* = 255, flits at the
                framing stage and on the pins at the close, strays, a packet
                dropped by its lookup, ``TIMEOUT`` writes, enable bit cleared
                inside a packet, multicast with a stalled destination, full
                FIFO, full descriptors, APB and core reset, latency and
                throughput at *N* = 255
==============  ==============================================================

The timeout run was added for release 2.1, so the bench has twelve runs. It is
the only run in which the time-out closes a packet, and so the only one in
which the assertion of ``fwd_stats`` that the two ``ERR_PACKETS`` events of a
port never meet is seen with time-out closes. Each of its cases prints a line
``timeout case NAME:`` with the offsets of its closes from the reference, the
counter increments and the flits at each egress port.
``python3 model/fwd_model.py --timeout-cases`` prints the reference model's
line for every case in the same form, and the two agree line by line. The run
covers 764 us of simulated time, which takes about 2 s in the RTL simulation.
The other eleven runs are those of release 2.0, except that the apb run now
expects ``CTRL`` bits 15:8 to read back as written, because they hold
``TIMEOUT``, and that the core_reset run ends with the credit pulse cleared
at the assertion and the accesses after a stop of ``pclk`` (section 7.2).
The sign-off's design check allows at most twelve bench runs, so these steps extend core_reset
rather than forming a run of their own. Each stopped access prints a line
``core_reset: ... after a stop of pclk`` with its outcome and its length in
``pclk`` cycles.

The figures, their limits and the values of the RTL with ``EGRESS_DEPTH`` at 2
are listed below.

=======================  ===============================================  =======  ======
Figure                   Measured as                                      Limit    RTL
=======================  ===============================================  =======  ======
``flits_per_kcycle``     flits per 1,000 cycles on the slowest egress     >= 495   500
                         port, over a window that starts after the first
                         flit leaves
``latency_cycles``       largest uncontended latency, unicast and         <= 14    12
                         multicast
=======================  ===============================================  =======  ======

The window starts after the first flit has left, because a count from cycle 0
includes the pipeline fill and reads about 494.

13.2 Model checking
-------------------

The credit, descriptor, abort and retire rules of the ingress FIFO are
model-checked in Murphi. ``model/credit_messages.m`` models the credit, flit,
descriptor and retire messages between senders, FIFOs and egress ports, with an
unexpected message in any state as an error. ``model/fifo_pipeline.m`` models
the FIFO pipeline cycle by cycle as the RTL builds it, with its descriptors,
readers and retire. Both run at a size where a packet is longer than half the
FIFO and two multicast packets collide, and both check ownership of entries,
data, order and deadlock. Both include the time-out close of release 2.1 as an
event of the framing stage, taken in order with the port's flits. The close
may come in any cycle in which a packet is open at the framing stage and no
flit is there, whatever credits the sender holds, since only the prescaler and
count decide when. It cuts the open descriptor as a start flit inside an open
packet does, and the flits that follow it up to the next start flit are
dropped as strays with their credits returned. ``make model`` runs them with
``rumur`` outside CI. Their sizes and what they leave out are listed below.

==============================  ===============================================
Model                           Size and omissions
==============================  ===============================================
``model/credit_messages.m``     2 FIFOs, 2 egress ports, 4 entries and
                                2 descriptors per FIFO, 2 packets per sender.
                                Packet 0 is multicast, and packet 1 goes to
                                any destination set or is dropped. Packets are
                                1 to 5 flits long, including packets cut short
                                and over-long ones. The lookup is folded into
                                the start flit, the arbiter is a free choice
                                among requesting heads, each destination reads
                                on its own, and there is no reset. A run takes
                                at most one time-out close, and a sender may
                                stop for good inside its multicast packet,
                                which only the close clears. After a close,
                                one stray stands for any number of them.
``model/fifo_pipeline.m``       The same FIFOs, ports, entries and
                                descriptors, with entry offsets, the
                                registered retire point, pacing through
                                ``space_ok`` and a dropped head kept until it
                                is closed, over 6 packet plans. Only FIFO 0
                                takes the time-out close. To make room for
                                it, the 2-flit multicast and the unicast to
                                port 0 of FIFO 0 and the over-long packet of
                                FIFO 1 are left out, so no dropped packet is
                                closed by the time-out (the one that can be
                                dropped is a single flit). Runt packets
                                are left out, and egress port 0 never stalls
                                (only port 1 refuses flits). The crossbar,
                                rewriter and egress buffer are folded into a
                                check at the capture register. ``enable``
                                stays set and ``hold_credit`` clear, so
                                credits are issued as with the enable bit at
                                1, while the close ignores them as with the
                                bit at 0.
==============================  ===============================================

The time-out adds the checks listed below to those of release 2.0. Each case
is a cover property, which fails the run if it is never reached.

================================  ============================================
Model                             Time-out checks
================================  ============================================
``model/credit_messages.m``       After a close, every destination gets the
                                  stored flits and one appended end flit at
                                  the place of the close, never an end flit
                                  or a flit past it, and a locked egress port
                                  always waits on the head packet of its
                                  source. Credits match between sender and
                                  FIFO across strays, and an empty FIFO has
                                  every credit out. Covers: a close with no
                                  credit held, a stray after a close, a close
                                  between the readers of a multicast, a close
                                  of a dropped packet, a close after the
                                  sender stopped.
``model/fifo_pipeline.m``         The same delivery checks at the capture
                                  register, the framing stage and the open
                                  descriptor agree at the close, and credits
                                  match across strays. Covers: the flit on
                                  the pins at the close dropped as a
                                  stray, a start flit right behind a close, a
                                  close ahead of the header result, a close
                                  with port 0 done and port 1 stalled behind.
================================  ============================================

The whole run takes about 8 min 40 s on 4 threads. Both models pass, with the
results listed below.

==============================  ==========  ========  ==============
Model                           States      Time      Result
==============================  ==========  ========  ==============
``model/credit_messages.m``     8,559,658   237 s     no error found
``model/fifo_pipeline.m``       2,305,766   226 s     no error found
==============================  ==========  ========  ==============

The models showed which of the choices left to the RTL are safe. The rules
that follow from them are listed below, with the section that states each.

================================================================  =======
Rule                                                              Section
================================================================  =======
start flag taken from the reader's own offset                     4.3
one read per egress port in two cycles, appended end flits        4.5
included, which also keeps reads off a stale grant
entries retired only against the readers of the head packet       4.6
head packet freed at the edge of its last read                    4.6
credit issue, retire and descriptor release at the earliest edge  4.6
dropped head packet keeps its entries until it is closed          4.6
================================================================  =======

Each of the wrong variants below was run once to confirm that the models catch
it. The variants are not kept in the repository.

==============================================  ================================
Variant                                         Error reported
==============================================  ================================
one descriptor reserved per credit until the    deadlock of two crossing
entry retires                                   multicasts, and credits above
                                                the free descriptors
abort at the flit after the FIFO size           deadlock
no read pacing                                  two reads for one egress port
                                                in consecutive cycles
read not gated by the ``rx_valid`` pin          read and write in one macro
                                                cycle
one start flag shared by the FIFO               start flag on the wrong flit
time-out close that ends the open packet at     only the newest descriptor is
the framing stage but does not cut its          open (message model), deadlock
descriptor                                      (pipeline model)
==============================================  ================================

13.3 Sign-off
-------------

Sign-off is the ``signoff`` command with the locked limits of ``mattole_fwd``,
which hold the static drop to the block's share of 1% (section 10). The
kit's density deck judges a die, so the limits leave it out. It runs on
the GDS of each release in a sign-off configuration of its own after the
sign-off, and measures the block's own layers, Activ and Metal1 to
TopMetal1, which the block's fill and wiring must bring within the kit's
limits. TopMetal2 is the chip's layer, and so is its density. The block
draws nothing there, so the chip's straps and fill over the block must
meet the die's minimum (Mattole-FWD Integration Notes, section 3.1), and
the deck's TopMetal2 item stays pending in that configuration. The
project's own scripts cover the targets that it does not measure:
utilization, hold buffer area under 8%, the approved cell list on the routed
netlist (fillers and tie cells included), pin order and sides, scan shift
through every chain, no asynchronous reset in the input cone of a table macro
on the synthesized and final netlists, and a four-state simulation in which no
control output is unknown after reset. CI runs the bench and the flow through
global placement on every landing, and ``make signoff`` rebuilds the block to
GDS and runs the command with those scripts.

The sign-off's antenna item reads the router's view, which leaves out the
macros' own wire (section 9.4). ``make antenna-strict`` therefore runs the
kit's KLayout antenna deck on the final GDS, with the macros' cells, in a
copy written at run time in which every net is held to the limit without
a diode (Ant.b) and a layer's area counts unless a diode is joined through
that layer or the layers below it. It takes about half an hour and runs
outside CI. In CI, ``scripts/test_antenna_strict.sh`` shows the copy failing
an inverter with a 200 um Metal1 wire on its input and passing the same
wire with a diode on it.

13.4 Mutant proofs
------------------

Three mutants of the sign-off draw survive the testbench. Each is compared
with the original RTL in SymbiYosys, and is proved to change no output that
the interface lets a user observe. Each property is also run once on an input
that the interface excludes, where it must fail with a trace, so that a proof
cannot pass by being vacuous. Cover tasks show that the checked cases are
reached. ``make mutant-proofs`` runs them outside CI. The run script applies
each mutant, kept as a patch in ``tests/mutants/``, to a copy of the RTL in
``build/mutant_proofs/``, and checks every task against its expected verdict.
A time-out, an undecided proof or a missing result fails the run.

In every proof the SRAM macros return free read data, so a result holds for
any table and FIFO contents. The mutants and their proofs are listed below.

=====================================  ======================================
Mutant                                 Result
=====================================  ======================================
``lookup_sampled`` stuck at 1 in       With ``test_mode`` at 0, every input
``fwd_lookup``                         free and any reset timing, the mutant's
                                       ``lookup_valid`` equals the original's
                                       whenever ``hdr_valid`` is set, which is
                                       the only cycle in which the ingress
                                       reads it. With ``test_mode`` at 1 a
                                       start flit in the first clock edges
                                       after ``rst_n`` rises, before any
                                       credit, tells them apart.
end fields of a descriptor loaded on   With every input free, all outputs of
every write in ``fwd_ingress_fifo``    the FIFO are equal, and a descriptor
                                       closed without abort holds equal end
                                       fields (k-induction). The fields differ
                                       only in aborted packets, which leave
                                       with an appended end flit of fixed
                                       fields.
``armed`` term stuck at 1 in           With any reset pulse width and
``fwd_apb``                            ``test_mode`` at either level, every
                                       output is equal while at most 2 rising
                                       edges of ``pclk`` fall between two of
                                       ``clk``. The specified clocks allow 1.
                                       With 3, ``pready`` and ``pslverr``
                                       differ.
=====================================  ======================================

The FIFO proof compares every output except ``cap_data``, which is each copy's
own free macro data, and compares ``req_prio`` and the capture fields only in
the cycles in which they are valid. The FIFO's own assertions expect a lawful
sender, so they are removed there to leave every input free.

The tasks and their verdicts are listed below, from one run with 4 jobs,
which took 512 s in all.

==============================  ====================  ========  =======  ====
Task                            Condition             Engine    Verdict  Time
==============================  ====================  ========  =======  ====
``lookup_sampled functional``   ``test_mode`` at 0    abc pdr   PASS     0 s
``lookup_sampled scan_mode``    ``test_mode`` at 1    smtbmc    FAIL     0 s
``lookup_sampled reach``        cover                 smtbmc    PASS     1 s
``descriptor_end prove``        every input free      smtbmc    PASS     24 s
``descriptor_end aborted``      aborted descriptors   smtbmc    FAIL     2 s
                                checked too
``descriptor_end reach``        cover                 smtbmc    PASS     12 s
``apb_armed edges2``            at most 2 ``pclk``    abc pdr   PASS     512 s
                                edges per ``clk``
                                cycle
``apb_armed edges3``            at most 3             abc pdr   FAIL     5 s
``apb_armed reach``             cover, at most 2      smtbmc    PASS     4 s
==============================  ====================  ========  =======  ====

The verdicts were settled with Yosys 0.69 (with its ``read_slang``), SBY 0.68
and Yices 2.7.0, and the script stops on any other version.

13.5 RTL freeze
---------------

The RTL is frozen at commit ``2149190``, the last change to ``rtl/`` before
the first whole sign-off run of the routed block. A later RTL change needs a
reason from a report, a review or a failing test, and its commit gives it.

14. Integration
===============

The hand-off views, the supplies and layers, the clocks and port budgets as
the chip sees them, the reset and programming order, the test modes, the
approved cell list and the sizes of the netlists are given in the
Mattole-FWD Integration Notes.

15. Packet time-out
===================

15.1 Function
-------------

Release 2.1 adds a time-out to each ingress port, so that a sender that stops
inside a packet cannot hold that packet's egress ports for ever. ``CTRL``
bits 15:8 hold ``TIMEOUT`` (*N*), and at 0 the switch behaves exactly as
release 2.0. At *N* from 1 to 255 a port closes its open packet once it has
counted *N* ticks of a 256-cycle prescaler with no flit at its framing stage,
and the close has the outcome of a start flit inside an open packet
(section 3.4). The counting rule, the bounds of the close in cycles, its order
against flits and ``TIMEOUT`` writes, and the counters are given in the
Mattole-FWD Interface, sections 5.7 and 8.8.

The time-out is built as a functional ECO on the release 2.0 database. The RTL
therefore adds one unit and joins it to existing logic only at the registers
and enables of section 15.3. It adds no port, clock, memory or clock-domain
crossing. ``TIMEOUT`` is a ``clk`` register of the APB slave's core half,
written through the existing bridge with the enable bits.

15.2 Unit fwd_timeout
---------------------

``fwd_timeout`` has one instance, ``u_timeout``, at the top level. Its ports
are listed below.

==================  =====  =========  =============================================
Port                Width  Direction  Connection
==================  =====  =========  =============================================
``clk``             1      in         core clock, ungated
``rst_n``           1      in         core reset (``core_rst_n``)
``timeout``         8      in         ``fwd_apb`` ``timeout``, ``CTRL`` bits 15:8
``enable``          3      in         ``fwd_apb`` ``enable``, ``CTRL`` bits 2:0
``frame_valid``     3      in         ``fwd_ingress`` ``in_valid``, the framing
                                      stage's registered valid
``frame_open``      3      in         ``fwd_ingress`` ``packet_open``
``credit_held``     3      in         ``fwd_ingress_fifo``, ``outstanding`` not 0
``open_forwarded``  3      in         ``fwd_ingress`` ``open_forwarded``, the
                                      lookup outcome of the open packet
``close``           3      out        ``timeout_close`` of ``fwd_ingress`` and
                                      ``fwd_ingress_fifo``
``err_event``       3      out        ``timeout_err`` of ``fwd_stats``
==================  =====  =========  =============================================

The registers of the change are listed below. All of them are on the ungated
``clk`` tree with an asynchronous reset by the core reset, like the other
``clk`` units. Every bank is narrower than 16 flops and stays ungated by the
rule of section 12.4, and the unit has no clock gate and no ``scan_en`` input.

==================  ================  =====  ============================================
Register            Unit              Flops  Function
==================  ================  =====  ============================================
``prescale``        ``fwd_timeout``   8      counts every cycle, a tick when it reads 255
``count``           ``fwd_timeout``   3 x 8  ticks of each port while its packet is open
``close_request``   ``fwd_timeout``   3      registered compare of the count with *N*
``closed``          ``fwd_timeout``   3      the close, one cycle later
``timeout``         ``fwd_apb``       8      ``CTRL`` bits 15:8
total                                 46
==================  ================  =====  ============================================

A port's count is cleared in every cycle in which no packet is open, a flit is
at the framing stage, ``TIMEOUT`` is 0, or the enable bit is 1 and
``credit_held`` is 0. Otherwise it steps at each tick. ``close_request`` is
set at a tick when the count plus one is at least ``TIMEOUT``, so the compare
and its 9-bit sum sit between registers, and the close leaves a register. The
close is ``close_request`` with no flit at the framing stage, so a flit at
that stage in the same cycle wins and clears the count. ``closed`` follows
the close by one cycle. At *N* = 1 the earliest close comes two cycles after
the start flit was at the framing stage, and ``open_forwarded`` holds the
packet's lookup outcome from the third cycle, so the ``ERR_PACKETS`` event
``err_event`` is ``closed`` and ``open_forwarded``, both registers.

The count is cleared from the framing stage's registered valid and never from
the ``rx_valid`` pins. The pins arrive late in the cycle, and they start seven
of the ten worst setup paths of release 2.0. A clear taken from them would
put a new load and gate on those paths and rerouted nets beside them. The
registered valid is judged at the same stage as the framing rules, so the
close is ordered exactly with the port's flits, and a flit that is still
on the pins at the close reaches the stage after it and is dropped as a
stray. The interface states that order.

The time-out's ``ERR_PACKETS`` event enters ``fwd_stats`` as an event of its
own at the counter's gate enable, and it never enters the ingress error
logic behind ``stat_err_packet``. That cone holds the CRC check, whose path
into ``stat_err_packet`` is the worst endpoint of release 2.0 (+0.189 ns,
+0.040 ns with the fill). Joining the close into ``err_counted`` would change
a gate and reroute a net on that path, while the OR at the enable is one gate
behind two registers on the counters' own gate path.

15.3 Joins
----------

The change enters existing logic at the registers and enables listed below
and nowhere else. Each join adds one term to the D input or the enable of an
existing register, and the names of release 2.0 are kept.

====================  ===================================  =============================================  ==========================================
Unit                  Existing register or enable          New term                                       Reason
====================  ===================================  =============================================  ==========================================
``fwd_ingress``       ``packet_open``                      ``else if (timeout_close) packet_open <=       the port's framing state closes, so the
                                                           1'b0`` after the ``in_valid`` branch           flits that follow are strays
``fwd_ingress_fifo``  ``desc_closed`` and ``desc_abort``   ``cut = (wr_abort | timeout_close) &           the open descriptor is closed with abort,
                      of each descriptor, through          (desc_open == n)``                             so the readers append the end flit and
                      ``cut``                                                                             release the egress ports
``fwd_stats``         gate enable of ``ERR_PACKETS``       ``err_packet | timeout_err``                   the time-out's own event, outside the CRC
                      (``count_event`` of the ERR group)                                                  path into ``stat_err_packet``
``fwd_apb``           ``CTRL`` write, the load condition   new register ``timeout`` from                  ``TIMEOUT`` is written with the enable
                      of ``enable``                        ``table_wdata[15:8]``                          bits
``fwd_apb``           ``register_value`` for               ``{timeout, 5'b0, enable}`` in place of        ``TIMEOUT`` reads back
                      ``ctrl_hit``                         ``enable``
====================  ===================================  =============================================  ==========================================

The other new connections only read existing signals. ``fwd_ingress`` gives
``in_valid``, ``packet_open`` and ``open_forwarded`` out as ``frame_valid``,
``frame_open`` and ``open_forwarded``, and ``fwd_ingress_fifo`` gives
``credit_held``, which is ``outstanding`` compared with 0. Nothing else of
``fwd_ingress`` changes, and in particular ``wr_abort``, ``close_open_err``,
``err_counted`` and ``stat_err_packet`` stay as they are. A close always
falls in a cycle without a flit at the framing stage, so ``wr_valid`` is 0
and the descriptor's allocate and append branches, which come first, are
idle when ``cut`` acts.

The two ``ERR_PACKETS`` events of a port never meet in one cycle, so the OR
never loses a count. ``timeout_err`` is high in cycle *c* + 1 only after a
close in cycle *c*. That close needs ``close_request`` in cycle *c*, which is
registered from a cycle *c* - 1 in which the count was not cleared, so no
flit was at the framing stage in cycles *c* - 1 and *c*, and a packet was
open in cycle *c* - 1. ``stat_err_packet`` is high in cycle *c* + 1 only if
``err_counted`` was 1 in cycle *c*. Every term of ``err_counted`` needs
either ``close_open_err`` in cycle *c*, which needs a flit at the framing
stage, or a header due with ``closed_err_2`` set. ``closed_err_2`` in cycle
*c* needs ``close_open_err`` in cycle *c* - 1, which again needs a flit, or a
single-flit packet closed with ``err`` at the framing stage in cycle *c* - 2.
That packet would leave no packet open in cycle *c* - 1. Neither case is
possible, and an assertion in ``fwd_stats`` checks this in every testbench
run.

15.4 Build
----------

The flow builds the time-out with the rest of the RTL in one run, from
synthesis to the GDS. Its 46 flops are scan flops like every other
core register, on the ``clk`` chains that scan insertion stitches, and
clocked from the ungated ``clk`` tree. Release 2.1 added the same logic as a
functional ECO on the release 2.0 database. That ECO is built at commit
``a4af987`` (``make timeout-final``), and its patch, change list and scripts
remain in ``eco/``.

15.5 Spare cells
----------------

The route stage places groups of spare cells after its repairs, so that a
later fix of the logic can be made in the metal layers alone. A group holds
two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, one
``sg13g2_buf_2``, one ``sg13g2_mux2_2``, one ``sg13g2_a21oi_2``, one
``sg13g2_o21ai_1``, one ``sg13g2_xor2_1`` (both approved only at drive 1),
one ``sg13g2_dfrbpq_1`` and three ``sg13g2_tielo``: 15 cells, 196.0 um2.
The ties hold every input low but the flop's clock, eight pins at most on
each, so that no tie net passes the fanout limit, and every other output is
open. The flop's data and reset are tied, so its output stays 0. Its clock
pin is on the nearest leaf buffer of the ``clk`` tree that is reached from
the ``clk`` pin through buffers alone and drives fewer than eight sinks, so
neither a gate copy nor a ``pclk`` or macro leaf is used. A flop with its
clock tied would be a register clocked in no mode, which the sign-off counts
as unconstrained, and a spare flop taken later would then need a clock wire
from the tree in metal alone, from a leaf that has room. The clock pin costs
only that pin's internal power.

The count follows from the room under the 52% utilization limit after the
route stage's repairs, less a reserve of 4,500 um2 for the antenna diodes of
that stage and the hold buffers and sizing of the later stages, divided by
the area of a group::

    groups = floor((0.52 x core - cells - macros - 4,500 um2) / 196.0 um2)

The core is cut into equal tiles of at most 1.25:1 with a group at each
tile's centre. A centre over a macro or its keep-out moves to the nearest
row stretch where a group fits, and the group is dropped if that is farther
than half the shorter side of a tile. Of the tilings that keep at most the
budget, the one with the most groups is taken. The cells are legalized into
free sites with every other cell locked, and stay locked in the later
stages. The names, places, check and the procedure of a metal-only change
are in the Mattole-FWD Integration Notes, section 10. In release 2.3 the
room is 21,015 um2, the budget 84 groups, and 84 groups stand on 12 x 7
tiles of 198.2 x 212.2 um. In release 2.4 the antenna diodes of section 9.4
(14,338 um2) are placed before the groups: the room is 5,789 um2, the
budget 6 groups, and 6 groups stand on 3 x 2 tiles of 792.6 x 742.8 um, so
a logic cell can lie up to 1,139 um from a spare of each type (run 23).
