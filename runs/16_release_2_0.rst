==================================================
Run 16: Release 2.0, first build with clock gating
==================================================

1. Run
======

A clean checkout of 0b0c155 was built into an empty build folder with
``make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record``: the
gated RTL (frozen at b989737) through synthesis, floorplan, placement,
clock tree, routing and the stages ``eco``, ``hold``, ``margin`` and
``final``, then the views and ``signoff run signoff/mattole_fwd.toml``. The
build took 60 minutes to the final database and the sign-off 39.

Two earlier starts of the same build stopped in the new stages and were
not kept. The hold stage stopped with STA-0572, because the timer printed
a net's wire capacitance as the range ``0.019900-0.019900`` (fixed in
8e8692b). The margin stage stopped with DPL-0033, because a hold buffer
moved aside after its turn in the search's loop was missing from the
change list (fixed in 0541029), and then on an antenna miss of a net it
had routed again, Metal3 at 220.9 against 200 (diodes added in 0b0c155).

The sign-off ended as below, 26 checks passed.

::

  FAIL  clocks   slew/func/typ_1p20V_25C: 158.15 ps (at most 150),
                 g_ingress[2].u_ingress.hop_1[6]_reg/CLK; 1 of 7744 pins over
  FAIL  drc      rule/M3Fil.a1: 2 of 'Min. Metal3:filler width = 1.00' at (326.56, 953.22)
                 rule/M3Fil.b: 2 of 'Min. Metal3:filler space = 0.42' at (326.56, 953.22)
  FAIL  goals    hold_slack_ns: 0.003698 (at least 0.02)
  SIGNOFF FAIL mattole_fwd (not signed off): 26 passed; failed: drc, clocks, goals

``make signoff`` stopped there. The density configuration, the own checks
and ``make fill-parasitics`` were then run on the same build by hand, and
the release run was not run.

2. Power
========

Power is 89.93 mW at the typical corner over the whole ``workload`` run,
against 120.18 mW for release 1.2 (run 14) on the same basis, so the goal
of at most 100 mW is met. The split by unit from ``make power-units`` is
listed below. Each gate copy and the buffer below it count in the unit of
the gate; the clock tree row holds only the ungated tree.

====================  ==========  ==========  =======
Unit                  1.2 (mW)    2.0 (mW)    Change
====================  ==========  ==========  =======
``fwd_ingress``       5.397       4.711       -0.686
``fwd_lookup``        1.018       0.890       -0.128
``fwd_ingress_fifo``  20.961      15.552      -5.409
``fwd_xbar``          5.269       4.582       -0.687
``fwd_egress_arb``    0.253       0.254       +0.001
``fwd_rewriter``      14.126      12.193      -1.933
``fwd_egress_buf``    5.028       4.001       -1.027
``fwd_apb``           0.644       0.200       -0.444
``fwd_stats``         2.739       0.145       -2.594
clock tree            39.756      22.408      -17.348
macros                24.949      24.947      -0.002
total                 120.185     89.927      -30.258
====================  ==========  ==========  =======

By kind, the registers draw 24.90 mW (41.48 mW in release 1.2), the 801
gate cells 3.39 mW, the 801 buffers below them 1.74 mW, the ungated tree
22.41 mW, the combinational logic 12.54 mW and the macros 24.95 mW. The
saving is 30.3 mW against the 28.6 mW estimated in the specification,
section 12.7.

3. Clocks
=========

The 102 gates of the RTL became 801 gate cells, which clock 5,545 of the
7,744 flops (71.6%). ``make clock-figures`` gives the insertion delays
below at the slow corner on the sign-off's parasitics. The gated
registers are clocked with the ungated ones, and each gate's own clock
pin 0.33 ns earlier on average, the delay of the gate and its buffer.

====================  =====  ========  ========  ========  ========
Sinks of ``clk``      Count  Min (ns)  Mean      Max       Skew
====================  =====  ========  ========  ========  ========
gated registers       5,513  2.120     2.310     2.452     0.332
ungated registers     2,171  2.082     2.271     2.454     0.372
SRAM clock pins       9      1.788     1.841     1.859     0.071
gate clock pins       797    1.815     1.978     2.051     0.236
====================  =====  ========  ========  ========  ========

