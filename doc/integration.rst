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

These notes describe release 2.4. Release 2.4 is built by the flow in one
pass from the inputs of its own commit, from synthesis to the GDS, as
releases 2.0, 2.2 and 2.3 were. Its logic is that of release 2.3. Its
layout gives every SRAM input pin, and every input that an SRAM output
drives, an antenna diode of its own beside it (Mattole-FWD Specification,
section 9.4), because the macros' own wire joins those nets in the GDS and
the router's antenna check does not see it. The diodes take most of the
room that the spare cells of section 10 had, and the margin stage now also
sizes up the driver of a pin that misses a slew limit (section 3.4). The
views of section 2 come from the flow's final database
(``build/mattole_fwd/final``). The hand-off changes against release 2.3
are listed below.

======================  ====================================  ====================================  ========
Item                    Release 2.3                           Release 2.4                           Section
======================  ====================================  ====================================  ========
layout                  new flow run                          new flow run: every cell placed,      2
                                                              clocked and routed again
antenna diodes at the   none placed for them; the router's    2,634, one beside each of the 2,154   Spec.
SRAM macros             repair alone                          SRAM inputs and each of the 480       9.4
                                                              capture-register inputs
spare cells             84 groups on 12 x 7 tiles             6 groups on 3 x 2 tiles, the room     10
                                                              taken by the diodes
logic                   7,794 scan flops and 84 spare flops   7,794 scan flops and 6 spare flops    8
                        outside the chains                    outside the chains
timing models, SPEF,    release 2.3's                         written again from the release 2.4    2
netlists, GDS                                                 database
outline, pins, grid     core 2,377.92 x 1,485.54 um, die      unchanged                             2, 3.2
                        2,397.12 x 1,508.22 um (3.615 mm2)
======================  ====================================  ====================================  ========

Against release 2.2, release 2.3 changed the APB slave alone: an access is
decided at the second ``pclk`` edge of its access phase, so that an access
set up when ``pclk`` runs again after a stop is answered within 32 ``pclk``
cycles whatever the core reset did during the stop, and every access takes
one ``pclk`` cycle more (Mattole-FWD Specification, section 7.2;
Mattole-FWD Interface, sections 6.1 and 7.3).

Release 2.4 is signed off under ``signoff/mattole_fwd.toml`` (section 11),
whose goals are those of releases 2.0 to 2.3: at most 100 mW at the
typical corner over the workload run, setup slack of at least +0.050 ns
and hold slack of at least +0.020 ns at every corner in both modes. Where
a section below gives a figure of release 2.0 alone, it says so.

Release 2.1 was built as a functional ECO on the release 2.0 database,
from commit ``a4af987`` (``make timeout-final``), and its files remain in
``eco/``. Releases 2.2 to 2.4 replace it.

Release 2.0 is built by the flow in one pass from the inputs of commit
``cf158c9``, from synthesis to the GDS, and its release database is the
flow's final stage of that commit. Its sign-off under that commit's
``signoff/mattole_fwd.toml`` is run 18 (section 11), whose
goals are at most 100 mW at the typical corner over the workload run, setup
slack of at least +0.050 ns and hold slack of at least +0.020 ns at every
corner in both modes. Run 18 ended with SIGNOFF PASS (section 11).

Release 2.0 is a full rebuild from changed RTL. Every register bank that
loads only on a condition is clocked through a clock gate, so its hold
multiplexer goes and its clock stops while it holds its value (Mattole-FWD
Specification, section 12). The reason is the 120.18 mW that release 1.2
draws. The flow itself now closes what releases 1.1 and 1.2 added as ECOs.
After the timing repair on the routed database (stage ``eco``), the stage
``hold`` repairs fast-corner hold to the goal of +0.020 ns, the stage
``margin`` sizes drivers for slow-corner setup on parasitics that include
the block's fill, and the stage ``final`` adds the metal fill, writes the
GDS and adds the density fill of Activ and Metal1 to Metal5 to it. No ECO
follows the final stage.

Every view but the pin order file changes against release 1.2. The
changes that the chip must act on are listed below.

======================  ====================================  ====================================  ========
Item                    Release 1.2                           Release 2.0                           Section
======================  ====================================  ====================================  ========
logic                   only the egress buffer slots gated    register banks gated, 102 gates of    4, 8
                                                              the RTL cloned into 801 gate cells
                                                              by the clock stage
