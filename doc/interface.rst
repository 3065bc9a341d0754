=====================
Mattole-FWD Interface
=====================

1. Design
=========

Mattole-FWD forwards packets between three ingress ports and three egress ports.
A packet is a sequence of 128-bit flits. Each ingress port checks the packet's
CRC-32, looks up its stream ID in a table of its own and stores the packet in a
FIFO of 256 flits. Every egress port named by the table entry receives a copy
with a new stream ID, a decremented hop count and a regenerated CRC-32. Both
directions of every link use credit flow control, so no flit is sent without
space for it at the receiver.

The tables, the ingress enable bits, the packet time-out and the counters are
reached over an APB slave on its own clock (``pclk``). Every other pin except
the scan pins is synchronous to the core clock (``clk``) and is sampled or
driven at its rising edge.

This document describes what is seen at the pins. The structure behind them is
given in the Mattole-FWD Specification.

2. Ports
========

2.1 Link interfaces
-------------------

The six link interfaces share one signal set and differ only in their prefix
and direction. The index of a port is used in the register map and as the bit
number of a destination mask.

=====  ==========  ==========  =============================
Index  Ingress     Egress      Partner
=====  ==========  ==========  =============================
0      ``up_rx``   ``dn_tx``   upstream and downstream links
1      ``loc_rx``  ``loc_tx``  local video bridge
2      ``byp_rx``  ``byp_tx``  bypass leg
=====  ==========  ==========  =============================

The signals of one interface are listed below. Directions are given for an
ingress interface and an egress interface. Outputs of the switch are 0 while
the core is in reset, except ``tx_data``, which is undefined.

===========  =====  =======  ======  =================================================
Signal       Width  Ingress  Egress  Meaning
===========  =====  =======  ======  =================================================
``valid``    1      in       out     a flit is present in this cycle
``sop``      1      in       out     first flit of a packet
``eop``      1      in       out     last flit of a packet
``bcnt``     5      in       out     valid bytes in the flit, 1 to 16
``err``      1      in       out     the flit, or for an end flit the packet, is in error
``data``     128    in       out     flit bytes, byte *k* in bits 8\ *k* + 7 to 8\ *k*
``credit``   1      out      in      one pulse gives space for one flit
===========  =====  =======  ======  =================================================

``sop``, ``eop``, ``bcnt``, ``err`` and ``data`` have meaning only while
``valid`` is 1. ``credit`` is a pulse that counts once in every cycle in which
it is 1, so two consecutive cycles at 1 give two credits.

2.2 Clocks, resets, APB and scan
--------------------------------

The remaining ports are listed below.

=================  =====  =========  ======  ==========================================
Port               Width  Direction  Clock   Meaning
=================  =====  =========  ======  ==========================================
``clk``            1      in                 core clock, 133 MHz
``rst_n``          1      in         async   core reset, active low
``pclk``           1      in                 APB clock, 50 MHz, asynchronous to ``clk``
``presetn``        1      in         async   APB reset, active low
``psel``           1      in         pclk    APB select
``penable``        1      in         pclk    APB access phase
``pwrite``         1      in         pclk    1 for a write
``paddr``          12     in         pclk    byte address
``pwdata``         32     in         pclk    write data
``prdata``         32     out        pclk    read data, valid while ``pready`` is 1
``pready``         1      out        pclk    ends the access phase
``pslverr``        1      out        pclk    error response, valid while ``pready`` is 1
``test_mode``      1      in         static  1 in scan shift, 0 in functional mode
``scan_en``        1      in         static  1 in scan shift, 0 in functional mode
``scan_in``        9      in         scan    chain inputs, chains 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out``       9      out        scan    chain outputs
=================  =====  =========  ======  ==========================================

The APB slave follows the APB3 protocol without ``pprot`` and ``pstrb``.
``pready`` and ``pslverr`` are 0 while the APB domain is in reset, and
``pslverr`` is 0 in every cycle in which ``pready`` is 0. ``pclk`` may be
stopped between accesses. Forwarding does not depend on it.

3. Flits and packets
====================

3.1 Packet format
-----------------

