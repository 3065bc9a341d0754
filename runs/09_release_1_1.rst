=========================================================
Run 09: Hold-margin ECO, density fill and release 1.1
=========================================================

1. Run
======

Release 1.1 is release 1.0 with an ECO on its final database. The RTL and
the flow scripts of release 1.0 are unchanged, so ``make`` still builds the
1.0 database, and the ECO stage ``eco1`` (``eco/hold_margin.tcl``, driven by
``eco/eco.mk``) writes its own database and GDS into
``build/mattole_fwd/eco1``. The sign-off configuration
``signoff/mattole_fwd_eco1.toml`` includes the same locked limits and the
shared part of the 1.0 configuration, holds the ECO database to the 1.0
final database under ``[frozen]``, feeds the grid at the chip's TopMetal2
crossings, and adds the goals of the ECO. The locked limits now also ask
for the kit's density rules.

The run was made in a fresh clone under ``/work``, beside the locked
limits, with an empty build folder, on 8 threads. ``make finish
NUM_THREADS=8`` built release 1.0 from the commit that copied the new
locked limits (``8f2b8f5``), whose flow inputs are those of release 1.0.
The clone was then brought to ``91bc9ee``, the first commit with the ECO,
and ``make signoff NUM_THREADS=8 SIGNOFF_J=7 SIGNOFF_FLAGS=--record`` was
started. It found every stamp of the 1.0 stages unchanged and ran the ECO,
the fill, the views, the sign-off command and the own checks. The stage
times are listed below.

==========  ==========  ====================================================
Stage       Time        Note
==========  ==========  ====================================================
synth to    2 h 32 min  the 1.0 stages; the synthesized netlist, the
final                   floorplan, placement and clock-tree databases, the
                        final netlist and the final DEF are equal to run
                        08's byte for byte
eco1        30 min      three timing reports before, repair, routing of the
                        changed nets, an antenna round, three reports after
fill        5 min       ``eco/fill.py`` on the ECO stage's GDS
views       4 min
sign-off    1 h 35 min  the sign-off command (08:26 to 10:01), DRC
                        5,746 s of it; then the own checks, about
                        25 min
==========  ==========  ====================================================

The ECO was first developed on the build of run 08 at 4 threads. Its
database there gave the same timing figures as this run's.

The changes against release 1.0 are listed below.

======================================  ========================================
Change                                  Reason
======================================  ========================================
hold buffers and smaller drivers at     fast-corner hold of +0.002 ns at
the SRAM inputs, in fill-cell sites     ``A_DIN[17]`` of the ingress 0 table;
                                        the block must keep +0.020 ns itself
Activ and Metal1 to Metal5 fill added   the kit's density rules, now in the
to the GDS (``eco/fill.py``)            locked limits, failed on 1.0
sign-off feed at TopMetal2 crossings    the drop handed to the chip must be
200 um apart                            that of the feed the notes ask for
clock figures on the sign-off           two sets of figures of one database
parasitics from an ideal 0.15 ns edge   lay 0.6 to 0.9 ns apart
timing models written from the same     the models' clock edge had no
0.15 ns edge                            transition
======================================  ========================================

2. Hold margin at the SRAM inputs
==================================

In release 1.0 the fast-corner hold slack was +0.002 ns at ``A_DIN[17]`` of
the ingress 0 table, and five endpoints were under +0.020 ns. Flat timing
of the block inside the chip reads a few picoseconds worse than the block
alone, so the ECO keeps at least +0.020 ns in the block at every corner of
both modes, as the goal of ``signoff/mattole_fwd_eco1.toml`` asks.

The run 06 record found that a buffer at a macro pin sharpens the pin's
slew and raises the macro's hold time by about as much as it adds. The ECO
therefore leaves the routed net into the macro as it is wherever it can.

* Where a buffer or inverter drives the SRAM pin and nothing else, a
  ``sg13g2_buf_1`` goes in ahead of its input.