gates' test input       ``test_mode``                         ``scan_en``                           8
outline                 core 2,400.96 x 1,496.88 um, die      core 2,373.60 x 1,485.54 um, die      2
                        2,420.16 x 1,519.56 um (3.678 mm2)    2,392.80 x 1,508.22 um (3.609 mm2)
macro and pin places    derived for the outline above         derived again for the new outline,    2
                                                              same arrangement and pin order
supply straps           16 ``VDD``, 16 ``VSS``                15 ``VDD``, 16 ``VSS``, the ``VDD``   3.2
                                                              strap at x = 2,391.0 um gone
feed points             128 ``VDD``, 128 ``VSS``              120 ``VDD``, 112 ``VSS``              3.3
clock mean              timed on the release 1.2 tree         moved with the gates                  4.3
======================  ====================================  ====================================  ========

The core and die of release 2.0 are taken from the floorplan log of run
18, and the gate cells from its clock stage log, which adds 699 copies to
the 102 gates of the RTL. The pin order file that the floorplan of run 18
wrote is identical to the one of release 1.2, because the ports and their
order are unchanged. The behaviour at the pins is unchanged and is specified in the
Mattole-FWD Interface, and the structure, floorplan and clocking in the
Mattole-FWD Specification.

Releases 1.0 to 1.2 were each built from their own commit, 1.0 from
``6a27a4e`` (run 08), 1.1 from ``02cae7b`` (run 12) and 1.2 from
``d9bb55c`` (run 13). Release 1.1 added a hold-margin ECO and density fill
to the final database of release 1.0, and release 1.2 a setup-margin ECO
for the capacitance of the fill. All three kept the pins, outline, clock
tree and logic of release 1.0, and each can still be rebuilt from its
commit. Release 2.0 replaces them.

2. Views
========

``make views`` writes the hand-off views of the release database
(``build/mattole_fwd/final``) into ``build/mattole_fwd/views``. The files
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
so the chip applies its own. The gates' clock-gating checks are inside the
models' arcs, and the chip sees none of them.

Both SDC files are written by the timer from the committed constraints, with
``test_mode`` and ``scan_en`` held by case analysis as in sign-off. They no
longer depend on the sign-off library that the committed constraints read.
Each port budget names a register clock pin of the netlist as its reference
(section 5), so the SDC is read together with ``mattole_fwd.v``.

Figures read from the timing models or the abstract are estimates of the
block. The netlist with its SPEF and SDC gives the block's own timing. The
pin order file is generated by ``scripts/pin_order.py`` from the top-level
ports of the RTL, the script that also gives the floorplan its pin order.

The sizes of the netlists of release 2.0 are listed below, so that the chip
can size its flat jobs. They are the sign-off command's counts in run 18
(``logic_cells``, ``synth_cells`` and ``placed_cells``). The final netlist
with fill was not counted.

=================================  ========  ================================================
Netlist and count                  Cells     Contents
=================================  ========  ================================================
synthesized, logic cells           45,175    standard cells without buffers and tie cells,
                                             no macros
synthesized, all instances         93,958    standard cells with the buffers that the
                                             mapper inserts, no macros
final, placed standard cells       67,072    with the clock tree, the gate cells and their
                                             buffers, repair and hold buffers, tie cells
                                             and antenna diodes, without fill and macros
=================================  ========  ================================================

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
own layers are measured by the kit's deck on the release GDS in a sign-off
configuration of their own, ``signoff/mattole_fwd_density.toml``, after
the sign-off.

3.2 Supplies
------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at the
slow corner and 1.32 V at the fast one). The SRAM pins ``VDD!`` and
``VDDARRAY!`` are on ``VDD`` and ``VSS!`` on ``VSS``. Nothing in the block
switches or isolates a supply.

