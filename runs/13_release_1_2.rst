======================================================
Run 13: Release 1.2, setup margin for the block's fill
======================================================

1. Cause
========

The block's fill is not in the sign-off extraction. ``eco/fill.py`` adds
Activ and Metal1 to Metal5 fill to the GDS alone, and the flow's own metal
fill lies in the database as fill objects, which the extractor skips.
``make fill-parasitics`` draws both into a copy of the database as ground
shapes and extracts it as sign-off does. On release 1.1 (run 12's build)
the extraction without the added shapes equals sign-off's SPEF on all
70,440 nets, and with them the results below follow at the slow corner.

==========================================  ==============  =================
Parasitics                                  Added capacity  Slow setup
==========================================  ==============  =================
sign-off's                                  none            +0.028 ns
with the GDS fill                           +8.95%          -0.234 ns, TNS
                                                            -9.046 ns over 97
with the GDS fill and the flow's metal      +12.91%         -0.302 ns, TNS
fill                                                        -17.853 ns over
                                                            152
==========================================  ==============  =================

Per net the GDS fill adds a median of 7.2%, 20.0% at the 90th percentile
and 47.9% at the 99th, and 7,035 of the 70,440 nets gain more than 20%.
Metal4 fill adds the most (21.1 pF of 72.8 pF), then Metal3, Metal2,
Metal5 and Metal1. Grounded fill bounds floating fill from above, and the
Activ fill (6,008 shapes) is left out, since Activ has no routing layer in
the database.

The paths that the fill breaks leave their launch registers through
drive-1 buffers and gates on long nets. On the old worst path
(``crc_state[22]`` to ``mid_state[28]`` of the egress 1 rewriter) two
``sg13g2_buf_1`` that global placement inserted drive 59 fF and 91 fF at
slews of 0.38 and 0.57 ns, and a third drives 56 fF. The flow's setup
repair after routing (``flow/eco.tcl``) stops at a margin of +0.020 ns on
the extracted parasitics, so it had no reason to size them. For the next
full build of the flow, that repair should time the slow corner on
parasitics that include the fill, with a margin of about 0.1 ns. The 1.0
flow is left as it is.

2. Change list
==============

``make setup-search`` sizes drivers through the timer on the release 1.1
database. The slow corner is timed twice, on the parasitics with both
fills and on sign-off's with 10% more capacitance, and the fast corner
watches hold. A larger cell must fit the fill beside it. It grows to the
right, or a logic cell slides left by up to its growth so that its new
outline covers the old one. Registers only grow to the right, so that no
clock pin moves. Where a cell does not fit, it goes back to its size and
the search runs again without it. Resizing strictly in place stopped at
-0.023 ns with both fills, which is why 17 logic cells slide (0.48 to
1.92 um, each within its row). The search's own lines:

.. code-block:: text

   # Setup margin 0.1 ns. Worst slack in the search session, before and after:
   #   setup slow1 on build/fill_parasitics/eco1/with_database_fill/slow_1p08V_125C.spef  -0.3023 -> +0.0730 ns
   #   setup slow2 on build/setup_search/slow_1p08V_125C.x1.10.spef  -0.2767 -> +0.0471 ns
   #   hold  fast on build/signoff/mattole_fwd_eco1/parasitics/fast_1p32V_m40C.spef  +0.0391 -> +0.0391 ns

The committed list (``eco/setup_margin.changes``) resizes 59 cells, takes
69 fill cells and routes 129 nets again. The resizes are listed below.

=====================================  =====
Change                                 Cells
=====================================  =====
``nand2_1`` to ``nand2_2``             15
``buf_1`` to ``buf_2``                 13
``buf_1`` to ``buf_4``                 1
``buf_2`` to ``buf_4``                 9
``buf_2`` to ``buf_8``                 1
``buf_4`` to ``buf_8``                 2
``sdfrbpq_1`` to ``sdfrbpq_2``         9
``inv_1`` to ``inv_2``                 4
``inv_2`` to ``inv_4``                 1
``nor3_1`` to ``nor3_2``               2
``nor2_1`` to ``nor2_2``               1
``a21oi_1`` to ``a21oi_2``             1
=====================================  =====

The stage ``eco2`` applies the list and checks it against the database
(each start master, each taken fill cell, and the nets whose pins moved
or changed shape, which must be exactly the listed ones).
``scripts/test_setup_changes.sh`` shows each of these checks stopping the
stage on a planted list.

3. Run
======

The run is a clean checkout of ``d9bb55c``. Its build folder started as a
copy of run 12's stage folders from synthesis to ``eco1``, made once run
12 had finished ``eco1``, and make's content stamps found them unchanged,
so the run built ``eco2`` and everything after it. The commands were

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record
   signoff run signoff/mattole_fwd_eco2.toml --release -j 8 --out build/signoff/release

then ``make fill-parasitics``, ``make wire-cap-margin`` and ``make images
IMAGE_STAGE=eco2`` on the same build. The wire-capacitance analysis first
stopped at its own input check, because the corner table that it now
reads left its corner variable set to the table's last entry; the script
reads the table first since then (commit 34c40a7), and it ran on
this script. Run 12's sign-off ran beside this one until 03:11.

==========  ==========  ====================================================
Stage       Time        Note
==========  ==========  ====================================================
eco2        10 min      apply 5 min; detailed routing from 280 faults to 0
                        in four passes, no antenna miss
views       2 min
sign-off    41 min      DRC 2,338 s of it, with the kit's extra rules
density     11 min
own checks  3 min
release     11 min
==========  ==========  ====================================================

4. Verdicts
===========

The sign-off and the release run both ended with SIGNOFF PASS, and every
goal of the ECO was met:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 224 s
   PASS  slack        39 of 39 items passed, 93 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mattole_fwd_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mattole_fwd_eco2: 31 passed; not applicable: rebuilt, levels, faults

The density configuration ``signoff/mattole_fwd_eco2_density.toml`` left
only the die-wide TopMetal2 minimum open, as pending. Its table is that of
run 12 within 0.02 points: Activ 36.21%, Metal1 44.99%, Metal2 40.45%,
Metal3 39.57%, Metal4 43.95%, Metal5 42.55%, TopMetal1 36.25%, TopMetal2
0.00%. The own checks all passed, among them the approved list, hold
buffers (1,370 cells, 0.87% of the cell area, unchanged), utilization
51.6%, the floorplan, capture registers, the clock tree at both corners,
table inputs, the nine scan chains and the empty TopMetal2.

The main figures against release 1.1 (run 12) are listed below.

================================  ====================  ====================
Figure                            Release 1.1           Release 1.2
================================  ====================  ====================
setup, slow corner, ``func``      +0.028 ns             +0.306 ns
setup, typical, fast              +1.633, +2.251 ns     +1.633, +2.251 ns
hold, fast corner                 +0.039107 ns          +0.039035 ns
hold, typical, slow               +0.075, +0.121 ns     +0.075, +0.121 ns
``shift`` mode                    setup over 26 ns,     setup over 26 ns,
                                  hold +0.039108 ns     hold +0.039036 ns
power, typical, workload          120.18 mW             120.18 mW
static drop, worse rail           0.241% (2.89 mV)      0.241% (2.89 mV)
cell area                         1,146,345 um2         1,146,563 um2
wire length                       4,636,659 um          4,636,708 um
frozen check against the start    29 added, 4 resized,  0 added, 59 resized,
                                  0 moved, 86 nets      17 moved (listed
                                  rerouted              under ``except``),
                                                        165 nets rerouted
================================  ====================  ====================

The frozen check counts 165 nets rerouted against the 129 whose wires the
stage destroys. The other 36 were most likely moved by the detailed router
while it cleared the faults around the new wires; they were not traced
one by one.

5. Endpoints before and after
=============================

The ten worst setup endpoints at the slow corner and hold endpoints at the
fast corner, as the stage's own extraction gives them (equal to sign-off's
worst slacks), are listed below.