* Where a flop drives the pin among other loads (the table write-data
  registers, which also feed the scan chain and the other two tables), the
  flop is made one size smaller, which slows it and softens the slew at the
  pin. ``table_wdata[0]_reg`` broke the 0.595 ns slew limit of the macro pin
  at the slow corner when made smaller (0.619 ns in a first try), so it
  keeps its size and gets a ``sg13g2_buf_2`` at its output instead.
* Other endpoints, two FIFO write-data registers behind their data pins,
  get a ``sg13g2_buf_1`` at the D pin.

The repair times the fast corner, with the slow corner loaded beside it for
the slew and load limits, on the parasitics that the script extracts from
the 1.0 database in a session of its own. The port budgets' reference
register then is chosen over both corners, which moved the port hold
slacks by 0.3 ps against the fast corner alone. New nets carry no extracted
wire in the session, so the repair aims at +0.040 ns and the net behind
the new ``sg13g2_buf_2`` takes the wire capacitance of the net it replaced.
Each buffer takes the site of a fill cell of four or eight sites next to
the cell it serves, and the cells of release 1.0 are locked, so no cell
moves. The nets on new cells and on pins whose shapes changed are routed
again. One rerouted net broke the Metal4 antenna ratio (348 against 200),
and ``repair_antennas`` added four diodes in the room of the fill cells
around that gate.

The changes are listed below, with the figures of the sign-off command's
frozen check.

======================================  ====================================
Change                                  Count
======================================  ====================================
``sg13g2_buf_1`` added                  28
``sg13g2_buf_2`` added                  1
cells made smaller                      4
antenna diodes added                    4
fill cells taken out                    67
cells added, removed, moved (frozen)    29, 0, 0
nets routed again (frozen)              86
hold buffers in all                     0.87% (1,370 cells, 9,945 um2)
======================================  ====================================