The supply pins are the TopMetal1 straps of the block's grid. Each strap is
2.2 um wide and runs the whole height of the core. ``VDD`` and ``VSS``
straps alternate 75.6 um apart, so each net repeats every 151.2 um. The
grid of release 2.0 is derived again for the new outline. Its straps keep
the positions of release 1.2, counted from the block's south-west corner
(the first ``VSS`` strap at x = 47.4 um and the first ``VDD`` strap at
x = 123.0 um), but the narrower core drops the ``VDD`` strap at
x = 2,391.0 um, so release 2.0 has 15 ``VDD`` and 16 ``VSS`` straps. The
straps' exact positions are in the abstract.
The straps feed the Metal1 rails through via stacks and the Metal5 straps
over the macros directly.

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
block fed only at such points, on the centre line of every strap. They are
listed in ``signoff/mattole_fwd.power.toml``, which
``scripts/power_sources.py`` writes from the straps of the release 2.0
floorplan and the sign-off includes. Counted from the block's south-west
corner, the ``VDD`` points lie at y = 11.34 um + k x 200 um (k = 0 to 7),
eight on each of the 15 ``VDD`` straps, and the ``VSS`` points 100 um north
of them (k = 0 to 6), seven on each of the 16 ``VSS`` straps. That gives
120 ``VDD`` and 112 ``VSS`` points, where release 1.2 had eight points on
each of its 16 straps of either net.

Three cases of the block's drop matter to the chip. The first is the case of
the sign-off, the typical corner with the workload's activity and the feed
at the crossings. The second is the slow corner with the workload's
activity, and the third the slow corner with a vectorless activity of 0.2,
which is the case that a chip's static analysis commonly takes. The last
two are measured outside the sign-off, by ``make slow-power`` (the power
and drop checks of the command at the slow corner) and ``make
vectorless-drop`` (the flow's analyzer with the kit's resistances, the
activity set at the inputs, every strap fed along its whole length).

The three cases of release 2.0 in run 18 are listed below. Each drop is
that of the worst cell, as a share of the supply voltage.

==================  ====================  ====================  =====================
Figure              Sign-off              Slow, workload        Slow, vectorless 0.2
==================  ====================  ====================  =====================
corner              typical, 1.2 V, 25 C  slow, 1.08 V, 125 C   slow, 1.08 V, 125 C
power               92.44 mW              76.15 mW              209.84 mW
feed                crossings             crossings             whole straps
drop on ``VDD``     0.235% (2.82 mV)      \-                    2.463% (26.60 mV)
drop on ``VSS``     0.250% (3.00 mV)      \-                    2.289% (24.72 mV)
worse rail          0.250%                0.253% (2.73 mV)      2.463%
==================  ====================  ====================  =====================

The block's share of 1% is held to the first case, and the second keeps
within it too. The third stays within the whole budget of 3% but not
within the block's share. The script that gives it read 3.05% on release
1.1's database, where run 09 had recorded 3.42% on release 1.0 by a
session that was not kept, so the figures of releases 1.x and 2.0 in that
case do not compare. A chip whose static analysis takes that case must
budget the block's drop for it, or feed the block more densely than the
crossings above.

The chip's own drop is counted to the crossings, with its TopVia2 cuts
included, and must stay within its 24 mV.

A strap that is fed only at crossings *s* apart sags by
*i* x *r* x *s*\ :sup:`2` / 8 between them, where *r* is 9.5 ohm/mm
(TopMetal1 at 0.021 ohm per square, 2.2 um wide) and *i* the current per mm
of strap. The added drop is listed below as it was estimated on the final
database of run 05, at 124.8 mW over 16 straps of each net, 1.5 mm long,
which gives *i* of about 4.3 mA/mm. These estimates were not made again
for release 2.0.

==========================================  ==============================
Feed of each strap                          Added drop (estimate, run 05)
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
``flow/fill.py`` adds lies in the GDS alone, and the flow's metal fill lies
in the database as fill objects, which the extractor skips. The chip's
extraction of the whole GDS will see both, and will give the block less
setup slack at the slow corner than its sign-off does.

In release 2.0 the flow itself keeps the margin for that fill. The stage
``margin`` draws both fills into a copy of the hold database as grounded
shapes, extracts it, and sizes drivers at the slow corner on those
parasitics toward +0.10 ns (``flow/margin.tcl``). On the same parasitics
it raises by one size the driver of a pin that misses a slew or load
limit, unless that driver keeps its size for hold; in release 2.4 it
raised the drivers of two table data inputs. After the sign-off,
``make fill-parasitics`` draws both fills into a copy of the release
database in the same way and extracts it as the sign-off does. Without the
added shapes, this extraction must equal the sign-off SPEF, and the step
fails when slow-corner setup with both fills is below zero.

