===========================================
Run 18: Release 2.0 signed off
===========================================

1. Run
======

A clean checkout of cf158c9 was built into an empty build folder with
``make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record``. The
stages took 80 minutes from synthesis to the final database, with other
runs beside them. Every item of the sign-off passed, but the checks
``drc``, ``electrical`` and ``goals`` failed on five rows of
``signoff/pending`` under which nothing failed any more (the fill DRC
rows and the hold goal of run 16, the two electrical rows of run 17),
since the command fails such a row:

::

  FAIL  electrical   19 of 21 items passed
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
        fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
  FAIL  drc          3 of 5 items passed
        fail pending/rule/M3Fil.a1: nothing fails under the pending row ...: remove the row
        fail pending/rule/M3Fil.b: nothing fails under the pending row ...: remove the row
  FAIL  goals        6 of 7 items passed
        fail pending/hold_slack_ns: nothing fails under the pending row ...: remove the row
  SIGNOFF FAIL mattole_fwd (not signed off): 26 passed; failed: drc, electrical, goals

``make signoff`` was stopped there. The five rows were removed (2d6b805,
which changes only ``signoff/pending``), the same checkout was moved to
that commit, and ``make signoff`` was run again with the same arguments.
No stage was redone, since no stage input had changed; the views were
written again, and the sign-off, the density configuration, the own
checks and ``make fill-parasitics`` ran in turn. The release run
``signoff run signoff/mattole_fwd.toml --release`` followed on the same
build.

::

  PASS  drc          3 of 3 items passed, 3016 s
  PASS  goals        6 of 6 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mattole_fwd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run ended as below; its ``record`` check compared the 17
figures with ``runs/signoff.csv`` as written by the sign-off above.

::

  PASS  drc          3 of 3 items passed, 802 s
  PASS  goals        6 of 6 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS mattole_fwd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The times: the build to the final database 80 minutes (beside other
runs), the first sign-off with its views 51 minutes, the second ``make
signoff`` on the built database 78 minutes (views, sign-off, density run,
own checks and ``make fill-parasitics``), and the release run 13
minutes.

2. Rebuild
==========

A second clean checkout of cf158c9 was built into another empty folder
with ``make final NUM_THREADS=8``. Its final DEF, netlist and SDC are
identical byte for byte to run 18's, and KLayout's ``strmcmp`` finds its
filled GDS equal to run 18's (exit 0); the GDS files differ only in their
time stamps. The OpenROAD databases differ as files while the DEF written
from them is the same; the routed database of run 18 is identical byte
for byte to run 17's, that of the second build is not, and both give the
same DEF. The stages up to the clock tree gave the same files as run 17.

3. Fixes since run 17
=====================

Run 17's two electrical misses were traced on its databases.

* ``A_DIN[22]`` of the ingress 2 table is driven by a buffer that the eco
  stage had made smaller for the macro's hold. In the eco session the pin
  read 0.509 ns of slew against 0.595 ns, 14% to spare, which passed the
  stage's rule of a tenth. The net was then routed again beside a new
  diode, its wire capacitance rose by 32% (56 to 74 fF at the slow
  corner) and the slew to 0.671 ns. Of the 29 nets whose drivers the eco
  stage made smaller, 26 changed by under 4% when routed again; one fell
  by 33%, one rose by 14% and this one by 32%.
* ``apb_wdata[0]`` of the ingress 0 lookup left the eco stage at 297.6 fF
  against 300 fF, and after the hold stage, which routed nets around it
  again, it read 301.8 fF.

The flow now keeps margin for that (cf158c9): the eco stage repairs every
pin within a tenth of its slew or load limit, not only those over it (31
pins on this build, 28 drivers sized, among them the write-data register,
now ``sg13g2_sdfrbpq_2``), and a driver made smaller for SRAM hold, in
the eco or the hold stage, must keep a fifth of its slew and load limits
(the buffer of ``A_DIN[22]`` now stays ``sg13g2_buf_2``).