The ten worst hold endpoints of each corner in the ``func`` mode before
(run 08 sign-off) and after (this run's sign-off) are listed below. The
``shift`` mode gives the same endpoints within 0.3 ps.

The fast corner is listed below (``func`` mode, slack in ns).

====  ========================================  =======  ========================================  =======
Rank  Run 08                                    Slack    Run 09                                    Slack
====  ========================================  =======  ========================================  =======
1     ingress 0 table A_DIN[17]                 +0.0023  ingress 0 table A_DIN[12]                 +0.0391
2     ingress 0 table A_DIN[14]                 +0.0143  ingress 0 table A_ADDR[0]                 +0.0397
3     g_ingress[2].u_fifo.u_low.wdata[4]_reg/D  +0.0169  ingress 2 FIFO low A_DIN[45]              +0.0404
4     ingress 0 table A_DIN[7]                  +0.0180  ingress 2 FIFO low A_DIN[39]              +0.0406
5     ingress 0 table A_DIN[2]                  +0.0193  ingress 0 table A_ADDR[3]                 +0.0407
6     ingress 0 table A_DIN[0]                  +0.0203  ingress 2 FIFO low A_DIN[18]              +0.0410
7     ingress 0 table A_DIN[13]                 +0.0213  ingress 0 table A_DIN[6]                  +0.0423
8     ingress 2 FIFO low A_DIN[44]              +0.0219  ingress 0 table A_DIN[26]                 +0.0441
9     ingress 0 table A_DIN[1]                  +0.0248  g_egress[0].u_buf.credit_in_reg/D         +0.0449
10    ingress 0 table A_DIN[9]                  +0.0250  ingress 0 table A_DIN[0]                  +0.0449
====  ========================================  =======  ========================================  =======

The typical corner is listed below (``func`` mode, slack in ns).

====  ============================  =======  ============================  =======
Rank  Run 08                        Slack    Run 09                        Slack
====  ============================  =======  ============================  =======
1     ingress 0 table A_DIN[17]     +0.0240  ingress 0 table A_DIN[26]     +0.0746
2     ingress 0 table A_DIN[14]     +0.0331  ingress 0 table A_DIN[6]      +0.0788
3     ingress 0 table A_DIN[7]      +0.0473  ingress 0 table A_ADDR[0]     +0.0867
4     ingress 0 table A_DIN[2]      +0.0566  ingress 0 table A_ADDR[3]     +0.0888
5     ingress 0 table A_DIN[13]     +0.0578  ingress 0 table A_DIN[12]     +0.0893
6     ingress 0 table A_DIN[10]     +0.0585  ingress 0 table A_DIN[16]     +0.0921
7     ingress 0 table A_DIN[0]      +0.0599  ingress 0 table A_DIN[11]     +0.0961
8     ingress 0 table A_DIN[9]      +0.0628  ingress 0 table A_ADDR[4]     +0.0965
9     ingress 0 table A_DIN[8]      +0.0642  ingress 0 table A_DIN[7]      +0.0974
10    ingress 0 table A_DIN[1]      +0.0662  ingress 2 FIFO low A_DIN[45]  +0.0994
====  ============================  =======  ============================  =======

The slow corner is listed below (``func`` mode, slack in ns).

====  ===========================  =======  ===========================  =======
Rank  Run 08                       Slack    Run 09                       Slack
====  ===========================  =======  ===========================  =======
1     ingress 0 table A_DIN[17]    +0.0621  ingress 0 table A_DIN[26]    +0.1214
2     ingress 0 table A_DIN[14]    +0.0622  ingress 0 table A_DIN[6]     +0.1448
3     ingress 0 table A_DIN[7]     +0.0940  ingress 0 table A_DIN[16]    +0.1562
4     ingress 0 table A_DIN[10]    +0.1028  ingress 0 table A_DIN[12]    +0.1696
5     ingress 0 table A_DIN[25]    +0.1110  ingress 0 table A_DIN[7]     +0.1739
6     ingress 0 table A_DIN[8]     +0.1121  ingress 0 table A_ADDR[0]    +0.1741
7     ingress 0 table A_DIN[2]     +0.1131  ingress 0 table A_DIN[11]    +0.1789
8     ingress 0 table A_DIN[13]    +0.1153  ingress 0 table A_ADDR[3]    +0.1806
9     ingress 0 table A_DIN[5]     +0.1166  ingress 2 FIFO low A_DIN[7]  +0.1812
10    ingress 0 table A_DIN[26]    +0.1223  ingress 0 table A_DIN[10]    +0.1892
====  ===========================  =======  ===========================  =======

Setup at the slow corner is unchanged at +0.028 ns (the checksum path of
the egress rewriter), since no changed net lies on a setup-critical path.

3. Density
==========

The locked limits now set ``decks.density``. The kit's density deck on the
GDS of release 1.0 (``signoff run signoff/mattole_fwd.toml --only drc``,
5,311 s) failed the global minimum of Activ and of Metal1 to Metal5, and
the 800 um windows of Metal1 to Metal5, besides TopMetal2. The flow's own
metal fill (2 x 5 um shapes, 1.0 um from other metal) leaves too little on
the lower metals between the routes.

``eco/fill.py`` adds fill to the GDS alone, in the top cell, after the ECO
has written it. The free room of each layer is computed in 20 um tiles,
less the spacings of the kit's fill rules with some margin (0.5 to 0.8 um
to metal of the same layer, 1.0 um to macro outlines), and is cut into
pieces of at most 4.5 um. Activ fill stays out of every cell's and macro's
outline, grown by what its device layers need, so it lies only in the ring
around the core and in the channels beside the macros. The script checks
the global and window densities it reaches and stops on a miss. The
densities of the kit's deck are listed below.