Grounded fill bounds floating fill from above. The Activ fill is left out
of both extractions, because Activ has no routing layer in the database,
and the chip's own TopMetal2 straps and fill over the block are not in
them either. Both rest on the kit's pattern-rule extraction, not on a
field solver. ``make wire-cap-margin``, which scales every capacitance of the
sign-off SPEF by one factor, is not part of ``make signoff``; on release
2.0 (run 18) slow setup is +0.140 ns at 1.02, +0.066 ns at 1.05 and
-0.057 ns at 1.10, at one endpoint.

4. Clocks
=========

``clk`` and ``pclk`` enter on the west edge, and each has its own tree inside
the block, built from approved buffers and inverters of drive 2 or more and
the clock gates. The chip sees the insertion delay inside the timing models'
arcs and must not add it again.

The gates are inside the ``clk`` and ``pclk`` trees, and nothing of them is
seen at the pins. The clock stage clones each of the 102 gates of the RTL
for every group of at most eight of its registers within 150 um, which
gives 801 gate cells in run 18. Each gate cell is a sink of its clock's
tree and drives one ``sg13g2_buf_4`` beside it, which clocks the cell's
registers, so no tree is built below a gate. The tree builder balances the
gate cells' tree against the ungated registers, so that gated and ungated
registers are clocked alike, and each gate cell's own clock pin arrives
earlier by the delay of the cell and its buffer (Mattole-FWD
Specification, section 12.5). Every macro clock pin is tapped from the
ungated tree, three buffers above the leaf of its capture registers, which
the clock stage's log of run 18 names for all nine macros.

4.1 Clock pins
--------------

The chip's own clock buffer drives each clock pin. Its load is the input of
the first tree cell, a ``sg13g2_buf_16`` in both trees, and the wire from the
pin to that cell. The sign-off of run 18 reads 132.4 fF on ``clk`` and
81.0 fF on ``pclk`` at the slow corner, 121.0 and 78.0 fF typical, and
109.9 and 75.4 fF fast, with each corner's capacitance factor.

The chip must deliver each clock edge at the pin with a transition (20% to
80%) of 0.10 to 0.20 ns. The figures of section 4.2 are timed at 0.15 ns.
On release 1.2 this range moved each figure by at most 24 ps at the slow
corner and 14 ps at the fast one (run 13), and it has not been measured on
release 2.0.
Above 0.20 ns these figures no longer hold, and the chip's flat timing of
the netlist must give the arrivals.

4.2 Insertion delay
-------------------

The insertion delays are counted from an ideal rising edge at the clock pin
with a transition of 0.15 ns and no driving cell, which is what the chip's flat
timing sees when its own buffer drives the pin. The first arrival takes the
early 5% derate and the last arrival the late one. The mean counts each
sink at the midpoint of its early and late arrival, and the register mean
is the one that the port budgets count from (section 5). The SRAM clock
pins are counted apart from the registers, because they are tapped three
tree buffers ahead of their capture registers on purpose. The views' clock reports
(``mattole_fwd.slow.clocks.rpt`` and ``mattole_fwd.fast.clocks.rpt``) are
written from the same edge, and give the register mean of each clock first.

The insertion delays of release 2.0, from the views' clock reports of run
18 (rising edge), are listed below. The first sink of ``clk`` is an SRAM
clock pin at both corners. ``make clock-figures`` splits the sinks on
the sign-off's parasitics: at the slow corner the gated registers' mean is
2.333 ns, the ungated registers' 2.272 ns and the SRAM clock pins' 1.873 ns,
and the gate cells' own clock pins arrive 0.332 ns ahead of their
registers on average (run 18 record, section 6).

========  ======  ========  ========  ========  ==============
Clock     Corner  First     Last      Skew      Register mean
========  ======  ========  ========  ========  ==============
``clk``   slow    1.391 ns  2.240 ns  0.849 ns  1.953 ns
``clk``   fast    0.652 ns  1.036 ns  0.383 ns  0.899 ns
``pclk``  slow    0.497 ns  0.698 ns  0.201 ns  0.586 ns
``pclk``  fast    0.243 ns  0.331 ns  0.088 ns  0.280 ns
========  ======  ========  ========  ========  ==============