Run 16's setup miss with the fill (-0.005 ns at
``g_ingress[2].u_lookup.table_addr[2]``) was traced as well. The last
cell of that path, an ``sg13g2_a21oi_1``, drove 57 fF in the margin
search, which timed the path at +0.137 ns. The margin stage's own router
then lengthened that net, which was not on its list, while it repaired the
nets that it had routed again: 49 fF before the stage and 63 fF after it,
both at the slow corner without fill. With the fill the cell's delay rose
from 0.716 to 0.831 ns. The search's weak-driver rule, which raises a
drive-1 cell on more than 50 fF within 0.1 ns of the worst path, now
covers the logic families as well as ``sg13g2_buf_1``. On this build it
raised 14 cells in its first round and 18 in its second, and 11 stayed at
drive 1 because their family has no drive 2 or their size was kept (the
stage's log lists them).

A trial of the same fixes on run 17's routed database, at 6 threads, gave
a final database identical to run 18's.

4. Timing
=========

Slacks of the sign-off, both modes.

==========  ==============  ==============  ==============
Corner      Setup ``func``  Hold ``func``   Hold ``shift``
==========  ==============  ==============  ==============
slow        +0.18869 ns     +0.050263 ns    +0.050249 ns
typical     +1.5435 ns      +0.047652 ns    +0.047629 ns
fast        +2.2009 ns      +0.024418 ns    +0.024441 ns
==========  ==============  ==============  ==============

Setup in ``shift`` is +26.166 ns or more. The goals of the release are
met: setup +0.18869 ns against +0.050, hold +0.024418 ns against +0.020.
The worst hold is ``A_DIN[2]`` of the ingress 2 FIFO's low macro, as in
run 17's margin-stage report (run 16's were ``A_DIN[4]`` and ``A_DIN[2]``
of the same macro). Its driver, an ``sg13g2_buf_2``, also feeds a gate on a
path with 0.22 ns of setup, under the hold stage's floor of 0.3 ns, so
the hold stage leaves it (+0.017 ns after that stage) and the margin
stage's extraction gives +0.0244 ns.

The ten worst endpoints from ``make release-figures``:

::

  Ten worst setup endpoints, func mode, slow corner (slow_1p08V_125C)
  +0.1887 ns  g_ingress[2].u_ingress.stat_err_packet_reg/D, from g_ingress[2].u_fifo.u_low.wdata[21]_reg/Q
  +0.2310 ns  g_ingress[2].u_fifo.read_bcnt[4]_reg/D, from g_ingress[2].u_fifo.head[0]_reg/Q
  +0.3013 ns  g_ingress[2].u_fifo.position[5]_reg/D, from byp_rx_valid
  +0.3025 ns  g_ingress[2].u_fifo.offset[0]_reg/D, from byp_rx_valid
  +0.3169 ns  g_ingress[0].u_fifo.position[2]_reg/D, from g_ingress[0].u_fifo.head[0]_reg/Q
  +0.3251 ns  g_ingress[2].u_fifo.offset[13]_reg/D, from byp_rx_valid
  +0.3270 ns  g_ingress[2].u_fifo.position[4]_reg/D, from byp_rx_valid
  +0.3278 ns  g_ingress[2].u_fifo.position[7]_reg/D, from byp_rx_valid
  +0.3278 ns  g_ingress[2].u_fifo.position[25]_reg/D, from byp_rx_valid
  +0.3297 ns  g_ingress[2].u_fifo.position[12]_reg/D, from byp_rx_valid

  Ten worst hold endpoints, func mode, fast corner (fast_1p32V_m40C)
  +0.0244 ns  g_ingress[2].u_fifo.u_low.u_macro/A_DIN[2], from g_ingress[2].u_fifo.u_low.wdata[2]_reg/Q
  +0.0331 ns  g_ingress[2].u_fifo.u_low.u_macro/A_DIN[23], from g_ingress[2].u_fifo.u_low.wdata[23]_reg/Q
  +0.0368 ns  g_ingress[2].u_fifo.u_low.u_macro/A_DIN[22], from g_ingress[2].u_fifo.u_low.wdata[22]_reg/Q
  +0.0392 ns  g_ingress[2].u_lookup.u_table.u_macro/A_DIN[16], from g_ingress[2].u_lookup.table_wdata[16]_reg/Q
  +0.0409 ns  g_ingress[1].u_lookup.u_table.u_macro/A_DIN[3], from g_ingress[1].u_lookup.table_wdata[3]_reg/Q
  +0.0412 ns  g_ingress[2].u_lookup.u_table.u_macro/A_DIN[31], from g_ingress[2].u_lookup.table_wdata[31]_reg/Q
  +0.0414 ns  g_ingress[1].u_fifo.desc_hop[45]_reg/SCD, from g_ingress[1].u_fifo.retire_pos[8]_reg/Q
  +0.0416 ns  g_ingress[2].u_lookup.u_table.u_macro/A_ADDR[1], from g_ingress[2].u_lookup.table_addr[1]_reg/Q
  +0.0417 ns  g_ingress[2].u_lookup.u_table.u_macro/A_ADDR[3], from g_ingress[2].u_lookup.table_addr[3]_reg/Q
  +0.0419 ns  g_ingress[2].u_fifo.u_low.u_macro/A_DIN[7], from g_ingress[2].u_fifo.u_low.wdata[7]_reg/Q

