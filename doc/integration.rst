=============================
Mattole-FWD Integration Notes
=============================

1. Block
========

Mattole-FWD is delivered as one flat hard block, ``mattole_fwd``, built in
IHP SG13G2 on the approved cell list with nine SRAM macros. It forwards
128-bit flits between the link layer and the local video bridge on the core
clock ``clk`` (133 MHz), and is programmed over APB on ``pclk`` (50 MHz),
which is asynchronous to ``clk``. The 828 link and credit pins lie on the
south edge in the link layer's bus order, and the 105 clock, reset, APB and
scan pins on the west edge. The block routes on Metal1 to TopMetal1 and
leaves TopMetal2 to the chip.

This is release 1.2 of the block, built from the inputs of commit
``d9bb55c`` and signed off in run 13 (section 10). Release 1.2 is release
1.1 with a second ECO on its database (stage ``eco2``), which adds setup
margin at the slow corner for the capacitance of the block's own fill
(section 3.4). The script ``eco/setup_margin.tcl`` applies the committed
change list ``eco/setup_margin.changes``. It sizes up 59 drivers, each of
which grows into the fill beside it, and takes 69 fill cells. Registers
grow only to the right, so that no clock pin moves, and 17 logic cells
slide left by 0.48 to 1.92 um within their rows. No cell is added or
removed. The stage routes 129 nets again, and the frozen check of the
sign-off counts 165 nets as rerouted.

Release 1.1 (commit ``91bc9ee``, run 09, signed off again in run 12) is
release 1.0 (commit ``6a27a4e``, run 08) with an ECO on the final database
that keeps a fast-corner hold margin of at least 0.020 ns at every
endpoint, and with density fill on Activ and Metal1 to Metal5 in the GDS.
No cell of release 1.0 moved in that ECO. The pins, pin order, outline,
clock tree and logic of release 1.2 are those of releases 1.1 and 1.0. The
items still open are listed in section 10.

The behaviour at the pins is specified in the Mattole-FWD Interface, and the
structure, floorplan and clocking in the Mattole-FWD Specification.

2. Views
========

``make views`` writes the hand-off views of the database of release 1.2
(``build/mattole_fwd/eco2``) into ``build/mattole_fwd/views``. The files
are listed below.

================================  ========================================  ==========================
File                              Content                                   Used for
================================  ========================================  ==========================
``mattole_fwd.gds``               routed layout with cells and macros       chip assembly, DRC, LVS
                                  merged, Activ fill and metal fill up
                                  to TopMetal1
``mattole_fwd.lef``               abstract: outline, signal pins, ``VDD``   chip floorplan and routing
                                  and ``VSS`` straps, obstructions on
                                  Metal1 to TopMetal1
``mattole_fwd.v``                 netlist without supplies, fill and tie    chip timing, simulation,
                                  cells included                            approved-list check
``mattole_fwd.pg.v``              netlist with supply connections           LVS
``mattole_fwd.func.sdc``          ``func`` constraints, every command       timing of the block on
                                  evaluated                                 its netlist
``mattole_fwd.shift.sdc``         ``shift`` constraints, every command      timing of the block in
                                  evaluated                                 scan shift
``mattole_fwd.slow.spef``         parasitics, capacitance 12% above the     timing of the block at
                                  kit's nominal extraction                  the slow corner
``mattole_fwd.fast.spef``         parasitics, capacitance 12% below         timing of the block at
                                  nominal                                   the fast corner
