================================================
Run 21: Release 2.2, the mended APB crossing
================================================

1. Run
======

Release 2.2 is the release 2.1 RTL with the APB crossing mended
(Mattole-FWD Specification, section 7.2), built in one flow run. A clean
checkout went into an empty build folder on 8 threads: ``make final`` at
6ccec62 built synthesis to the clock tree and a first route stage, and at
8a1db54 the route stage again with 4,500 um2 kept for the later stages,
then the ``eco``, ``hold``, ``margin`` and ``final`` stages. The checkout
moved to add4537, which changes documents and the reset-crossing check
only, and the steps of ``make signoff`` were run there as their own
targets, side by side where they are independent: the sign-off of
``signoff/mattole_fwd.toml`` with ``--record`` (``-j 8``) beside ``make
density`` and ``make views``, then ``make own-checks``, ``make
fill-parasitics`` and the release run (``--release``, ``-j 6``).

2. Build
========

The first route stage placed 77 spare groups with 1,500 um2 kept. Its
antenna repair then took 1,770 um2, which left 51.98% utilization and
about 700 um2 under the floorplan check's limit of 52% before the hold
and margin stages, which added about 850 um2 in release 2.0. The build
was stopped in the ``hold`` stage and the route stage run again with
4,500 um2 kept (8a1db54).

================================  ==========================  ==========================
Figure                            first route (6ccec62)       route of the release (8a1db54)
================================  ==========================  ==========================
room under 52%                    17,581 um2                  17,581 um2
groups                            77 on 11 x 7 tiles          66 on 11 x 6 tiles
spare area                        15,088.6 um2                12,933.0 um2
utilization after the route       51.98%                      51.92%
================================  ==========================  ==========================

The core is 2,378.40 x 1,485.54 um, 4.8 um wider than release 2.0's,
because the floorplan derives it from the synthesized cell area. The feed
points that ``scripts/power_sources.py`` derives from this floorplan equal
``signoff/mattole_fwd.power.toml``. The ``clk`` chains hold 966 or 967
flops and the ``pclk`` chain 63. The eco stage changed 76 cells, the hold
stage added 70 hold buffers, and the margin stage's search with both
fills went from -0.174 ns to +0.123 ns of slow setup (110 cells resized,
127 fill cells taken, 237 nets routed again), with +0.040 ns of fast hold.

A ``make views NUM_THREADS=4`` beside the sign-off rebuilt the floorplan
to clock-tree stages at 4 threads, because every stage stamps its thread
count, and was stopped in its route stage. The route, eco, hold, margin
and final databases were not touched, and the sign-off read only the
final one. ``make cts NUM_THREADS=8`` then built those four stages again;
their databases and scan chain file equal those of the development build
of the same RTL at 8 threads. The route stage's stamp, which the stopped
run had rewritten, was written back to its 8-thread value with a date
before the route database, and its log is the stopped run's. ``make views``
then ran at 8 threads on the untouched final database. A first ``make
views`` had stopped on a race with ``make density`` over the cell-list
stamp.

3. Sign-off
===========

The sign-off with ``--record`` ended:

::

  PASS  lvs          11 of 11 items passed, 1123 s
  PASS  drc          3 of 3 items passed, 3697 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mattole_fwd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, bench (twelve runs), structure,
placement, crossings, parasitics, electrical, grid, slack, corners,
coverage, antenna, equiv, macros, clocks, exceptions, constrained, sdc,
gatesim (24 runs), power, rtl, routing, mutants, ir, lvs, drc and goals.
No ``tool:`` row was needed. The timing against release 2.1 (run 20):

========================  ==============  ==============
Figure                    Release 2.1     Release 2.2
========================  ==============  ==============
setup, func, slow         +0.177865 ns    +0.2355 ns
setup, func, typical      +1.541094 ns    +1.4756 ns
setup, func, fast         +2.199454 ns    +2.1523 ns
hold, func, fast          +0.040099 ns    +0.040739 ns
hold, func, typical       +0.072413 ns    +0.050695 ns
hold, func, slow          +0.058788 ns    +0.059729 ns
hold, shift, fast         +0.040123 ns    +0.040761 ns
setup, shift, slow        +26.09768 ns    +26.065 ns
power, typical            93.06 mW        92.10 mW
static drop, worse rail   0.251%          0.227% (``VDD``)
========================  ==============  ==============