With the block's fill drawn into the extraction (``make
fill-parasitics``, which must first reproduce the sign-off's SPEF: 67,645
nets, 818,103.9 fF, no net apart), the fill adds 12.39% of capacitance.
Slow setup is +0.081668 ns with the GDS fill and +0.040221 ns with the
flow's metal fill as well, both at ``stat_err_packet`` of ingress 2, so
the floor of 0 with the fill is kept; run 16 had -0.005 ns. Fast hold is
+0.037757 ns with both fills.

Every capacitance scaled (``make wire-cap-margin``), one corner a
session; the unscaled row equals the sign-off's slacks:

======  ====================  ==================  ====================
Factor  Setup, slow           Hold, fast          Hold, slow
======  ====================  ==================  ====================
1.00    +0.188689 ns          +0.024418 ns        +0.050263 ns
1.02    +0.139767 ns          +0.026587 ns        +0.057355 ns
1.05    +0.066104 ns          +0.029840 ns        +0.068324 ns
1.10    -0.056549 ns (1 end)  +0.035288 ns        +0.086063 ns
======  ====================  ==================  ====================

Setup at the typical corner is +1.5435 ns and at the fast corner +2.2009
ns unscaled, +2.176 ns at 1.10. The worst setup endpoint at every factor
is ``stat_err_packet`` of ingress 2; at 1.10 it alone misses, by 57 ps.
The block's own fill adds capacitance net by net (below), not uniformly.