``mattole_fwd_slow.lib``          timing model, ``func``, 1.08 V, 125 C     chip timing, setup
``mattole_fwd_fast.lib``          timing model, ``func``, 1.32 V, -40 C     chip timing, hold
                                  (macros at -55 C, the kit's fast view)
``mattole_fwd.pin_order.txt``     edge and pin, south edge west to east,    chip pin planning
                                  then west edge south to north
``mattole_fwd.slow.clocks.rpt``   mean arrival, insertion delay and skew    chip clock tree
``mattole_fwd.fast.clocks.rpt``   of each clock (section 4)                 (section 4)
================================  ========================================  ==========================

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because with both corners loaded the fast model would carry
slow delays. The models are written from the ``func`` constraints without
``set_driving_cell``. Otherwise each arc from an input, the clock pins'
included, would contain the driver that the block's constraints assume, and
the chip would add its own driver again, which shortens the hold times that
the model gives. The clock pins get an ideal edge of 0.15 ns (section 4.1)
in place of the driver. The models contain no OCV derate and no port budget,
so the chip applies its own.

Both SDC files are written by the timer from the committed constraints, with
``test_mode`` and ``scan_en`` held by case analysis as in sign-off. They no
longer depend on the sign-off library that the committed constraints read.
Each port budget names a register clock pin of the netlist as its reference
(section 5), so the SDC is read together with ``mattole_fwd.v``.

Figures read from the timing models or the abstract are estimates of the
block. The netlist with its SPEF and SDC gives the block's own timing. The
pin order file is generated by ``scripts/pin_order.py`` from the top-level
ports of the RTL, the script that also gives the floorplan its pin order.

The views of release 1.2 were written in run 13. Their abstract, pin order
file and both SDC files are identical to those of release 1.1 in run 12.
The netlists, parasitics and timing models change with the ECO.

The sizes of the netlists are listed below, so that the chip can size its
flat jobs. They were taken from the build of run 13. The synthesized
netlist is counted as the sign-off command counts it (``logic_cells`` and
``synth_cells``). The final netlist of release 1.2 was counted by cell name
in the DEF and the netlist of the ``eco2`` stage, which agree, and the
floorplan check of run 13 counts the same 69,901 standard cells in its
database. Fill cells are the kit's ``sg13g2_fill_1`` to ``sg13g2_fill_8``.

=================================  ========  ================================================
Netlist and count                  Cells     Contents
=================================  ========  ================================================
synthesized, logic cells           48,681    standard cells without buffers and tie cells,
                                             no macros (the synthesis report's 48,692
                                             includes the 9 macros and the 2 tie cells)
synthesized, all instances         102,892   standard cells with the buffers that the
                                             mapper inserts, no macros
final, without fill                69,910    69,901 standard cells, with the clock tree,
                                             repair and hold buffers, tie cells and antenna
                                             diodes, and the 9 macros
final, with fill                   228,154   the instances above and 158,244 fill cells
=================================  ========  ================================================

The ECO of release 1.2 took 69 fill cells and placed 89 fill cells in the
sites left free (run 13). The final netlist with fill therefore holds
20 instances more than the 228,134 of release 1.1.

3. Supplies and layers
======================

3.1 Layers
----------

The use of each metal layer is listed below. The abstract blocks Metal1 to
TopMetal1 over the whole block, so the chip can route across it only on
TopMetal2.

============  ====================================================================
Layer         Use in the block
============  ====================================================================
Metal1        cell rails, 0.44 um wide, and cell pins
Metal2        signals, south-edge pins (0.2 x 1.0 um)
Metal3        signals, west-edge pins (1.0 x 0.2 um)
Metal4        signals, supply pins of the SRAM macros
Metal5        signals, supply straps over the SRAM macros, 1.8 um wide at a 16 um
              pitch
TopMetal1     signals, ``VDD`` and ``VSS`` straps, which are the block's supply pins
TopMetal2     not used, and left without fill for the chip
============  ====================================================================

The kit's density deck judges a die. TopMetal2 density is therefore the
chip's, and the chip's straps and fill over the block must meet the die's
minimum of 25% there, since the block draws nothing on TopMetal2. The
block fills Activ and Metal1 to Metal5 in its GDS. The densities of its
own layers are measured by the kit's deck on the GDS of each release, in a
sign-off configuration of their own, after the sign-off. For release 1.2
this is ``signoff/mattole_fwd_eco2_density.toml``, and the densities that
the deck read in run 13 are listed below. Every rule of the block's own
layers passed, and only the die-wide TopMetal2 minimum stays open, as a
pending item.

============  ==========  ====================================
Layer         Density     Rule of the kit's deck
============  ==========  ====================================
Activ         36.21%      35% to 55%
GatPoly       24.37%      at least 15%
Metal1        44.99%      35% to 60%
Metal2        40.45%      35% to 60%
Metal3        39.57%      35% to 60%
Metal4        43.95%      35% to 60%
Metal5        42.55%      35% to 60%
TopMetal1     36.25%      25% to 70%
TopMetal2     0.00%       25% to 70%, the chip's, pending
============  ==========  ====================================

3.2 Supplies
------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at the
slow corner and 1.32 V at the fast one). The SRAM pins ``VDD!`` and
``VDDARRAY!`` are on ``VDD`` and ``VSS!`` on ``VSS``. Nothing in the block
switches or isolates a supply.