The sign-off of run 18 drives the clock pins with ``sg13g2_buf_2`` (section
5) and gives a ``clk`` mean of 2.316 ns at the slow corner and 0.986 ns at
the fast one, and a ``pclk`` mean of 0.805 ns at the slow corner.

4.3 Mean arrival, a change of the hand-off
------------------------------------------

The chip clocks its registers on the link and APB ports at its own arrival
at the block's clock pin plus the block's mean arrival (section 5). The
tree of release 2.0 is built again with the gates in it, so the mean moves,
and the chip must take the mean of release 2.0. A chip kept at the mean of
release 1.2 loses the difference at its ports, on input hold where the
block keeps only about 0.02 ns when the mean has grown (Mattole-FWD
Specification, section 12.5).

The register means of both releases are listed below on the basis of
section 4.2, those of release 1.2 from its views in run 13 and those of
release 2.0 from its views' clock reports in run 18.

========  ======  ===========  ===========  ===========
Clock     Corner  Release 1.2  Release 2.0  Change
========  ======  ===========  ===========  ===========
``clk``   slow    1.923 ns     1.953 ns     +0.030 ns
``clk``   fast    0.895 ns     0.899 ns     +0.004 ns
``pclk``  slow    0.455 ns     0.586 ns     +0.131 ns
``pclk``  fast    0.224 ns     0.280 ns     +0.056 ns
========  ======  ===========  ===========  ===========

Every mean has grown, so a chip kept at the means of release 1.2 clocks
its port registers early by the change and loses it on the block's input
hold.

5. Port timing
==============

The port budgets of the specification count from the mean arrival of the
clock at the block's registers, not from the clock pin. The chip's registers
that drive or capture a port must therefore be clocked at the same instant,
which is the chip's arrival at the block's clock pin plus the mean arrival of
section 4.3, or the chip must add the difference to the budget. Sign-off
holds every register on a port path within 500 ps of that mean. In release
2.0 some port registers are gated, among them the input registers of the
receive data pins (``in_data``, ``in_bcnt``, ``in_err``) and every output
register of the transmit pins but ``tx_valid``, and they are clocked with
the ungated ones (section 4). In run 18 the sign-off read a port skew of
0.206 ns, the worst port register's distance from its clock's mean.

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
                                lost, and the tables are kept. An APB access
                                in progress ends as interface section 8.7
                                gives.
APB reset alone                 Forwarding goes on untouched. The APB master is
                                reset with ``presetn``, and an access in
                                progress is abandoned without a response.
first APB access                After ``presetn`` rises, an access is held
                                until the slave has left reset and is then
                                performed. After ``rst_n`` rises, an access
                                that starts within 8 ``pclk`` cycles may end
                                with ``pslverr`` and no effect; no cycle passes
                                while ``pclk`` is stopped. An access set up
                                when ``pclk`` runs again after a stop ends with
                                ``pslverr`` and no effect if ``rst_n`` is 0 at
                                the edge that ends its setup phase. If
                                ``presetn`` also rose during the stop, that
                                access ends either with ``pslverr`` and no
                                effect, or normally (interface, section 7.3).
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
and each chain shifts one bit per clock from ``scan_in[n]`` to
``scan_out[n]``.

The test input ``SCE`` of every clock gate is driven from ``scan_en``, where
release 1.2 drove it from ``test_mode``. While ``scan_en`` is 1 every gate
is open, so the chains shift through the gated banks as through the others.
In a capture cycle ``scan_en`` is 0 and every gate follows its enable, so a
gated bank loads only when its enable is 1, and an enable stuck at either
value shows in the values that the next shift unloads. The chip's test
patterns must therefore be generated from the release 2.0 netlist with the
gates' enables modelled, and must not assume that every register loads at a
capture edge. ``test_mode`` still selects the pin resets in ``shift``,
and both modes hold it by case analysis. A capture cycle
(``test_mode`` at 1, ``scan_en`` at 0) is timed by neither mode.