The worst setup endpoint is ``g_ingress[1].u_fifo.desc_used[4]_reg/D`` from
``loc_rx_valid``, and the worst hold an SRAM data input of ingress 2's FIFO
(``u_low.u_macro/A_DIN[42]``). Electrical limits: worst slew 0.5535 ns
against 0.5952 at an SRAM address input, worst load 257.6 fF against 300,
worst fanout 6 of 8. Clock pins: 107.87 ps worst slew at the typical
corner, port registers within 0.225 ns of the mean.

4. Density, own checks, fill
============================

The density configuration failed only ``rule/TM2.c``, which is pending
(TopMetal2 is the chip's layer), so it ended SIGNOFF PARTIAL with ``drc``
open, as in releases 2.0 and 2.1.

``make own-checks`` passed every check: the approved list (every
instance), hold buffers 1.02% of the cell area (1,573 cells), utilization
51.9% within the band of 48 to 52%, outline, macros, pins, routing layers
and the nine scan chains, the capture registers, the clock trees at the
slow and fast corners, the table-input and reset-crossing checks on the
synthesis and the final database for both resets, the scan shift (9
chains, 7,793 flops), TopMetal2 and the 66 spare groups, and the spare
check's test, which fails on a copy without ``spare_66`` and on one with an
open spare clock pin.

``make fill-parasitics`` passed. The extraction without fill equals the
sign-off's (67,731 nets, 0 apart). The GDS fill adds 8.53% of the wire
capacitance and both fills 12.38%.

============================  ==============  ==============
Fill in the extraction        Slow setup      Fast hold
============================  ==============  ==============
none (sign-off)               +0.235495 ns    +0.040739 ns
GDS fill                      +0.117230 ns    +0.040387 ns
GDS and the flow's metal fill +0.033159 ns    +0.037020 ns
============================  ==============  ==============

Release 2.1 missed this figure by 0.270 ns at the ``CTRL`` read data. The
flow's margin stage sizes the drivers on parasitics with both fills, which
the ECO did not do.

5. Release run
==============

``signoff run signoff/mattole_fwd.toml --release`` on the same build,
started after the recorded sign-off had written ``runs/signoff.csv``,
ended:

::

  PASS  drc          3 of 3 items passed, 847 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mattole_fwd: 30 passed; not applicable: frozen, rebuilt, levels, faults

6. The crossing check
=====================

``scripts/check_reset_crossings.py`` on the whole-RTL synthesis of release
2.1 (commit a4af987) and of release 2.2:

::

  FAIL  reset crossings  .../mattole_fwd.v: 0 unread clocks, 162 offenders;
        6047 registers of clk that rst_n leaves alone are not judged
        pclk register prdata[0]_reg takes u_apb.acknowledge_seen_reg, which
        rst_n clears asynchronously, at its input
  PASS  reset crossings  .../mattole_fwd.v: 1686 registers cleared by rst_n;
        of those it leaves alone outside clk (60 in pclk) none samples the pin
        or a register that it clears, but 1 first synchronizer stages; 6047
        registers of clk that rst_n leaves alone are not judged

The 162 offender lines of release 2.1 name 49 registers: ``busy``,
``responded``, ``pready``, ``pslverr``, the 12 address bits and the
direction of the held request and the 32 data registers (``prdata``), each
reached through ``acknowledge_seen`` and ``core_ready``, the data registers
at their inputs and at the enable of their clock gate. For ``presetn`` both netlists pass. ``make mutant-proofs``
passed its 9 tasks; the armed mutant's proof now holds with 2 ``pclk``
edges per ``clk`` cycle and fails with 3 (512 s).

7. Not checked, weaknesses
==========================

* The bench asserts ``rst_n`` at fixed phases, and no bench case makes the
  core half acknowledge after the assertion. A randomized simulation of
  the APB slave alone, with clk at a random phase and sampling flops that
  take a random value near an edge, gave no error in 6,000 accesses; it is
  not kept in the repository.
* The comment in ``rtl/fwd_apb.sv`` on the extra acknowledge stage, and
  the constraint comment on ``rst_n`` into ``pclk``, state the crossing less
  exactly than specification section 7.2. Changing them rebuilds the
  layout.
* The slow-corner drops, the wire-capacitance table, the power by unit and
  the clock figures were not run on release 2.2.

8. Continuous integration
=========================

``.ci/run`` on a clean clone of 7e3446a (the run's figures and documents)
with an empty ``HOME`` passed in 453 s (7 min 33 s), beside the release
run. It ran the reset-crossing test and the check on the synthesis for
both resets.