A packet is 1 to 256 flits long. Its first flit has ``sop`` set and its last
flit ``eop``, and a single-flit packet has both. Every flit except the end flit
carries 16 bytes, so its ``bcnt`` is 16 (encoded as 5'b10000). The end flit
carries 1 to 16 bytes in bytes 0 upward. Bytes above ``bcnt`` are ignored at
the ingress and undefined at the egress.

The packet's bytes are numbered from byte 0 of the first flit. They are used as
follows.

========================  ==================================================
Bytes                     Content
========================  ==================================================
0                         stream ID, the lookup index
1                         hop count
2 to *n* - 5              payload
*n* - 4 to *n* - 1        CRC-32 of bytes 0 to *n* - 5, least significant
                          byte first
========================  ==================================================

The smallest legal packet has 6 bytes. The CRC must lie wholly in the end flit,
so the end flit of a multi-flit packet carries at least 4 bytes.

3.2 CRC-32
----------

The CRC is the IEEE 802.3 CRC-32: generator 0x04C11DB7 in reflected form
(0xEDB88320), register preset to 0xFFFFFFFF, bit 0 of each byte first, byte 0
first, and the register inverted at the end. The 4 CRC bytes are the inverted
register, least significant byte first. This is the CRC computed by the common
``zlib.crc32`` function.

A packet passes the check when the register, run over every byte of the
packet including its 4 CRC bytes and not inverted, equals the residue
0xDEBB20E3.

For example, the shortest packet with stream ID 0x05 and hop count 3 is
``05 03 00 B7 A7 A5``, because the CRC of the two bytes ``05 03`` is
0xA5A7B700.

3.3 Sender rules
----------------

Every sender, the switch included, must keep these rules:

* A flit is sent only while the sender holds a credit, and it uses that credit.
* A credit pulse in cycle *t* can be used by a flit in cycle *t* + 1 at the
  earliest.
* At most one flit is sent in any two consecutive cycles (the port rate). A flit
  that follows another in the next cycle is a burst. It is accepted and stored,
  but the latency given in section 5.3 then does not hold.
* Every packet that is started is ended, with the end flit or a later start
  flit. An open packet holds its egress ports until it is closed. With
  ``TIMEOUT`` set, the switch closes a packet whose sender stops inside it
  (section 5.7), and the packet then leaves in error.
* ``bcnt`` is 16 on every flit without ``eop``, and 1 to 16 on an end flit.

The switch's egress ports keep the port rate, so a switch can feed the
ingress of the next switch in the chain. A flit sent without a credit, and a
``bcnt`` outside the rule, give an undefined result.

4. Credit flow control
======================

4.1 Ingress
-----------

The switch issues a credit on ``rx_credit`` when all of the following hold:

* the ingress enable bit of that port is set (register ``CTRL``),
* no APB access to that port's table is waiting (section 8.1),
* the FIFO entries in use plus the credits outstanding are fewer than 256,
* the packet descriptors in use plus the credits outstanding are fewer than 16.

A credit is outstanding from the cycle in which its pulse is on ``rx_credit``
up to and including the cycle in which its flit is at the framing stage, which
is the cycle after the flit is on the pins (section 5.7). In that cycle the
flit is written to the FIFO or discarded, and from the next cycle its credit is
no longer outstanding. A credit that the sender has used is therefore still
outstanding while its flit is on the pins and in the cycle after.

At most one credit is issued per cycle. A sender therefore never holds more
than 16 credits, and an enabled, idle ingress with an empty FIFO gives its
sender exactly 16 credits. A packet of 256 flits fits, because a flit that does
not start a packet frees its descriptor reservation as it arrives.

Entries are freed, and credits returned, when every destination of a packet has
read the entry, or when a flit is discarded (section 5.4).

Clearing an enable bit stops new credits. Flits that use credits already
issued are received and forwarded, and the sender keeps any credits it holds.
With ``TIMEOUT`` set, the count of a disabled port runs whatever the credits,
so a packet left open at that port is closed by the time-out (section 5.7).

4.2 Egress
----------

The switch counts the credits received on ``tx_credit`` in a counter that
holds 0 to 256. It sends a flit only while the count is at least 1, and each
flit takes one credit. Pulses beyond 256 are a protocol error and are lost.
The counter is cleared by a core reset, and pulses that arrive while the core
is in reset are discarded.

After its own reset ends, a receiver must wait at least 16 ``clk`` cycles
before its first credit pulse. The switch counts every pulse from the 16th
cycle after ``rst_n`` rises. Both ends of every link are reset together
(section 7.1).

4.3 A credit and a flit in one cycle
------------------------------------

At an ingress, a credit pulse and a flit in the same cycle are independent. The
flit uses a credit that the sender held before that cycle, and the new credit
can be used from the next cycle.

At an egress, a credit pulse in the cycle in which the switch sends a flit
adds one credit while the flit takes one. A flit sent with the last credit and
a pulse in the same cycle leave the count at 1. The switch never sends a flit
on a credit pulse of the same cycle.

5. Forwarding
=============

5.1 Lookup entry
----------------

Each ingress port has 256 entries of 32 bits, indexed by the stream ID. The
fields of an entry are listed below. The other bits are stored and read back,
and have no effect.

=======  =================  ==================================================
Bits     Field              Meaning
=======  =================  ==================================================
2:0      destination mask   bit 0 ``dn_tx``, bit 1 ``loc_tx``, bit 2 ``byp_tx``
5:4      priority           class 0 to 3, class 3 is served first
15:8     new stream ID      written to byte 0 of the forwarded packet
23:16    hop limit          upper bound of the forwarded hop count
=======  =================  ==================================================

The tables are not reset and hold random values after power-up. Software must
write every entry that can be used before it sets the port's enable bit.

5.2 Rewrite
-----------

A forwarded packet leaves every egress port in its mask with the same bytes:

* byte 0 is the new stream ID,
* byte 1 is min(hop count, hop limit) - 1,
* the CRC bytes are the CRC of the rewritten bytes 0 to *n* - 5,
* all other bytes, ``sop``, ``eop`` and ``bcnt`` are unchanged.

The packet's ``err`` state is sent on its end flit only. Every other flit
leaves with ``err`` at 0. A packet is in error when its CRC check fails, when
any of its flits arrived with ``err`` set, or when its end flit is short.
The CRC bytes of a packet in error are the regenerated CRC inverted, so that no
receiver can accept it. A short end flit is the end flit of a multi-flit packet
with ``bcnt`` below 4. Such a packet is not given a new CRC, and all of its bytes
except bytes 0 and 1 leave as they arrived.

Packets from one ingress to one egress leave in the order in which they arrived.

5.3 Latency and throughput
--------------------------

Latency is counted from the cycle in which a flit is on the ingress pins to the
cycle in which the same flit is on the egress pins. It is 12 cycles for every
flit of a packet when:

* the packet's flits arrive at the port rate,
* the FIFO holds no earlier packet,
* no other packet holds or requests its egress ports,
* each of its egress ports holds a credit for every flit,
* no flit of the port arrives 1, 3 or 5 cycles after the packet's end flit.

Such a flit delays the packet's last flits by at most 2 cycles. A multicast
packet to idle egress ports leaves on all of them in the same cycle, also
12 cycles after it arrived. The specification's limit is 14 cycles.

Each egress port sends at most one flit in any two cycles, 500 flits per 1,000
cycles. Under a sustained load at the port rate, an egress port that holds
credits delivers at least 495 flits per 1,000 cycles, as long as the head
packet of some ingress FIFO waits for it whenever it becomes free. The flits
are counted over a window that starts after the first flit has left. A
multicast packet that waits at another egress port holds the packets behind it
in its FIFO, so the ports that they feed can receive less.

5.4 Outcomes at the ingress
---------------------------

The table below gives the outcome of every case that the ingress detects, and
the counters that each one increments (section 6.4). RX, DROP, DFLIT and ERR
stand for ``RX_PACKETS``, ``DROP_PACKETS``, ``DROP_FLITS`` and ``ERR_PACKETS``
of the ingress port, and TX for ``TX_PACKETS`` of each egress port that sends
the packet. The first matching row applies.

===================================================  ===========================================  ==================
Case                                                 Seen at the egress ports                     Counters
===================================================  ===========================================  ==================
runt: ``sop``, ``eop`` and ``bcnt`` below 6          nothing                                      DROP, DFLIT
mask 0, hop count 0 or hop limit 0                   nothing                                      DROP
short end flit                                       packet with ``err``, bytes unchanged         RX, ERR, TX
                                                     except bytes 0 and 1
CRC check fails                                      packet with ``err``, CRC inverted            RX, ERR, TX
a flit arrived with ``err``                          packet with ``err``, CRC inverted            RX, ERR, TX
start flit inside an open packet                     stored flits of the open packet and the      RX, ERR, TX
                                                     appended end flit
256th flit without ``eop``                           255 stored flits and the appended end flit   RX, ERR, TX, DFLIT
time-out of an open packet (section 5.7)             stored flits of the open packet and the      RX, ERR, TX
                                                     appended end flit
flits after the 256th, up to the next start flit     nothing                                      DFLIT per flit
flit without ``sop`` and no open packet (stray)      nothing                                      DFLIT
none of the above                                    packet rewritten                             RX, TX
===================================================  ===========================================  ==================

A start flit inside an open packet closes the open packet and then starts a new
packet, which is handled by the same table. If the new start flit is a runt,
the open packet is closed and the runt is dropped. The framing rules apply
whatever the lookup result. A packet dropped by its lookup is never seen at the
egress, even when it is later cut short or timed out, and its flits are not
counted in ``DROP_FLITS`` unless the framing rules discard them (its 256th flit
and those after it).

The 256th flit of a packet without ``eop`` is discarded, and so are the flits
after it up to the next start flit, including any flit with ``eop``.

A time-out closes the open packet, so every flit that follows it up to the next
start flit is a stray and counts once in ``DROP_FLITS``. ``ERR_PACKETS`` counts
a timed-out packet only if it is forwarded, because a packet dropped by its
lookup matches the second row.

5.5 Appended end flit
---------------------

A packet that is closed without its own end flit leaves with one end flit
appended by the switch. Its fields are listed below.

========  ==========================================================
Field     Value
========  ==========================================================
``sop``   0
``eop``   1
``bcnt``  4
``err``   1
bytes     0 to 3: the inverted CRC of every byte sent for the packet,
          least significant byte first. Bytes 4 to 15 are undefined.
========  ==========================================================

Every stored flit of such a packet carries 16 bytes, so the CRC covers
16 times the number of stored flits, with the rewritten bytes 0 and 1. The
appended flit takes a credit and a read slot like any other flit, and an egress
port leaves the packet only after sending it.

5.6 Multicast
-------------

A packet whose mask has more than one bit set is sent to each of those egress
ports once, with the same bytes. Each destination reads the packet at its own
pace, so a stall at one egress port does not stop the others while the packet
is in the FIFO. The packet's entries are freed, and their credits returned,
only after every destination has read them.

5.7 Packet time-out
-------------------

Each ingress port can close a packet whose sender stops inside it, so that the
packet's egress ports are released for other traffic. The time-out *N* is set
in ``TIMEOUT`` (section 6.3) and applies to all three ports. At 0, its value
after a core reset, the time-out never closes a packet.

A flit on the ingress pins in cycle *t* is at the port's framing stage in cycle
*t* + 1, where the framing rules of section 5.4 are applied. One prescaler for
the three ports gives a tick every 256 ``clk`` cycles, and each port counts the
ticks while it has an open packet. The count is cleared in every cycle in
which any of the following holds:

* no packet is open at the port,
* a flit of the port is at the framing stage,
* the port's enable bit is 1 and no credit of the port is outstanding
  (section 4.1),
* ``TIMEOUT`` is 0.

With the enable bit at 0 the count runs whatever the credits, so a sender that
stops inside a packet after software has cleared its enable bit is closed even
when it holds no credit.

The close is taken in the cycle after the tick that brings the count to *N*.
Its cycle is counted from the reference cycle, which is the latest of the
following cycles:

* the last cycle with a flit of the port at the framing stage,
* the last cycle in which the enable bit was 1 with no credit outstanding,
* the last cycle in which ``TIMEOUT`` was 0.

The tick's phase is not seen at the pins, so the close falls within the bounds
below. The bounds hold while ``TIMEOUT`` keeps the value that it has in the
cycle after the reference. Any other write of ``TIMEOUT`` follows the write
rules at the end of this section.

========  ===========================  =====  =====  =======
Bound     Cycles after the reference   N = 1  N = 2  N = 255
========  ===========================  =====  =====  =======
earliest  (*N* - 1) x 256 + 2          2      258    65,026
latest    *N* x 256 + 1                257    513    65,281
========  ===========================  =====  =====  =======

A packet whose flits reach the framing stage at most (*N* - 1) x 256 + 2 cycles
apart is therefore never closed. A flit at the framing stage in the cycle in
which the close falls due wins over it, and a flit still on the pins in the
close cycle is handled after it (section 8.8).

The close acts as a start flit inside an open packet does (section 5.4). The
stored flits of the packet leave at each destination with the appended end flit
of section 5.5, and each egress port is released after sending it. A forwarded
packet counts once in ``ERR_PACKETS``, in the cycle after the close. The port
then has no open packet, so the flits that follow up to the next start flit are
strays (section 5.4), and a start flit after the close starts a new packet
normally.

A packet dropped by its lookup is closed in the same way. Nothing of it is
seen at the egress, ``ERR_PACKETS`` does not count it, and its stored entries
are freed with their credits returned.

While the enable bit is 1 and no credit of the port is outstanding, the count
is held at 0. This holds while the FIFO is full or all its descriptors are in
use, for example because an egress port of the packet is stalled. The next
credit is outstanding from the cycle of its pulse (section 4.1), so counting
starts in that cycle, and the cycle before the pulse is the reference.

At *N* = 1 the earliest bound lets a packet be closed after two idle cycles at
the framing stage, even when its sender answers a credit at the earliest cycle.
With the pulse in cycle *t* and a tick in cycle *t*, the close is taken in
cycle *t* + 1, in which the sender's flit is on the pins, and that flit is then
a stray. *N* = 1 is a test setting. At *N* of 2 or more the earliest close
comes 258 cycles or more after the reference. A sender of an enabled port that
keeps the sender rules is then never closed while ``TIMEOUT`` is unchanged, as
long as each of its flits is on the pins at most 256 cycles after the later of
its previous flit and the oldest credit pulse that it still holds.

A write of ``TIMEOUT`` is used from the next tick on, and the counts are kept.
A tick closes the packet when the count that it brings is *N* or more, so a
write that lowers ``TIMEOUT`` to the count already reached, or below it, closes
the packet at the next tick, and after a write that raises it the count goes on
to the new value. A write of 0 clears every count. A close that falls due in
the cycle in which that write takes effect is still taken. So is a close that
falls due in the cycle in which a write sets the port's enable bit, although
the count is cleared from then on while no credit of the port is outstanding.

6. Registers
============

6.1 APB transfers
-----------------

Every access is a 32-bit word access. An access starts with a setup phase
(``psel`` 1, ``penable`` 0) and continues with an access phase (``psel`` and
``penable`` 1) that lasts until ``pready`` is 1. ``pready`` is 1 only in the
last cycle of an access phase and 0 at every other time.

After the slave has answered an access phase, it takes no further access until
the master leaves that phase (``psel`` or ``penable`` at 0 for at least one
cycle). The edge that completes one access therefore never starts another. APB
requires a setup phase before every transfer, so a master that follows the
protocol always leaves the access phase between two accesses.

Every access passes through the crossing into the core domain and takes
several ``pclk`` cycles, so there are always wait states. An access ends within
32 ``pclk`` cycles of its setup phase, except that a table access also waits
for a lookup slot of its port (section 8.1).

6.2 Register map
----------------

The register map is listed below. ``paddr`` is a byte address, and entry *n*
of a table lies at offset 4\ *n*. Every offset that is not listed is unmapped.

=============  ====================  ======  ==========  ====================================
Offset         Name                  Access  Reset       Content
=============  ====================  ======  ==========  ====================================
0x000-0x3FC    ``TABLE_UP``          RW      none        ``up_rx`` lookup table
0x400-0x7FC    ``TABLE_LOC``         RW      none        ``loc_rx`` lookup table
0x800-0xBFC    ``TABLE_BYP``         RW      none        ``byp_rx`` lookup table
0xC00          ``CTRL``              RW      0x00000000  ingress enable bits, packet time-out
0xC04          ``STATUS``            RO      0x00000000  FIFO entries in use
0xC40          ``RX_PACKETS_UP``     RO      0x00000000  packets accepted, ``up_rx``
0xC44          ``RX_PACKETS_LOC``    RO      0x00000000  packets accepted, ``loc_rx``
0xC48          ``RX_PACKETS_BYP``    RO      0x00000000  packets accepted, ``byp_rx``
0xC50          ``DROP_PACKETS_UP``   RO      0x00000000  packets dropped, ``up_rx``
0xC54          ``DROP_PACKETS_LOC``  RO      0x00000000  packets dropped, ``loc_rx``
0xC58          ``DROP_PACKETS_BYP``  RO      0x00000000  packets dropped, ``byp_rx``
0xC60          ``DROP_FLITS_UP``     RO      0x00000000  flits discarded, ``up_rx``
0xC64          ``DROP_FLITS_LOC``    RO      0x00000000  flits discarded, ``loc_rx``
0xC68          ``DROP_FLITS_BYP``    RO      0x00000000  flits discarded, ``byp_rx``
0xC70          ``ERR_PACKETS_UP``    RO      0x00000000  packets sent in error, ``up_rx``
0xC74          ``ERR_PACKETS_LOC``   RO      0x00000000  packets sent in error, ``loc_rx``
0xC78          ``ERR_PACKETS_BYP``   RO      0x00000000  packets sent in error, ``byp_rx``
0xC80          ``TX_PACKETS_DN``     RO      0x00000000  packets sent, ``dn_tx``
0xC84          ``TX_PACKETS_LOC``    RO      0x00000000  packets sent, ``loc_tx``
0xC88          ``TX_PACKETS_BYP``    RO      0x00000000  packets sent, ``byp_tx``
=============  ====================  ======  ==========  ====================================

Reset values are those after a core reset. An APB reset alone changes no
register.

6.3 Control and status
----------------------

The fields of ``CTRL`` and ``STATUS`` are listed below. Bits not listed read 0,
and writes to them are ignored.

========  =======  ===================================================
Register  Bits     Field
========  =======  ===================================================
CTRL      0        enable ``up_rx``: the port may issue credits
CTRL      1        enable ``loc_rx``
CTRL      2        enable ``byp_rx``
CTRL      15:8     ``TIMEOUT``: packet time-out *N* of the ingress
                   ports, 0 for none (section 5.7)
STATUS    8:0      ``up_rx`` FIFO entries in use, 0 to 256
STATUS    17:9     ``loc_rx`` FIFO entries in use
STATUS    26:18    ``byp_rx`` FIFO entries in use
========  =======  ===================================================

A write of ``CTRL`` sets the enable bits and ``TIMEOUT`` together. ``TIMEOUT``
reads back as written and is reset to 0 by a core reset only.

An entry is in use from the write of its flit until it is freed. ``STATUS`` is
a sample taken during the access.

6.4 Counters
------------

The counters are 32 bits wide, wrap from 0xFFFFFFFF to 0, and are cleared by a
core reset only. Each counts the events below. Two events on one counter in
the same cycle count two.

================  ===========================================================
Counter           Event
================  ===========================================================
RX_PACKETS        a start flit passed its lookup and the packet is forwarded
DROP_PACKETS      a runt, or a packet dropped by its lookup
DROP_FLITS        a flit discarded without being stored: a runt, a stray
                  flit, the 256th flit of a packet without ``eop`` and each
                  flit after it up to the next start flit
ERR_PACKETS       a forwarded packet closed in error or without its own
                  end flit, counted once however many egress ports it goes to
TX_PACKETS        an end flit sent on the egress port, appended ones included
================  ===========================================================

A counter read while traffic flows returns a value taken during the access.

6.5 Error responses
-------------------

An access ends with ``pslverr`` at 1 in the following cases, and then has no
effect:

* the offset is unmapped,
* ``paddr[1:0]`` is not 0,
* it writes a read-only register,
* it starts while the core is in reset, except as section 7.3 gives,
* a core reset is asserted while it is in progress, except as section 8.7
  gives.

The last case is the only one in which a write may already have taken effect.
A read that ends with ``pslverr`` returns undefined data.

7. Resets
=========

7.1 Core reset alone
--------------------

``rst_n`` is asserted asynchronously and released synchronously inside the
switch. Its assertion at any time:

* drives every link output to 0 at once, ``credit`` and ``valid`` included,
* empties the FIFOs, descriptors, egress buffers and pipelines, so packets in
  flight are lost and a packet cut on an egress port is not closed,
* clears the credit counts of the egress ports, the enable bits, ``TIMEOUT``,
  the time-out's prescaler and counts, and the counters,
* discards every flit and credit that arrives while it lasts,
* ends the APB accesses to the core that are in progress as section 8.7
  gives,
* keeps the table contents.

The link partners must be reset with ``rst_n``, so that neither end keeps
credits or a half packet that the other has lost. After a core reset no
ingress issues a credit until software sets its enable bit again.

7.2 APB reset alone
-------------------

``presetn`` resets the APB slave and the crossing, and nothing else.
Forwarding, the tables, ``CTRL`` with ``TIMEOUT``, the time-out counts and the
counters are not affected. The APB master must be reset with ``presetn``, so an
access in progress is abandoned without a response. A table write that was in
progress may or may not have taken effect. ``pready`` stays 0 after the reset
until the crossing is idle.

7.3 First access after a reset
------------------------------

An APB access whose setup phase is in the first ``pclk`` cycle after
``presetn`` rises is held with ``pready`` at 0 until the slave has left reset,
and is then performed normally.

An APB access that starts fewer than 8 ``pclk`` cycles after ``rst_n`` rises
ends either with ``pslverr`` and no effect, or normally. Every access that
starts 8 ``pclk`` cycles or more after ``rst_n`` rises is performed normally.
These are cycles of ``pclk``: none passes while ``pclk`` is stopped. An
access whose setup phase is on the pins when ``pclk`` runs again after a stop
has started while the core is in reset (section 6.5) if ``rst_n`` is 0 at the
``pclk`` edge that ends that setup phase, whatever ``rst_n`` did during the
stop. If ``presetn`` also rose during the stop, that access ends either with
``pslverr`` and no effect, or normally.

Credit pulses on an egress port are counted from the 16th cycle after ``rst_n``
rises (section 4.2). After a core reset no ingress issues a credit before
software sets its enable bit, so no flit can be sent earlier.

7.4 Reset pulse width
---------------------

``rst_n`` and ``presetn`` must each be held at 0 for at least three cycles of
``pclk`` (60 ns), which covers three cycles of ``clk`` too. A shorter pulse
can reach the asynchronous flops of one clock domain and be missed by the
synchronous reset of the crossing's core half. The outcomes given in sections
7.1 to 7.3 and 8.7 are then not guaranteed.

8. Where requests meet
======================

This section gives, for every place where two requests can meet on one
resource, the outcome or the statement that the order is free.

8.1 Lookup and APB access to one table
--------------------------------------

A table is read for a lookup in the cycle in which a start flit is on the
port's pins. An APB read or write of the same table is performed in a lookup
slot, which is a cycle in which the pins carry no start flit, so the two never
use the table in the same cycle. While an APB access waits for a slot the port
issues no credit, so a slot comes at the latest when the sender has used its
credits.

A start flit that arrives after the write has ended (``pready`` at 1) is
looked up with the new entry. A start flit that arrives during the access sees
either the old or the new entry, never a mixture of both. An APB read returns
the entry as it was in its slot.

8.2 Two packets at one egress port
----------------------------------

When an egress port is free, it is granted to the waiting head packet of the
highest priority class. Within a class it is granted by round robin, with one
order per class and egress port. After a core reset that order is ``up_rx``,
``loc_rx``, ``byp_rx``. After a grant, the ingress that follows the granted one
in the order ``up_rx``, ``loc_rx``, ``byp_rx`` comes first, and the granted one
comes last. The grant holds until the end flit of the packet, or its appended
end flit, has been read, and a packet of a higher class waits for it. A packet
that is already waiting follows without a gap while its egress port holds at
least 4 credits from 8 cycles before the end flit of the packet before it, so
its first flit leaves two cycles after that end flit.

Between ingress ports the order at an egress port is set by this arbitration
and is not otherwise specified. The order from one ingress to one egress is
kept (section 5.2).

8.3 Multicast destinations at one FIFO
--------------------------------------

Destinations of one packet that wait for the same entry are served by one read.
The entry leaves on their egress ports in the same cycle when their egress
buffers hold no earlier flits, and otherwise after the flits ahead of it in
each buffer. When the destinations stand at different entries, the one
furthest behind is served first. The order in which the destinations receive
the packet is free, and each receives it whole, in order and once.

8.4 Write and read at one FIFO
------------------------------

A FIFO performs one write or one read per cycle. A write always wins, because
an ingress cannot stall its sender. A read waits in every cycle in which a
flit arrives and is made in the next free cycle. At the port rate the writes
and reads of one packet fall in different cycles. A flit of a later packet can
delay the last reads of the packet before it (section 5.3).

8.5 Counter event and APB read
------------------------------

A counter read in the cycle of an event returns the value before or after it.
The event is not lost.

8.6 Reset in mid-traffic
------------------------

A core reset in mid-traffic has the outcome given in section 7.1, whatever the
traffic. An APB reset in mid-traffic has the outcome given in section 7.2 and
forwarding continues. The first access after each reset is given in section
7.3.

8.7 APB access caught by a core reset
-------------------------------------

An access that is in progress when ``rst_n`` is asserted ends with ``pslverr``.
It is never performed later. A table write may have been performed, up to
three ``clk`` cycles after the assertion, and software must repeat it. An
access whose ``pready`` is already 1 when ``rst_n`` is asserted ends with that
response. An access whose ``pready`` rises fewer than 3 ``pclk`` cycles after
the assertion may end with its response instead of ``pslverr``, and its write
has then taken effect.

8.8 Time-out and a flit of one port
-----------------------------------

A time-out close is taken at the framing stage, in order with the port's flits.
When a flit is at the framing stage in the cycle in which a close falls due, the
flit wins. No close is taken, the flit is handled by the framing rules, and the
count is cleared, so the reference cycle of section 5.7 moves to that cycle.

A flit on the pins in the close cycle reaches the framing stage in the next
cycle, after the close. Unless it is a start flit, it is a stray and is
discarded, counted in ``DROP_FLITS`` and its credit returned. A start flit
starts a new packet normally. At the pins, a flit in the cycle before a close
falls due keeps the packet open, and a flit in the close cycle comes too late.

9. Scan
=======

There are two modes. In functional mode ``test_mode`` and ``scan_en`` are 0
and ``scan_in`` is ignored. In shift mode ``test_mode`` and ``scan_en`` are 1,
``clk`` and ``pclk`` run at 25 MHz, and the chains shift one bit per clock.
The chains are listed below.

=======  ========  ===============================================
Chain    Clock     Content
=======  ========  ===============================================
0 to 7   ``clk``   core registers
8        ``pclk``  APB registers and the APB half of the crossing
=======  ========  ===============================================

While ``test_mode`` is 1 the resets come straight from the ``rst_n`` and
``presetn`` pins. While ``scan_en`` is 1 the clock gates are open, so every
register shifts. The chain lengths are set by scan insertion and are given
in the Mattole-FWD Integration Notes.

The 46 flops of the packet time-out, ``TIMEOUT`` included, are scan flops on
the ``clk`` chains like every other core register, and are clocked from the
ungated ``clk`` tree. ``TIMEOUT`` is a ``clk`` register, so it is not on the
``pclk`` chain.