The chains are stitched by location after placement. The flow writes the
order of each chain, position 0 next to ``scan_in``, to
``build/mattole_fwd/gplace/scan_chains.txt``. The chain lengths of release
2.0, from that file in run 18, are listed below. The 7,744 scan flops are
64 more than the 7,680 of release 1.2, because the three lookups no longer
share one bank of table write data.

=======  ========  ============  =====================================
Chain    Clock     Flops         Content
=======  ========  ============  =====================================
0 to 7   ``clk``   960 or 961    core registers, 7,684 in all
8        ``pclk``  60            APB slave and the APB half of the
                                 crossing
Total              7,744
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

10. Spare cells
===============

10.1 Groups
-----------

Releases 2.2 to 2.4 place groups of spare cells over the standard-cell area, so
that a later fix of the logic can be made in the metal layers alone. Every
group holds the 15 approved cells listed below, named by their role. Three
tie cells hold every input of the group low but the flop's clock, at most
eight pins on each, and every output but the ties' is left open. The
flop's clock pin is on the nearest ungated leaf buffer of the ``clk`` tree
that had room under the fanout limit of 8. A group covers 196.0 um2.

=========  ===================  ==================================================
Role       Cell                 Inputs and their net
=========  ===================  ==================================================
nand2_a    ``sg13g2_nand2_2``   ``A``, ``B`` on ``spare_NN_tie_a``
nand2_b    ``sg13g2_nand2_2``   ``A``, ``B`` on ``spare_NN_tie_a``
nor2_a     ``sg13g2_nor2_2``    ``A``, ``B`` on ``spare_NN_tie_a``
nor2_b     ``sg13g2_nor2_2``    ``A``, ``B`` on ``spare_NN_tie_a``
inv_a      ``sg13g2_inv_2``     ``A`` on ``spare_NN_tie_b``
inv_b      ``sg13g2_inv_2``     ``A`` on ``spare_NN_tie_b``
buf        ``sg13g2_buf_2``     ``A`` on ``spare_NN_tie_b``
mux2       ``sg13g2_mux2_2``    ``A0``, ``A1``, ``S`` on ``spare_NN_tie_b``
a21oi      ``sg13g2_a21oi_2``   ``B1``, ``A2`` on ``spare_NN_tie_b``, ``A1`` on
                                ``spare_NN_tie_c``
o21ai      ``sg13g2_o21ai_1``   ``A1``, ``A2``, ``B1`` on ``spare_NN_tie_c``
xor2       ``sg13g2_xor2_1``    ``A``, ``B`` on ``spare_NN_tie_c``
tielo_a    ``sg13g2_tielo``     drives ``spare_NN_tie_a``
flop       ``sg13g2_dfrbpq_1``  ``D``, ``RESET_B`` on ``spare_NN_tie_c``; ``CLK`` on
                                a ``clk`` leaf
tielo_b    ``sg13g2_tielo``     drives ``spare_NN_tie_b``
tielo_c    ``sg13g2_tielo``     drives ``spare_NN_tie_c``
=========  ===================  ==================================================

The pins are given to the ties in the order of the table and of each
cell's pins in the library, eight to a tie.

The flop is a plain flop with reset, not a scan flop, so the nine scan
chains of section 8 hold only functional registers. With its data and
reset held low its output stays at 0, so of its power only the clock pin's
internal power remains. Its clock is taken from the tree rather than tied
for two reasons: a register whose clock is tied is clocked in no mode,
which the sign-off counts as an unconstrained register, and a flop taken
by a metal-only change then needs no new wire from the clock tree, which
could only be drawn from a leaf with room and would change that leaf's
skew. ``sg13g2_o21ai`` and ``sg13g2_xor2`` are approved only at drive 1,
and every other logic cell of a group is taken at drive 2.

10.2 Grid and count
-------------------

The groups are placed by the route stage after its repairs and before
the fill cells. The count is set by the room left under the 52%
utilization of the floorplan check, less 4,500 um2 kept for the antenna
diodes of that stage and the hold buffers and sizing of the later stages,
divided by the area of a group. The antenna diodes at the SRAM pins
(Mattole-FWD Specification, section 9.4) are placed before the groups. In
release 2.4 that room is 5,789 um2, which allows 6 groups; in release 2.3,
without those diodes, it was 21,015 um2 and 84 groups.