==========  ================  ================  ============
Layer       Release 1.0       Release 1.1       Limits
==========  ================  ================  ============
Activ       33.38%            36.21%             35 to 55%
GatPoly     24.37%            24.37%              at least 15%
Metal1      26.17%            44.99%              35 to 60%
Metal2      21.39%            40.45%              35 to 60%
Metal3      24.84%            39.56%              35 to 60%
Metal4      27.71%            43.94%              35 to 60%
Metal5      31.01%            42.57%              35 to 60%
TopMetal1   36.38%            36.38%             25 to 70%
TopMetal2   0%                0%                25 to 70%
==========  ================  ================  ============

Every window of 800 um passes on Activ and Metal1 to Metal5. TopMetal2 is
the chip's layer: its supply straps cross the block there, the abstract
leaves it free, and the block draws nothing on it, so the die-wide minimum
of 25% (rule ``TM2.c``) cannot be met by the block. The locked limits ask
for the kit's density rules on the block, and the sign-off command judges
this die-wide rule on it although the same limits give TopMetal1 as the
block's top routing layer; on this layer that contradicts the
specification's layer use. The rule stands in the pending list with that
reason (from run 10 on, the reason starts with ``tool:``), and ``scripts/check_topmetal2.py``, run
with the own checks, holds the block's GDS to an empty TopMetal2 and
TopVia2.

The fill lies only in the GDS, so the sign-off extraction, which reads the
database, does not see its coupling to the signal wires. Metal fill stands
at least 0.5 um from them. Its effect on timing was not measured.

4. Clock figures
================

The run 08 record gave ``clk`` insertion from ``scripts/clock_tree.tcl``,
which kept the constraints' ``sg13g2_buf_2`` at the clock pin and timed the
routed database on placement estimates, while the integration notes gave
figures from the views' clock reports on extracted parasitics without a
driver. The two lay 0.6 to 0.9 ns apart for the same database. Of the
0.75 ns gap in the slow ``clk`` mean, about 0.26 ns was the driver on the
95 fF pin net and about 0.35 ns the placement estimates, and the rest came
from taking the late arrival for every sink.

``scripts/clock_tree.tcl`` now reads the sign-off command's own SPEF of
each corner on a routed database, and fails without it. It times an ideal
edge of 0.15 ns transition at ``clk`` and ``pclk``, without the driving
cell, with the 5% derates. An sta session on the views' netlist and SPEF
with the same edge gave the same arrivals within 1 ps. The timing models of
the views are written from the same edge. The figures of this run are
listed below.

========  ======  =================  ========  ========  ========  ========
Clock     Corner  Sinks              First     Last      Mean      Skew
========  ======  =================  ========  ========  ========  ========
``clk``   slow    7,620 registers    1.664 ns  2.173 ns  1.923 ns  0.509 ns
``clk``   slow    9 SRAM clock pins  1.415 ns  1.592 ns  1.507 ns  0.178 ns
``clk``   fast    7,620 registers    0.767 ns  1.028 ns  0.895 ns  0.261 ns
``clk``   fast    9 SRAM clock pins  0.678 ns  0.765 ns  0.720 ns  0.086 ns
``pclk``  slow    60 registers       0.429 ns  0.480 ns  0.455 ns  0.051 ns
``pclk``  fast    60 registers       0.210 ns  0.237 ns  0.224 ns  0.028 ns
========  ======  =================  ========  ========  ========  ========

The old and the new ``clk`` figures of the same database compare as listed
below.

==========================================  ==================  ==================
Method                                      Slow                Fast
==========================================  ==================  ==================
placement estimates, ``sg13g2_buf_2`` at    2.244 to 3.049 ns   1.205 to 1.743 ns
the pin (run 08 record)
views' reports, extracted, zero edge        1.34 to 2.09 ns,    0.63 to 0.98 ns
(run 08 notes)                              mean 1.85 ns
sign-off parasitics, 0.15 ns edge           1.415 to 2.173 ns,  0.678 to 1.028 ns,
(run 09, SRAMs and registers)               mean 1.923 ns       mean 0.895 ns
==========================================  ==================  ==================

