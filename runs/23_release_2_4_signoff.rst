=======================================================
Run 23: Release 2.4, antenna diodes at the SRAM macros
=======================================================

1. Run
======

Release 2.4 is the release 2.3 RTL, built in one flow run with an antenna
diode of its own beside every SRAM input pin and every input that an SRAM
output drives (Mattole-FWD Specification, section 9.4). The GDS of
release 2.3's flow had shown two antenna faults that the router's check
does not see: on the GDS the macros' own wire joins those nets, and a
diode or driver protects a gate only through the metal that joins them.

``make final NUM_THREADS=8`` built the stages from synthesis to the filled
GDS into an empty build folder, with the flow of commit 51e45f6. That
build left one SRAM data input over its slew limit (section 2); the margin
stage was changed (commit 0e79c49), and ``make final`` redid the margin
and final stages alone, so every stage's inputs are those of 0e79c49. A clean checkout of 0e79c49 was then
pointed at that build folder, and its ``make synth final NUM_THREADS=8``
found every stage current and ran nothing. The steps of ``make signoff``
ran there as their own targets: ``make views``, then the sign-off of
``signoff/mattole_fwd.toml`` with ``--record`` (``-j 8``) beside ``make
density`` and ``make antenna-strict`` (4 threads), then ``make
own-checks``, ``make fill-parasitics`` and the release run (``--release``,
``-j 6``) side by side. The driver script was kept outside the
repository.

2. Build
========

================================  ==========================
Figure                            Release 2.4
================================  ==========================
macro antenna targets             2,634: 2,154 SRAM inputs (1,566 tied), 480 capture-register inputs
their diodes                      2,634 ``sg13g2_antennanp`` (14,338 um2), all within 43.56 um
room under 52% at the spares      5,789 um2 (4,500 kept)
groups                            6 on 3 x 2 tiles of 792.6 x 742.8 um
spare area                        1,175.7 um2 (90 cells)
utilization after the spares      51.87%
router's antenna repair           353 jumpers on 274 nets and 74 diodes on the global routes;
                                  315 and 9 diodes after detailed routing (183, then 6 nets)
================================  ==========================

The route stage set a diode at each of the 2,634 pins before the first
global route; the legalizer moved them up to 39.7 um, most into the two or
three rows in front of their pins. After the repairs the match found 2,633
pins with a diode and rewired one. At the end of the stage one tied input
of table 0 (``A_BIST_BM[9]``) was 54.6 um from its diode, and the eco stage
gave it a new one. The hold stage
(18 hold buffers) left every pin with its diode. The final stage's list
(``macro_diodes.rpt``) has all 2,634 pins within 43.56 um of their diode,
412 further diodes (the router's repair, and diodes that a pin no longer
needs) on no pin.

The first build ended with ``g_ingress[1].u_lookup.u_table.u_macro/A_DIN[29]``
at 0.632 ns of slew against the SRAM's 0.595 ns at the slow corner. It had
0.489 ns at the start of the eco stage, whose rerouting of its changed nets
lengthened it, and no later stage looked at slew. Its driver is
``hold27660`` (``sg13g2_buf_1``, 266 um from the pin), with +0.146 ns of
fast hold at the pin. The margin stage now raises the driver of any pin
that misses a slew or load limit with both fills in the extraction by one
size, unless its size is kept for hold; it raised ``hold27660`` and
``hold27672`` to ``sg13g2_buf_2`` and left no miss. Its search ended at
+0.048 ns of slow setup with both fills, under its +0.10 ns target (floor
0), with 4 weak drivers left.

3. Sign-off
===========

The sign-off with ``--record`` ended:

::

  PASS  lvs          11 of 11 items passed, 840 s
  PASS  drc          3 of 3 items passed, 2959 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mattole_fwd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, bench (twelve runs), structure,
antenna (0 nets in the router's view), placement, crossings, coverage,
grid, equiv, macros, parasitics, electrical, slack, corners, clocks,
constrained, exceptions, gatesim (24 runs), rtl, power, sdc, routing,
mutants, ir, lvs, drc and goals. No ``tool:`` row was needed. The timing
against release 2.3 (run 22):

========================  ==============  ==============
Figure                    Release 2.3     Release 2.4
========================  ==============  ==============
setup, func, slow         +0.2644 ns      +0.2424 ns
setup, func, typical      +1.6396 ns      +1.6153 ns
setup, func, fast         +2.2646 ns      +2.2283 ns
hold, func, fast          +0.040181 ns    +0.029523 ns
hold, func, typical       +0.079497 ns    +0.083602 ns
hold, func, slow          +0.10808 ns     +0.132137 ns
hold, shift, fast         +0.040206 ns    +0.029545 ns
setup, shift, slow        +25.744 ns      +25.673 ns
power, typical            91.55 mW        90.86 mW
static drop, worse rail   0.3715% (VSS)   0.2719% (VSS)
========================  ==============  ==============

The worst setup endpoint is ``g_ingress[2].u_lookup.table_addr[0]_reg/D``
from ``byp_rx_valid``, and the worst hold table 0's ``A_ADDR[4]`` from
``table_addr[4]_reg`` (+0.0295 ns fast, within the goal of +0.020 ns). The
worst removal is ``u_xing_preset`` into ``u_apb.request_reg`` (+0.218 ns
fast). The worst drop is 3.26 mV on ``VSS`` at a router's antenna diode
(``ANTENNA_9``). Electrical limits: worst slew 0.5279 ns against 0.5952 at
table 1's ``A_DIN[31]`` (``A_DIN[29]``, the first build's miss, no longer
among the worst), worst load 261.8 fF against 300, worst fanout 8 of 8.
Clock pins: 109.96 ps worst slew at the typical corner of 7,800 pins, port
registers within 0.208 ns of the mean. Coverage: lines 100%, branches
99.4%. Mutants: 29 of 30 and 18 of 20 control caught; the survivors are
the three of release 2.0.