The supply pins are the TopMetal1 straps of the block's grid. Each strap is
2.2 um wide and runs the whole height of the block. ``VDD`` and ``VSS``
straps alternate 75.6 um apart, so each net repeats every 151.2 um. Their
exact positions are in the abstract. The straps feed the Metal1 rails through
via stacks and the Metal5 straps over the macros directly.

3.3 Static drop and feed
------------------------

The specification allows a static drop of 3% per rail (36 mV at 1.2 V) for
the block and the chip together, because their drops add. The budget is
shared out as listed below, and the two shares meet where the chip's
TopMetal2 lines cross the block's TopMetal1 straps. The block's share is
the static-drop limit of its sign-off.

==========================================  ==============  ==============
Part of the supply path                     Share           Per rail
==========================================  ==============  ==============
chip: supply pads to the crossings          2%              24 mV
block: crossings to the cells               1%              12 mV
==========================================  ==============  ==============

The chip's TopMetal2 straps of both nets must run east to west across the
block and cross every block strap of their net at most 200 um apart, with
TopVia2 cuts at each such crossing. The block's drop is signed off with the
block fed only at such points, on the centre line of every strap. The
``VDD`` points lie at y = 11.34 um + k x 200 um and the ``VSS`` points
100 um north of them (k = 0 to 7, from the block's south-west corner), as
listed in ``signoff/mattole_fwd_eco1.power.toml``, which the sign-off of
release 1.2 includes as well.

The drop of the block is listed below for two cases. The first is the case
of the sign-off. The second, the slow corner with a vectorless activity of
0.2, is the case that a chip's static analysis commonly takes. The current
of each rail is the power divided by the corner's supply voltage, and each
drop is that of the worst cell, as a share of the same voltage.

========================  ===================================  ===================================
Figure                    Typical corner, workload             Slow corner, vectorless
========================  ===================================  ===================================
corner                    typical, 1.2 V, 25 C                 slow, 1.08 V, 125 C
activity                  workload run of the testbench        vectorless, 0.2
power                     120.18 mW                            422 mW
current per rail          100.2 mA                             391 mA
feed                      TopMetal2 crossings 200 um apart     every strap along its whole length
analysis                  sign-off command, ECO database       flow's analyzer with the kit's
                          of release 1.1                       resistances, final database of
                                                               release 1.0
run                       09                                   09
drop on ``VDD``           0.241% (2.89 mV)                     3.42% (36.9 mV)
drop on ``VSS``           0.234% (2.81 mV)                     not analysed
========================  ===================================  ===================================

In the first case the sign-offs of release 1.1 in run 12 and of release 1.2
in run 13 gave the same 0.241% (2.89 mV) on the worse rail.

The block's share of 1% is held to the first case, the typical corner with
the workload's activity and the feed at the crossings, where the drop is
under a quarter of the share. Its worst cells are ``clk`` tree buffers in
the macro columns, so the drop is set by the rails and via stacks rather
than by the straps. With every strap held at the supply along its whole
length, the sign-off of release 1.0 in run 08 gave 0.230% (2.76 mV) on
``VDD`` and 0.219% (2.63 mV) on ``VSS`` at the same corner and activity.

In the second case the block's own drop on ``VDD`` is 3.42%, above the
whole budget of 3%. Its worst cell lies in the south band, where that
activity puts most of the power into the pin and checksum logic. The
analyzer feeds a net at its pins, the whole straps, so this figure leaves
out the sag between crossings. A chip whose static analysis takes this
case must budget that drop for the block, or feed the block more densely
than the crossings above. How far a denser feed would lower the drop has
not been analysed, and neither has ``VSS`` in this case.

The chip's own drop is counted to the crossings, with its TopVia2 cuts
included, and must stay within its 24 mV.

A strap that is fed only at crossings *s* apart sags by
*i* x *r* x *s*\ :sup:`2` / 8 between them, where *r* is 9.5 ohm/mm
(TopMetal1 at 0.021 ohm per square, 2.2 um wide) and *i* the current per mm
of strap. With 124.8 mW over 16 straps of each net, 1.5 mm long, *i* is
about 4.3 mA/mm, and the added drop follows as listed below. These figures
are estimates, taken at the 124.8 mW of the workload run on the final
database of run 05, which run 06 made.

==========================================  ==============================
Feed of each strap                          Added drop (estimate)
==========================================  ==============================
TopMetal2 crossings 200 um apart            0.2 mV (0.02%)
TopMetal2 crossings 400 um apart            0.8 mV (0.07%)
only at the north and south ends            11.5 mV (1.0%)
one TopVia2 cut (2.2 ohm) at a crossing     1.9 mV (0.16%) at 200 um
four TopVia2 cuts at a crossing             0.5 mV (0.04%) at 200 um
==========================================  ==============================

3.4 Fill and setup margin
-------------------------

The block's fill is not in its own sign-off extraction, and the SPEF of
the views does not contain it. The Activ and metal fill that
``eco/fill.py`` adds lies in the GDS alone, and the flow's metal fill lies
in the database as fill objects, which the extractor skips. The chip's
extraction of the whole GDS will see both, and will give the block less
setup slack at the slow corner than its sign-off does.

``make fill-parasitics`` draws the GDS fill and the flow's metal fill into
a copy of the database as grounded shapes and extracts it as sign-off
does. Without the added shapes, this extraction equals the sign-off SPEF
on all 70,440 nets. The slow-corner setup slack on each set of parasitics
is listed below, for release 1.1 on the build of run 12 and for release
1.2 in run 13. Both were made after the sign-off and outside it.

============================================  =================  ===========  ===========
Parasitics at the slow corner                 Added capacitance  Release 1.1  Release 1.2
============================================  =================  ===========  ===========
sign-off extraction                           none               +0.028 ns    +0.306 ns
with the GDS fill                             +8.95%             -0.234 ns    +0.154 ns
with the GDS fill and the flow's metal fill   +12.91%            -0.302 ns    +0.062 ns
============================================  =================  ===========  ===========

With both fills, release 1.2 keeps +0.062 ns of setup at the slow corner,
at ``g_ingress[1].u_ingress.stat_err_packet_reg/D``. This is the margin
that remains for the chip's extraction of the block's fill. Grounded fill
bounds floating fill from above. The Activ fill is left out, because
Activ has no routing layer in the database, and the chip's own TopMetal2
straps and fill over the block are not in these figures either. The
figures rest on the kit's pattern-rule extraction, not on a field solver.
Fast-corner hold improves with the fill, to +0.043 ns against +0.039 ns
without it.

``make wire-cap-margin`` scales every capacitance of the sign-off SPEF by
one factor and times the block again. Its slow-corner setup slack is
listed below for the same two builds, with the number of failing
endpoints where the slack is negative.

======  ==============================  ==============================
Factor  Release 1.1                     Release 1.2
======  ==============================  ==============================
1.00    +0.028 ns                       +0.306 ns
1.02    -0.033 ns, 2 endpoints          +0.268 ns
1.05    -0.124 ns, 40 endpoints         +0.210 ns
1.10    -0.277 ns, 130 endpoints        +0.085 ns
======  ==============================  ==============================

Fast-corner hold rises with the factor in both releases (+0.041 ns at
1.10 in release 1.2).

4. Clocks
=========

``clk`` and ``pclk`` enter on the west edge, and each has its own tree inside
the block, built from approved buffers and inverters of drive 2 or more and
the clock gates. The chip sees the insertion delay inside the timing models'
arcs and must not add it again.

4.1 Clock pins
--------------

The chip's own clock buffer drives each clock pin. Its load is the input of
the first tree cell, a ``sg13g2_buf_16`` in both trees, and the wire from the
pin to that cell, as listed below for the database of release 1.2 in the
own checks of run 13. Release 1.1 gave the same figures in run 09. The wire
capacitance is that of the sign-off extraction, which is 12% above the kit's
nominal extraction at the slow corner and 12% below it at the fast one.

========  ======  ===============  ========  ========
Pin       Corner  First tree cell  Wire      Total
========  ======  ===============  ========  ========
``clk``   slow    16.2 fF          78.4 fF   94.6 fF
``clk``   fast    18.6 fF          61.6 fF   80.2 fF
``pclk``  slow    16.2 fF          57.0 fF   73.2 fF
``pclk``  fast    18.6 fF          44.8 fF   63.4 fF
========  ======  ===============  ========  ========

The chip must deliver each clock edge at the pin with a transition (20% to
80%) of 0.10 to 0.20 ns. The figures of section 4.2 are timed at 0.15 ns,
and across this range each of them moves by at most 24 ps at the slow corner
and 14 ps at the fast one, later for a slower edge. Above 0.20 ns the table
no longer holds, and the chip's flat timing of the netlist must give the
arrivals. The block's own slew limits hold far beyond that. The first tree
cell accepts up to 2.507 ns at its input in the kit's Liberty, and the pin
wire adds about 0.03 ns to the pin's transition. The slew at the register
clock pins (at most 69 ps at the slow corner, against the specification's
150 ps at the typical corner) and at the SRAM clock pins (at most 165 ps,
against the macros' 595 ps) does not change with the pin's transition.

4.2 Insertion delay
-------------------

The insertion delays of release 1.2 are listed below. They are timed by
``scripts/clock_tree.tcl`` on the ``eco2`` database in the own checks of run
13, with the parasitics that its sign-off run extracted for each corner. The
ECO of release 1.2 left the clock tree as it was, which the frozen check of
its sign-off confirmed, and resized nine registers to ``sg13g2_sdfrbpq_2``.
Their clock pin has the same shape, offset and capacitance in the kit's LEF
and Liberty as that of ``sg13g2_sdfrbpq_1``. The figures of release 1.1 in
run 09 differ from these by at most 1 ps, and release 1.0 gave those of
release 1.1 within 1 ps. Each is counted from an ideal rising edge at the
clock pin with a transition of 0.15 ns and no driving cell, which is what
the chip's flat timing sees when its own buffer drives the pin. The block's
sign-off constraints drive the clock pins with ``sg13g2_buf_2`` instead
(section 5), which would add about 0.26 ns to the ``clk`` mean at the slow
corner. The first arrival takes the early 5% derate and the last arrival the
late one. The mean counts each sink at the midpoint of its early and late
arrival, and the register mean is the one that the port budgets count from
(section 5). The SRAM clock pins are listed separately, because they are
tapped three tree buffers ahead of their capture registers on purpose.

========  ======  =================  ========  ========  ========  ========
Clock     Corner  Sinks              First     Last      Mean      Skew
========  ======  =================  ========  ========  ========  ========
``clk``   slow    7,620 registers    1.664 ns  2.173 ns  1.923 ns  0.509 ns
``clk``   slow    9 SRAM clock pins  1.415 ns  1.593 ns  1.507 ns  0.178 ns
``clk``   fast    7,620 registers    0.767 ns  1.028 ns  0.895 ns  0.261 ns
``clk``   fast    9 SRAM clock pins  0.678 ns  0.765 ns  0.720 ns  0.086 ns
``pclk``  slow    60 registers       0.429 ns  0.480 ns  0.455 ns  0.051 ns
``pclk``  fast    60 registers       0.210 ns  0.237 ns  0.224 ns  0.028 ns
========  ======  =================  ========  ========  ========  ========

An sta session on the views' netlist and parasitics of run 08, with the
same edge and derates, gave the same first and last arrivals and register
means to within 1 ps. The views' clock reports (``mattole_fwd.slow.clocks.rpt``
and ``mattole_fwd.fast.clocks.rpt``) are written from the same 0.15 ns edge.

5. Port timing
==============

The port budgets of the specification count from the mean arrival of the
clock at the block's registers, not from the clock pin. The chip's registers
that drive or capture a port must therefore be clocked at the same instant,
which is the chip's arrival at the block's clock pin plus the mean arrival of
section 4, or the chip must add the difference to the budget. Sign-off holds
every register on a port path within 500 ps of that mean.

The budgets of the ``func`` mode are listed below as the time that the
outside takes from the clock edge, with the minimum in parentheses. The
block has the rest of the period, less 0.25 ns of setup uncertainty.

=============================================  ======  ============  ============
Ports                                          Clock   Input delay   Output delay
=============================================  ======  ============  ============
``up_rx_*``, ``dn_tx_*``                       clk     3.0 (0.0) ns  3.4 (0.0) ns
``byp_rx_*``, ``byp_tx_*``                     clk     3.4 (0.0) ns  3.4 (0.0) ns
``loc_rx_*``, ``loc_tx_*``                     clk     3.8 (0.0) ns  3.8 (0.0) ns
APB: ``psel``, ``penable``, ``pwrite``,        pclk    8.0 (0.0) ns  8.0 (0.0) ns
``paddr``, ``pwdata``, ``prdata``,
``pready``, ``pslverr``
``scan_in[0:7]``, ``scan_out[0:7]``            clk     3.8 (0.0) ns  3.8 (0.0) ns
``scan_in[8]``, ``scan_out[8]``                pclk    8.0 (0.0) ns  8.0 (0.0) ns
=============================================  ======  ============  ============

Every input is driven by ``sg13g2_buf_2``, clocks and resets included, and
every output drives 20 fF. ``test_mode`` and ``scan_en`` are held at 0.
``rst_n`` and ``presetn`` are asynchronous. Each is bounded to one period of
each clock into the reset synchronizers and has no hold check. In the
``shift`` mode every port has 10 ns of the 40 ns period on each side, on its
chain's clock. Setup uncertainty is 0.25 ns and hold uncertainty 50 ps in
both modes.

A minimum delay of 0 ns means that the chip's data may change at the clock
edge itself, and the block's hold is checked against that. The timing models
give the hold times at the clock pin, which already contain the insertion
delay.

6. Resets and start-up
======================

``rst_n`` resets the core and ``presetn`` the APB slave, each asserted
asynchronously and released through synchronizers inside the block. Each
must be held low for at least three ``pclk`` cycles (60 ns). The rules for
the link partners and the APB master are listed below (Mattole-FWD
Interface, sections 4.2 and 7).

==============================  ================================================
Event                           Rule
==============================  ================================================
``rst_n`` low                   Every link output of the block is 0, ``credit``
                                and ``valid`` included. Flits and credits that
                                arrive are discarded.
link partners                   The link layer and the video bridge are reset
                                with ``rst_n``, so that neither end keeps
                                credits or a half packet that the other has
                                lost. Every sender must be out of reset 16
                                ``clk`` cycles after ``rst_n`` rises.
first credit to the block       A partner that receives from the block waits at
                                least 16 ``clk`` cycles after ``rst_n`` rises
                                before its first ``credit`` pulse. The block
                                counts every pulse from then on.
first credit from the block     None until software sets the port's enable
                                bit, so no flit may reach the block earlier.
core reset alone                FIFOs, buffers, credit counts, counters and
                                enable bits are cleared, packets in flight are
                                lost, and the tables are kept. APB accesses to
                                the core end with ``pslverr`` while it lasts.
APB reset alone                 Forwarding goes on untouched. The APB master is
                                reset with ``presetn``, and an access in
                                progress is abandoned without a response.
first APB access                After ``presetn`` rises, an access is held
                                until the slave has left reset and is then
                                performed. After ``rst_n`` rises, an access
                                that starts within 8 ``pclk`` cycles may end
                                with ``pslverr`` and no effect.
==============================  ================================================

7. Programming order
====================

Software brings the block into operation in the order below. The tables
power up with random contents and are not reset.

1. Release ``presetn`` and ``rst_n`` and wait 8 ``pclk`` cycles, or repeat
   any access that ends with ``pslverr``.
2. Write every table entry that a stream can use (``TABLE_UP``,
   ``TABLE_LOC``, ``TABLE_BYP``, word accesses with ``paddr[1:0]`` at 0).
3. Set the enable bit of each ingress port in ``CTRL`` once its sender is out
   of reset. The port then gives its sender 16 credits.
4. Change entries in operation as needed. A start flit that arrives during
   the write sees the old or the new entry, never a mixture.
5. After a core reset alone, repeat any table write that ended with
   ``pslverr`` and set the enable bits again. The tables keep their contents.

Clearing an enable bit stops new credits only, and flits on credits already
issued are still forwarded.

8. Test pins and modes
======================

The block has two modes, listed below. Only these two are constrained and
signed off.

=======  =============  ===========  ============  ============
Mode     ``test_mode``  ``scan_en``  ``clk``       ``pclk``
=======  =============  ===========  ============  ============
func     0              0            7.5 ns        20 ns, async
shift    1              1            40 ns         40 ns
=======  =============  ===========  ============  ============

In operation ``test_mode`` and ``scan_en`` must be tied or held low. In
``shift`` the resets come straight from the ``rst_n`` and ``presetn`` pins,
the clock gates are open, and each chain shifts one bit per clock from
``scan_in[n]`` to ``scan_out[n]``. The chains are stitched by location after
placement. Their lengths, the same from run 06 to the scan check of run 13,
are listed below. The flow writes the order of each chain, position 0 next
to ``scan_in``, to ``build/mattole_fwd/gplace/scan_chains.txt``.

=======  ========  ============  =====================================
Chain    Clock     Flops         Content
=======  ========  ============  =====================================
0 to 7   ``clk``   952 or 953    core registers, 7,620 in all
8        ``pclk``  60            APB slave and the APB half of the
                                 crossing
Total              7,680
=======  ========  ============  =====================================

No chain ends on the first stage of a synchronizer.

9. Approved cell list
=====================

The approved list is derived from the installed kit, not kept as a copy. The
script reads the kit's slow Liberty, its cell LEF and the platform's
don't-use list (by default from ``$FLOW_HOME/platforms/ihp-sg13g2``) and
writes ``approved.txt``, ``dont_use.txt`` and ``clock_buffers.txt``.
A netlist is checked against the same rules, and the check names every
instance that breaks them and exits with an error::

    python3 scripts/approved_cells.py derive --out build/cells
    python3 scripts/approved_cells.py check build/mattole_fwd/views/mattole_fwd.v

With ``--def`` the check also counts the nets that a DEF marks as clock nets.
It is run from the repository, because it takes the clock ports and the
macros from the design description. The cells that the list excludes are
listed below.

======================================  ===========================================
Excluded                                Cells of the kit
======================================  ===========================================
four-input NAND, NOR, AOI and OAI       ``sg13g2_nand4_1``, ``sg13g2_nor4_1``,
                                        ``sg13g2_nor4_2``, ``sg13g2_a22oi_1``
delay cells                             ``sg13g2_dlygate4sd1_1``,
                                        ``sg13g2_dlygate4sd2_1``,
                                        ``sg13g2_dlygate4sd3_1``
latches other than the clock gate       ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``,
                                        ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,
                                        ``sg13g2_dllrq_1``, ``sg13g2_lgcp_1``
drive-1 cells on clock nets             every drive-1 cell, except the clock gate
                                        ``sg13g2_slgcp_1``, which the kit has only
                                        at drive 1
======================================  ===========================================

Fill, tie and antenna cells are on the list. Of the 84 cells of the kit 71
are approved. Six of those are kept out of synthesis and repair as well:
the decap cells, which break Metal1 spacing when placed after routing, the
clock gate, which is placed only through its wrapper, and three cells that
the kit or the platform marks as don't-use.

10. Sign-off and open items
===========================

Release 1.2 was signed off in run 13 from a clean checkout of
``d9bb55c``. Its build started from a copy of run 12's stages from
synthesis to ``eco1``, which make found unchanged, so the run built
``eco2`` and every stage after it. The sign-off of ``signoff/mattole_fwd_eco2.toml`` and its
release run both ended with SIGNOFF PASS, and every goal of the ECO was
met. The density configuration left only the TopMetal2 item open, as
pending (section 3.1), and the project's own checks all passed.

Release 1.1 was signed off again in run 12, from a clean checkout of
``02cae7b`` into an empty build folder, under the corrected limits. These
leave the kit's density deck out and hold the static drop to the block's
share of 1%. Its sign-off and its release run also ended with SIGNOFF
PASS, with every figure as in run 09. Under the earlier limits, which also
asked for the density deck, the sign-off of release 1.1 in run 09 and the
release runs of runs 10 and 11 had ended with the deck's TopMetal2 minimum
open.

The sign-off figures of release 1.2 in run 13 are listed below.

==========================================  ==========================================
Figure                                      Release 1.2 (run 13)
==========================================  ==========================================
setup, ``func``, slow corner                +0.306292 ns
setup, ``func``, typical and fast corners   +1.632614 ns, +2.251024 ns
hold, ``func``, fast corner                 +0.039035 ns
hold, ``func``, typical and slow corners    +0.074515 ns, +0.121280 ns
``shift`` mode                              setup over 26 ns, hold +0.039036 ns at the
                                            fast corner
power, typical corner, workload run         120.18 mW
static drop, worse rail, fed at the         0.241% (2.89 mV), against the share of 1%
TopMetal2 crossings
cell area                                   1,146,563 um2
placed cells                                69,901 standard cells and 9 macros
wire length                                 4,636,708 um
hold buffers                                1,370 cells, 0.87% of the cell area
utilization                                 51.6%
==========================================  ==========================================

Slew, load and fanout are within their limits, and the testbench passes on
the synthesized and the final netlist (run 13). The items below are still
open.

======================================  ==================================================
Item                                    State
======================================  ==================================================
TopMetal2 density                       The chip's (section 3.1). The block draws none,
                                        and the density configuration of each release
                                        keeps the deck's TopMetal2 item pending for
                                        that reason.
capacitance of the fill                 The block's sign-off extraction leaves its fill
                                        out. With the fill drawn as grounded shapes,
                                        setup at the slow corner keeps +0.062 ns
                                        (run 13, section 3.4). Grounded fill bounds
                                        floating fill from above, and the Activ fill is
                                        left out of that figure.
cell count                              The synthesized netlist holds 48,681 logic
                                        cells (run 13), about 1.5 times the
                                        specification's estimate of 32,000. The core
                                        is sized from the synthesized cell area
                                        (Mattole-FWD Specification, section 9.1).
surviving mutants                       Three mutants survive the testbench in the
                                        sign-off of run 13, in ``fwd_lookup``,
                                        ``fwd_ingress_fifo`` and ``fwd_apb``. Each is
                                        proved to change no output that the interface
                                        lets a user observe (Mattole-FWD
                                        Specification, section 13.4).
DRC coverage                            The SRAM macros are black boxes to DRC and LVS.
drop at the slow corner                 With a vectorless activity of 0.2 the block's
                                        own drop on ``VDD`` is 3.42% (run 09), above
                                        the whole budget of 3% (section 3.3).
======================================  ==================================================