The mean of the register tree, which the port budgets count from, is
2.299 ns at the slow corner, 1.459 ns typical and 0.987 ns fast (release
1.2: 2.181, 1.393 and 0.951 ns). The port registers lie within 0.217 ns of
it, against 500 ps allowed. The worst clock-gating checks are +0.589 ns
of setup at the slow corner (an ingress input gate, from ``byp_rx_valid``)
and +0.222 ns of hold at the fast corner. The clock stage's log names an
ungated tap three buffers above the capture registers for all nine
macros.

4. Timing
=========

Setup at the slow corner is +0.180 ns (``g_ingress[2].u_lookup.table_addr[2]``
from ``byp_rx_eop``), +1.497 ns typical and +2.163 ns fast; every other of
the ten worst endpoints is +0.288 ns or more. Hold is +0.0037 ns at the
fast corner at ``A_DIN[4]`` and ``A_DIN[2]`` of the ingress 2 FIFO's low
macro, and +0.042 ns at the next endpoint. The hold stage had left the
fast corner at +0.042 ns; the margin stage then raised the driver of
``A_DIN[4]``, which the hold stage had made smaller, from ``sg13g2_buf_1``
to ``sg13g2_buf_2``. Its search timed that pin at +0.038 ns on the old
wires, and the pin read +0.004 ns once the net was routed again with the
sharper slew.

With the block's fill drawn into the extraction (``make
fill-parasitics``), slow setup is +0.084 ns with the GDS fill and
-0.005 ns with the flow's metal fill as well, at ``table_addr[2]`` alone,
so the specification's floor of 0 with the fill is missed by 5 ps. The
fill adds 12.47% of capacitance. The margin stage's search had timed the
design at +0.122 ns with both fills on the hold database; why that
endpoint lost 0.185 ns between the search and the final database was not
traced.

5. Failures and fixes
=====================

The fixes below were committed after the run. None has been through a
sign-off yet.

* The slew miss is on a level-6 net of the register tree that clocks
  ``hop_1[6]`` of an ingress 335 um from its other loads; with most
  registers gated, the tree's sinks lie far apart. The clock stage now
  splits a tree net that clocks registers over more than 150 um into
  groups within 150 um, each with a buffer of the driver's kind (30f94df).
  On run 15's placement it split 39 nets, and the clock stage's area rose
  from 1,804,315 to 1,810,004 um2.
* The DRC markers are two GDS fill pieces that touch only at a corner,
  which the fill script's own width and space checks read as one shape.
  The fill stage now drops every piece that touches another (7e26997); on
  run 16's unfilled GDS it drops exactly those two, 6.8 um2 of Metal3.
* The margin search now keeps the size of every driver of an SRAM input
  within 0.1 ns of its hold limit (be2affd).

6. Other checks
===============

The density configuration passed every rule of the block's layers and
left only TopMetal2 open, as in release 1.2. The own checks all passed:
every instance on the approved list, hold buffers 1.03% of cell area
(1,567 cells), utilization 51.5% (1,107,357 um2 of cells and 707,549 um2
of macros in a core of 2,373.60 x 1,485.54 um, die 3,608,869 um2), the
floorplan and capture-register checks, the clock tree at both corners, the
table inputs, the scan shift through all nine chains and an empty
TopMetal2. Synthesis gave 45,175 logic cells and 93,958 cells; the final
netlist holds 66,791 instances without fill and 220,046 with it.

The static drop is 0.226% (2.72 mV) on ``VDD`` and 0.234% on ``VSS`` in
the sign-off's case, against the block's share of 1%. With the workload at
the slow corner (``make slow-power``) power is 74.15 mW and both checks
pass. With a vectorless activity of 0.2 at the inputs at the slow corner,
fed along the whole straps (``make vectorless-drop``), power is 207.04 mW
and the drop 2.411% on ``VDD`` and 2.239% on ``VSS``. That script gave
3.05% on release 1.1's database, where run 09 had recorded 3.42% by a
session that was not kept, so the two are not the same measure.

7. Not checked
==============

The release run was not run, and the wire-capacitance table was not made
on this build.