4. Antennas on the GDS
======================

``make antenna-strict`` (4 threads, 15 minutes) read the final GDS with the
SRAM cells (3,948,314 GatPoly shapes, the bit cells among them) and ended:

::

  # 31 rule categories in the report, 0 markers
  PASS  no antenna marker

The same check on the first build's GDS, before the margin stage's change,
also ended with 0 markers. ``make antenna-strict-test`` shows the copy of
the deck failing an inverter with a 0.33 x 200 um Metal1 wire on its
input (14 markers, Ant.b from Metal1 up, layer ratio 273.0) and passing
the same wire with an ``sg13g2_antennanp`` on it and a 20 um wire without
one.

The release 2.3 layout was rebuilt from the flow of e8feaaf on 8 threads,
from this run's clock-tree database (its route stage again placed 84
spare groups in 21,015 um2, as in run 22), and the same check ran on its
GDS (12 threads, 19 minutes). It failed with 60 markers at 7 places,
each gate listed once per layer from the first whose summed metal ratio
passes 200:

* ``place20014/A`` on the net of ingress 0's high FIFO ``A_ADDR[3]``: 266
  summed to Metal5 (Metal3 145.8, Metal2 95.0, Metal5 16.6);
* that SRAM's own ``A_ADDR[7]`` gates: 227 (Metal5 143.1, Metal2 72.0);
* five more places at 204 to 212: that SRAM's ``A_ADDR[3]`` gates, a
  buffer beside ``place20014``, and gates at (1203.6, 1419.1),
  (223.0, 829.4) and (2249.6, 791.5) um.

The first two are the faults found on that layout; in release 2.4 these
pins have their diodes and the check finds none.

5. Density, own checks, fill
============================

The density configuration failed only ``rule/TM2.c``, which is pending
(TopMetal2 is the chip's layer), so it ended SIGNOFF PARTIAL with ``drc``
open, as in releases 2.0 to 2.3. Its first start failed at once, because
it computed the build's cell-list stamp beside ``make antenna-strict``
(``mv: cannot stat 'build/cells/inputs.sha.new'``); it was started again
alone and ran to the end.

``make own-checks`` passed every check: the four-state reset run, the
approved list (221,474 instances), hold buffers 1.14% of the cell area
(1,753 cells), utilization 51.9% within the band of 48 to 52%, outline,
macros, keep-outs, pins, routing layers and the nine scan chains, the
capture registers (worst 23.9 um from their pin), the clock trees at the
slow and fast corners, the table-input and reset-crossing checks on the
synthesis and the final database for both resets, the scan shift (9
chains, 7,794 flops), TopMetal2 and the 6 spare groups (every logic cell
within 1,139 um of a spare of each type), and the spare check's test,
which fails on a copy without ``spare_06`` and on one with an open spare
clock pin.

``make fill-parasitics`` passed. The extraction without fill equals the
sign-off's (67,493 nets, 0 apart). The GDS fill adds 8.55% of the wire
capacitance and both fills 12.33%.

=============================  ==============  ==============
Fill in the extraction         Slow setup      Fast hold
=============================  ==============  ==============
none (sign-off)                +0.242430 ns    +0.029523 ns
GDS fill                       +0.099682 ns    +0.043703 ns
GDS and the flow's metal fill  +0.016293 ns    +0.044179 ns
=============================  ==============  ==============

With both fills the worst setup endpoint is
``g_ingress[2].u_ingress.closed_err_2_reg/D`` (+0.262 ns without fill), then
two ``u_apb.read_data`` bits; the margin stage's search had ended at
+0.048 ns of slow setup with both fills.

6. Release run
==============

``signoff run signoff/mattole_fwd.toml --release`` on the same build,
started after the recorded sign-off had written ``runs/signoff.csv``,
ended:

::

  PASS  drc          3 of 3 items passed, 817 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mattole_fwd: 30 passed; not applicable: frozen, rebuilt, levels, faults

7. Not checked, weaknesses
==========================

* The spare groups went from 84 to 6, because the diodes took the room
  under 52%; 1,566 of the diodes sit on tied inputs, whose tie cell lies
  within about 5 um of the pin.
* A diode is up to 43.6 um from its pin where the channel is full; the
  router then joins it by a longer wire, and the strict check is the only
  judge of that join.
* The slow-corner drops, the wire-capacitance table, the power by unit and
  the clock figures were not run on release 2.4.
* The stages were built in the development checkout, not in a clean
  clone; the clean clone's ``make`` found them current.

8. Continuous integration
=========================

``.ci/run`` on a clean clone of 0e79c49 (the flow, scripts and tests of
the run) with an empty ``HOME`` passed in 463 s (7 min 43 s), beside the
sign-off. It ran the new ``make antenna-strict-test``, which failed the
bare wire with 14 markers and passed the diode and the short wire.