The electrical limits hold at every corner with the worst slew at the
slow corner 0.527 ns against 0.5952 ns (``A_DIN[13]`` of the ingress 2
FIFO's low macro) and the worst load 294.7 fF against 300 fF
(``cap_data[225]_reg/Q``, an SRAM capture register). That register is
within 2% of its limit; the eco stage had it under the tenth's margin,
and the later stages' reroutes took it there.

5. Power
========

Power is 92.44 mW at the typical corner over the whole ``workload``
run, against 120.18 mW for release 1.2 (run 14) and 89.93 mW in run 16.
The split from ``make power-units``:

====================  ==========  ==========  ==========
Unit                  1.2 (mW)    run 16      run 18
====================  ==========  ==========  ==========
``fwd_ingress``       5.397       4.711       4.713
``fwd_lookup``        1.018       0.890       0.891
``fwd_ingress_fifo``  20.961      15.552      15.658
``fwd_xbar``          5.269       4.582       4.595
``fwd_egress_arb``    0.253       0.254       0.254
``fwd_rewriter``      14.126      12.193      12.188
``fwd_egress_buf``    5.028       4.001       4.012
``fwd_apb``           0.644       0.200       0.200
``fwd_stats``         2.739       0.145       0.145
clock tree            39.756      22.408      24.797
macros                24.949      24.947      24.947
total                 120.185     89.927      92.444
====================  ==========  ==========  ==========

The reset synchronizers' 0.044 mW are in the total. By kind, the
registers draw 24.92 mW, the 801 gate cells 3.39 mW, the 801 buffers
below them 1.74 mW, the ungated tree 24.80 mW (849 buffers), the
combinational logic 12.65 mW and the macros 24.95 mW. The 2.4 mW more
than run 16 are the ungated tree's: the clock stage's split of long tree
nets (30f94df) added its buffers there.

The static drop is 0.235% (2.82 mV) on ``VDD`` and 0.250% (3.00 mV) on
``VSS`` in the sign-off's case, against the block's share of 1%.
With the workload at the slow corner (``make slow-power``) power is 76.15 mW and the drop 0.235% on ``VDD`` and 0.253% (2.73 mV) on ``VSS``; both checks pass. With a vectorless activity of 0.2 at the inputs at the
slow corner, fed along the whole straps (``make vectorless-drop``), power
is 209.84 mW and the drop 2.463% (26.60 mV) on ``VDD`` and 2.289% on
``VSS``.

6. Clocks
=========

``make clock-figures`` on the sign-off's parasitics, one corner a
session, each first giving the sign-off's slacks:

=============  ======  ==========  ==========  ==========
Sinks          Count   Slow mean   Typ mean    Fast mean
=============  ======  ==========  ==========  ==========
gated flops    5,513   2.333 ns    1.473 ns    0.992 ns
ungated flops  2,171   2.272 ns    1.436 ns    0.970 ns
SRAM clocks    9       1.873 ns    1.183 ns    0.799 ns
all flops      7,684   2.316 ns    1.463 ns    0.986 ns
=============  ======  ==========  ==========  ==========

The skew over all ``clk`` flops is 0.387 ns at the slow corner, 0.255 ns
typical and 0.179 ns fast. The 801 gate copies of the 102 gates clock
5,545 of the 7,744 flops (71.6%); gate and buffer take 0.332 ns on
average at the slow corner. The port registers lie within 0.206 ns of the
mean (slow), against 500 ps. The worst clock-gating checks are +0.932 ns
of setup at the slow corner (an ingress 1 input gate, from
``loc_rx_valid``) and +0.216 ns of hold at the fast corner (an ingress 1
FIFO side-field gate). The worst register clock-pin slew at the typical
corner is 109.35 ps against 150 ps. The ``clk`` mean moves from run 16's
2.299, 1.459 and 0.987 ns to 2.316, 1.463 and 0.986 ns.

The load on the clock pins, from the sign-off's timing reports (pin, wire
and the first tree cell, with the corner's capacitance factor), is
132.4 fF on ``clk`` and 81.0 fF on ``pclk`` at the slow corner, 121.0 and
78.0 fF typical and 109.9 and 75.4 fF fast.

7. Other checks
===============

The density configuration (``signoff/mattole_fwd_density.toml``, the
kit's density deck on the final GDS) passed every rule of the block's
layers and ended SIGNOFF PARTIAL with one open item, ``TM2.c``, the
die-wide TopMetal2 minimum, as in every release: the block draws no
TopMetal2, which belongs to the chip. The own checks all passed: every
one of 219,962 instances on the approved list, hold buffers 1.09% of cell
area (1,669 cells), utilization 51.6% within the band of 48 to 52%, the
outline, macro, pin and chain checks of the floorplan, the capture
registers (worst 27.1 um from their macro pin), the clock tree at the
slow and fast corners, the table inputs on both netlists, the scan shift
through all nine chains (7,744 flops), the four-state reset run and an
empty TopMetal2.

Size, from the sign-off report: cell area 1,113,521 um2, macros 707,549
um2, utilization 51.65%, core 2,373.60 x 1,485.54 um, die 3,608,869 um2;
45,175 logic cells and 93,958 cells from synthesis; 67,072 placed cells;
the final netlist holds 67,081 instances without fill (9 macros, 7,661
ties, 383 antenna diodes) and 219,962 with it.

8. Stage figures
================

The eco stage started at +0.025 ns of setup and -0.066 ns of hold on the
routed database, with 5 slew and 1 load misses and 31 pins within a tenth
of a limit, and changed 55 cells. The hold stage added 52 hold buffers
and made 2 drivers smaller; its extraction gave +0.017 ns of fast hold
and +0.005 ns of slow setup. The margin stage resized 86 cells, took 103
fill cells, routed 188 nets again and gave +0.0244 ns of fast hold and
+0.1887 ns of slow setup without fill; its search with both fills had
reached +0.127 ns. The routed design area is 1,821,070 um2.

9. Not checked, weaknesses
==========================

* The hold at ``A_DIN[2]`` is 4.4 ps over the goal, set by a driver whose
  other load lies on a path with too little setup for the hold stage's
  rule. A trial on this build's eco database put a buffer at the macro pin
  instead when only the pin's own setup allows it; the hold stage's
  extraction then gave +0.039 ns, but that change was not built through
  the later stages or signed off, and is not in the flow.
* One capture register's load is at 98% of its limit (above).
* The SRAM macros are black boxes to DRC and LVS.