The core is cut into equal tiles of at most 1.25:1, with one group at the
centre of each tile. A tile centre over a macro or its keep-out moves to
the nearest place in the rows where a group fits, and the group is left
out if that place is farther than half the shorter side of the tile. Of
the tilings whose groups fit the room, the one with the most groups is
taken. The cells of a group are set in three rows around their point and
legalized into free sites with every other cell locked, and stay locked in
the later stages. In release 2.4 this gives 6 groups on 3 x 2 tiles of
792.6 x 742.8 um (1,175.7 um2), and utilization of 51.87% after the spares
in the route stage. The spare check of run 23 finds every logic cell within
1,139 um of a spare of each type, so a metal-only change needs longer
wires than with the 84 groups of release 2.3.

10.3 Names and check
--------------------

Group ``spare_NN`` holds the cells ``spare_NN_ROLE``, with the roles of
section 10.1, and its tie nets are ``spare_NN_tie_a`` to ``spare_NN_tie_c``. The groups are numbered
from ``01`` at the south-west corner, west to east along each line of tiles
and the lines from south to north. The database holds the count and the
tile sides as the block properties ``spare_groups``, ``spare_pitch_x`` and
``spare_pitch_y``.

The spare check reports the count of spares by cell type, whether every
group is complete with its inputs on its own tie nets (at most eight pins
each) and its flop's clock on a ``clk`` tree buffer, and its outputs open,
and the farthest logic cell from a free spare of each type. It fails if a
group is missing or incomplete against the recorded count, or if a
distance exceeds the bound of the grid::

    SPARES_ODB=build/mattole_fwd/final/mattole_fwd.odb \
      openroad -exit -no_init -no_splash scripts/check_spares.tcl

``SPARES_GROUPS`` sets the expected count instead of the recorded one, and
``SPARES_TABLE`` names a file for the table of groups with their places.
``scripts/test_spares.sh`` removes the last group from a copy of the
database and shows the check failing on the copy, then opens one spare
flop's clock pin on another copy and shows the check failing there too.

10.4 Metal-only change
----------------------

A change on the spares redraws Metal1 to TopMetal1, the vias Via1 to
TopVia1 and the metal fill on those layers. Activ, GatPoly, NWell, the
implants, Cont and every cell, fill cell and antenna diode keep their
shapes and places, and TopMetal2 stays the chip's. A spare is taken as
follows.

1. The spare nearest the logic to be changed is chosen from the table of
   groups, and the spare check confirms that it is still free.
2. Each input that the change uses is disconnected from its tie net and
   connected to its net, and the output is connected to the pins that it
   drives, whose old connection is broken. Inputs that the change does not
   use stay on their tie nets. A flop that is taken keeps its clock leaf,
   and its data and reset are connected to their nets (the core reset for
   a ``clk`` register).
3. The wires of every net that changed, the tie nets among them, are
   removed and routed again on Metal1 to TopMetal1 with every instance
   locked. An antenna miss is closed by the router's change of layer
   only, since a diode is a new cell. The metal fill is then drawn again.
4. The spare check is run with ``SPARES_TAKEN`` naming the cells taken,
   which it leaves out of the tie and open-output items and of the
   distances, and must pass. The sign-off is then run in full, with its
   frozen section keeping the base layers, the cells and the fill of the
   database before the change.

11. Sign-off and open items
===========================

Release 2.4 is run 23: the flow's stages on 8 threads into an empty build
folder, with every stage's inputs those of commit ``0e79c49``, then, on a
clean checkout of that commit whose ``make`` found every stage current,
the sign-off of ``signoff/mattole_fwd.toml`` with ``--record``, the
density configuration, the antenna check on the GDS (``make
antenna-strict``), the own checks, ``make fill-parasitics`` and the release
run (Mattole-FWD run record 23). The sign-off ended with SIGNOFF PASS, 29
checks passed, ``antenna``, ``crossings``, ``equiv``, ``gatesim``, ``lvs``
and ``drc`` among them, and the release run with SIGNOFF PASS. The antenna
check on the GDS, with the SRAM cells and a diode counted only through the
layers that join it, found no marker. Its figures against release 2.3 are
listed below.