The clock pins load the chip's buffer with 94.6 fF (``clk``) and 73.2 fF (``pclk``) at the slow corner and 80.2 fF and 63.4 fF at the fast one. Every figure moves by
at most 24 ps at the slow corner and 14 ps at the fast one when the pin's
transition changes from 0.10 to 0.20 ns, the range that the integration
notes ask the chip to deliver. The clock figures of the run 06 to 08
records are placement estimates with the input driver and are superseded
by these.

5. Static IR drop and the chip's feed
=====================================

The specification's 3% per rail runs from the chip's supply pads to the
cells. The plan and the integration notes now read it as shared: 1%
(12 mV) for the block from the chip's TopMetal2 crossings to the cells, and
2% (24 mV) for the chip from its pads to the crossings. The locked bar of
the sign-off check stays at 3%, and included files cannot tighten it, so
the block's share is held in the documents.

Sign-off of release 1.0 held every TopMetal1 strap at the supply along its
whole length. The configuration of release 1.1 feeds the grid only at the
crossings that the notes ask the chip for, 200 um apart on every strap
(``signoff/mattole_fwd_eco1.power.toml``, generated by
``scripts/power_sources.py`` from the database's straps: 128 points on the
16 straps of each net, ``VDD`` from the core's south edge and ``VSS``
100 um north of it).

==========================================  ==================  ==================
Feed                                        ``VDD``             ``VSS``
==========================================  ==================  ==================
every strap along its length (run 08)       0.230% (2.76 mV)    0.219% (2.63 mV)
TopMetal2 crossings 200 um apart (run 09)   0.241% (2.89 mV)    0.234% (2.81 mV)
==========================================  ==================  ==================

The worst cells are ``clk`` tree buffers in the macro columns in both
feeds, so the drop is set by rails and via stacks, not by the straps.

The run 06 record quoted 8% in the south band from the flow's own analyzer.
The analyzer was run again on run 08's final database in ten cases, one
factor at a time. The feed makes no difference, because the analyzer feeds
a net at its block pins, the whole straps, as sign-off did. The run 06
record was wrong about the via resistance. The routed database carries the
platform's ``set_layer_rc`` values (Metal1 1.367 ohm a square against the
kit's 0.135, vias 2 ohm a cut against 20), and together these raise the
drop about four times. The largest factor is the load. Vectorless activity
of 0.2 at the slow corner gives 422 mW, 3.5 times the workload's 120 mW,
and puts it in the south band's pin and checksum logic. With the kit's
resistances and the workload's power per instance, the analyzer gives
sign-off's 0.230% and 0.219% exactly.

==========================================  ==================  ==================
Case (run 08 database, worst ``VDD`` cell)  Drop                Worst cell
==========================================  ==================  ==================
flow's resistances, vectorless 422 mW       176 mV (16.3%)      south band, y = 302 um
kit's resistances, vectorless 422 mW        36.9 mV (3.42%)     south band, y = 272 um
flow's resistances, workload 120 mW         11.3 mV (0.94%)     clock buffer, y = 779 um
kit's resistances, workload 120 mW          2.76 mV (0.23%)     clock buffer, y = 779 um
==========================================  ==================  ==================

6. ECO session figure of run 07
===============================

The run 08 record put the worst slack of -2.7526 ns and TNS of -5.4908 ns
of the run 07 ECO session down to no reportable path end. That was wrong.
The session was repeated on the routed database with the same script and
parasitics, with a query after each step. The figures are the setup checks
at the scan data inputs of two scan flops, ``cap_data[283]_reg/SCD`` (from
``g_ingress[2].u_fifo.u_low.wdata[7]_reg``) and
``g_ingress[2].u_ingress.in_keep[2]_reg/SCD`` (from ``wdata[6]_reg``), timed
against a stale required time of zero. The worst slack is exactly zero
less the first pin's arrival of 2.7526 ns, and the TNS adds the second's
2.7382 ns. They appear at the step that makes SRAM-input drivers smaller.
``place25683`` and ``place25684`` are swapped to ``sg13g2_buf_1`` through
the database, which changes the load on the two register outputs that also
drive those pins, and the session's running worst slack and TNS are not
brought up to date afterwards.