==  ================================================  =======  ================================================  =======
#   Setup, release 1.1                                ns       Setup, release 1.2                                ns
==  ================================================  =======  ================================================  =======
1   ``g_egress[1].u_rewriter.mid_state[28]``          +0.0283  ``g_ingress[1].u_fifo.offset[13]``                +0.3063
2   ``g_ingress[1].u_fifo.offset[13]``                +0.0626  ``g_ingress[0].u_fifo.position[16]``              +0.3121
3   ``g_ingress[1].u_fifo.offset[4]``                 +0.0790  ``g_ingress[0].u_fifo.position[19]``              +0.3175
4   ``g_ingress[1].u_fifo.offset[2]``                 +0.0816  ``g_ingress[0].u_fifo.position[1]``               +0.3221
5   ``g_ingress[1].u_fifo.offset[3]``                 +0.0823  ``g_ingress[0].u_fifo.position[11]``              +0.3223
6   ``g_ingress[1].u_fifo.offset[11]``                +0.0831  ``g_ingress[0].u_fifo.position[7]``               +0.3225
7   ``g_ingress[1].u_fifo.offset[12]``                +0.0835  ``g_ingress[0].u_fifo.position[12]``              +0.3243
8   ``g_ingress[1].u_fifo.offset[1]``                 +0.0843  ``g_ingress[1].u_fifo.offset[4]``                 +0.3261
9   ``g_ingress[2].u_fifo.position[13]``              +0.0930  ``g_ingress[1].u_fifo.offset[2]``                 +0.3287
10  ``g_ingress[2].u_fifo.position[17]``              +0.0947  ``g_ingress[1].u_fifo.offset[3]``                 +0.3294
==  ================================================  =======  ================================================  =======