============================================  ====================  ====================
Figure                                        Release 2.3 (run 22)  Release 2.4 (run 23)
============================================  ====================  ====================
power, typical corner, workload run           91.55 mW              90.86 mW
setup, ``func``, slow corner                  +0.2644 ns            +0.2424 ns
setup, ``func``, typical and fast corners     +1.6396 ns,           +1.6153 ns,
                                              +2.2646 ns            +2.2283 ns
hold, ``func``, fast corner                   +0.040181 ns          +0.029523 ns
hold, ``func``, typical and slow corners      +0.079497 ns,         +0.083602 ns,
                                              +0.10808 ns           +0.132137 ns
slow setup with both fills                    +0.054689 ns          +0.016293 ns
static drop, worse rail                       0.372% (4.46 mV)      0.272% (3.26 mV)
antenna markers on the GDS (strict check)     not run               0
die                                           3,615,384 um2         3,615,384 um2
cell area                                     1,127,234 um2         1,127,504 um2
placed standard cells                         67,998                69,655
antenna diodes                                not counted           3,046 (2,634 at the
                                                                    SRAM pins)
registers                                     7,794 and 84 spare    7,794 and 6 spare
``clk`` mean at the registers, slow / fast    1.952 / 0.903 ns      1.951 / 0.900 ns
``pclk`` mean at the registers, slow / fast   0.594 / 0.283 ns      0.589 / 0.280 ns
============================================  ====================  ====================

The register means of release 2.4 (from its views' clock reports) lie
within 8 ps of release 2.0's, so the clock hand-off of section 4.3 stands.
The worse rail is ``VSS``, at a router's antenna diode; both rails stay
well under the block's 1%. Fast hold is +0.0295 ns at table 0's
``A_ADDR[4]``, within the goal of +0.020 ns; with both fills drawn into
the extraction it is +0.044 ns, and slow setup +0.016 ns, above the floor
of 0 but under the margin stage's own target of +0.10 ns. The sections
above that name release 2.0 or run 18 give release 2.0's figures, which
releases 2.2 to 2.4 did not measure again: the slow-corner drops of
section 3.3, the wire-capacitance margin of section 3.4 and the clock
figures of section 4.2.

The items below are still open.

======================================  ==================================================
Item                                    State
======================================  ==================================================
TopMetal2 density                       The chip's (section 3.1). The block draws none,
                                        and the density configuration keeps the deck's
                                        TopMetal2 item pending for that reason.
capacitance of the fill                 The block's sign-off extraction leaves its fill
                                        out. The flow's margin stage and ``make
                                        fill-parasitics`` time it with the fill drawn
                                        as grounded shapes (section 3.4). Grounded fill
                                        bounds floating fill from above, and the Activ
                                        fill is left out of those figures.
drop at the slow corner                 Release 2.0: with the workload at the slow
                                        corner 76.15 mW and 0.253% (2.73 mV) on the
                                        worse rail; with a vectorless activity of 0.2
                                        at the inputs, 209.84 mW and 2.463% on VDD,
                                        fed along the whole straps (run 18 record,
                                        section 5). Not run on releases 2.2 and 2.3.
wire capacitance margin                 Release 2.0: slow setup +0.140 ns with all
                                        capacitance 2% higher, +0.066 ns at 5% and
                                        -0.057 ns at 10% (one endpoint); fast hold grows
                                        with it (run 18 record, section 4). Not run on
                                        releases 2.2 and 2.3.
APB access at a core reset              An access whose ``pready`` rises fewer than 3
                                        ``pclk`` cycles after ``rst_n`` is asserted may
                                        end with its response (interface, section 8.7).
``pclk`` stopped inside an access       Interface section 2.2 lets ``pclk`` stop between
                                        accesses only. If it stops after the setup phase
                                        of an access and a core reset comes and goes in
                                        the stop, that access can be left without an
                                        answer (specification, section 7.2).
spare cells                             6 groups on 3 x 2 tiles, every logic cell within
                                        1,139 um of a spare of each type (section 10.2):
                                        the antenna diodes at the SRAM pins took the room
                                        that 84 groups had in release 2.3.
DRC coverage                            The SRAM macros are black boxes to DRC and LVS.
                                        The antenna check on the GDS (``make
                                        antenna-strict``) reads their cells.
======================================  ==================================================