.. code-block:: text

   worst slack max -2.7526
   tns max -5.4908
   worst max vertex: cap_data[283]_reg/SCD
   ...
                                        9.2926   data required time
                                       -2.7526   data arrival time
                                        6.5400   slack (MET)
   after find_requireds: TNS 0.0000 ns, worst 0.0283 ns

``report_checks -to`` the pin gives +6.5400 ns, and after
``sta::find_requireds`` the same session reads +0.0283 ns, the checksum
path. Sign-off passes because it times the written database in a fresh
session, where both checks are ordinary path ends at +6.54 ns. No check is
missing from sign-off. The ECO of release 1.0 takes no decision from the
stale figure; ``flow/eco.tcl`` is part of release 1.0 and stays as it is.

7. Sign-off
===========

The sign-off command ran every check of ``signoff/mattole_fwd_eco1.toml``
with ``--record`` on 7 jobs. It ended with SIGNOFF OPEN: 29 checks passed
and the ``drc`` check failed on ``rule/TM2.c`` alone, which stands in the
pending list (section 3). The 29 include ``equiv`` and ``rtl`` on the ECO
netlist, ``frozen`` against the 1.0 final database, ``slack`` and
``electrical`` in both modes at every corner, ``power`` and ``ir`` with the
feed points of ``signoff/mattole_fwd_eco1.power.toml``, ``lvs`` and
``goals``. ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge (N/A): the configuration names no rebuilt view, hardened block or
planted fault, and with ``--record`` the run writes its figures to
``runs/signoff.csv`` in place of comparing them. The figures of sections 2 to 5 are this run's.

``make own-checks`` then ran the project's own checks on the ECO database,
and all passed: 228,134 instances on the approved list (fill and ties
included), hold buffers 0.87% of the cell area, utilization 51.6%, the
floorplan check, the capture registers (farthest 20.1 um from their
pins), the clock tree at the slow and fast corners on the sign-off
parasitics, the table inputs, the scan shift simulation of the nine chains,
and an empty TopMetal2 in the GDS.

8. Release run
==============

``signoff run signoff/mattole_fwd_eco1.toml --release -j 7`` was started on
the same build after the sign-off. The machine was shut down while it ran,
and its build folder and log were lost with it, so this run has no release
verdict. Run 10 builds the release again and makes the release run.

9. Not run or not checked
=========================

* ``TM2.c`` fails, as section 3 gives, and stands in the pending list, so
  the sign-off ends with SIGNOFF OPEN and the release run cannot pass.
* The coupling of the GDS fill to the signal wires was not extracted.
* The clock figures hold for a pin transition of 0.10 to 0.20 ns only.
* The repair was developed on the database of run 08 at 4 threads; this
  run repeated it at 8 threads. Other thread counts were not tried.
* The SRAM macros are black boxes to DRC and LVS.

10. Correction
==============

The ``TM2.c`` item of sections 3, 7 and 9 was not a fault of the sign-off
command. The locked limits of this run asked for the kit's density deck on
the block, and that deck judges a die, whose TopMetal2 minimum of 25% only
the chip's straps and fill over the block can meet. The command judged
the deck as the limits asked. The limits have since been corrected.
Density is no longer among the block's limits, and the block's share of
1% of the static drop (section 5) is now the locked limit of the ``ir``
check. The reason marked ``tool:`` was withdrawn from the pending list.
From the sign-off of release 1.1 in run 12 on, the densities are measured
in a configuration of their own, ``signoff/mattole_fwd_eco1_density.toml``,
which ``make signoff`` runs with ``--only drc`` after the sign-off. Its
TopMetal2 item stays pending there, because TopMetal2 is the chip's layer.