All endpoints are the registers' ``D`` pins. Hold is unchanged within
0.2 ps at its ten worst endpoints, nine of them SRAM inputs.

==  ===================================================  =======  =======
#   Hold, fast corner                                    1.1 ns   1.2 ns
==  ===================================================  =======  =======
1   ``g_ingress[0].u_lookup.u_table.u_macro/A_DIN[12]``  +0.0391  +0.0390
2   ``g_ingress[0].u_lookup.u_table.u_macro/A_ADDR[0]``  +0.0397  +0.0397
3   ``g_ingress[2].u_fifo.u_low.u_macro/A_DIN[45]``      +0.0404  +0.0403
4   ``g_ingress[2].u_fifo.u_low.u_macro/A_DIN[39]``      +0.0406  +0.0405
5   ``g_ingress[0].u_lookup.u_table.u_macro/A_ADDR[3]``  +0.0407  +0.0407
6   ``g_ingress[2].u_fifo.u_low.u_macro/A_DIN[18]``      +0.0410  +0.0409
7   ``g_ingress[0].u_lookup.u_table.u_macro/A_DIN[6]``   +0.0423  +0.0422
8   ``g_ingress[0].u_lookup.u_table.u_macro/A_DIN[26]``  +0.0441  +0.0440
9   ``g_egress[0].u_buf.credit_in_reg/D``                +0.0449  +0.0450
10  ``g_ingress[0].u_lookup.u_table.u_macro/A_DIN[0]``   +0.0449  +0.0448
==  ===================================================  =======  =======

6. Margin against the fill
==========================

``make fill-parasitics`` on the release 1.2 database (calibration again
exact on all 70,440 nets) gives the slow-corner setup below. The fill
adds the same capacitance as on release 1.1 (+8.95% and +12.91%).

=========================================  ==============  ==============
Parasitics                                 Release 1.1     Release 1.2
=========================================  ==============  ==============
sign-off's                                 +0.028 ns       +0.306 ns
with the GDS fill                          -0.234 ns       +0.154 ns
with the GDS fill and the flow's fill      -0.302 ns       +0.062 ns
=========================================  ==============  ==============

With both fills the worst endpoint is
``g_ingress[1].u_ingress.stat_err_packet_reg/D`` (+0.062 ns), then
``g_egress[2].u_buf.in_data[47]_reg/D`` (+0.096 ns) and
``g_egress[2].u_rewriter.mid_state[20]_reg/D`` (+0.105 ns). Fast-corner
hold reads +0.043 ns with the fill, against +0.039 ns without.

``make wire-cap-margin`` scales every capacitance of the sign-off SPEF.
Its table before (run 12's build, the release 1.1 database) and after is
listed below. Each unscaled row reproduced sign-off's slacks.

======  ============================  ============================
Factor  Release 1.1, slow setup       Release 1.2, slow setup
======  ============================  ============================
1.00    +0.028 ns                     +0.306 ns
1.02    -0.033 ns, 2 endpoints        +0.268 ns
1.05    -0.124 ns, 40 endpoints       +0.210 ns
1.10    -0.277 ns, 130 endpoints      +0.085 ns
======  ============================  ============================

Fast-corner hold rises with the factor in both releases (+0.041 ns at
1.10 in release 1.2).

7. Not checked
==============

* The fill is drawn as grounded metal, the upper bound of floating fill,
  and the Activ fill is left out.
* The figures with fill rest on the kit's pattern-rule extraction, not on
  a field solver.
* The extra 36 rerouted nets of section 4 were not traced.
* The run's build folder was not empty at its start (section 3). Section
  8 rebuilds the layout from an empty folder.
* Between its rounds the search puts cells that do not fit back to their
  size by a swap in the database, and the next round's sizing times the
  design after it. Whether every required time was refreshed after such a
  swap was not checked on its own. The list's result is timed in fresh
  sessions only, by the stage's extraction and by the sign-off.
* The search and the apply step of ``eco/setup_margin.tcl`` each define
  the same small procedure for a pin's shapes. It stays so in this
  release, because the script is an input of the signed-off stage.

8. Rebuild from an empty build folder
=====================================

To show that the signed-off layout follows from committed files alone,
a clean checkout of ``5181250`` (build inputs of ``d9bb55c``) ran

.. code-block:: text

   make eco2 NUM_THREADS=8

into an empty build folder, from 04:08 to 05:48 (1 h 40 min, with CI
running beside it for 8 minutes). Its final, ``eco1`` and ``eco2`` DEF
files and netlists are identical to those of runs 12 and 13 byte for
byte, ``strmcmp`` finds no difference between its ``eco2`` GDS and run
13's, and the stage's setup reports at the slow and fast corners are the
same. The sign-off itself was not run again on this build.
