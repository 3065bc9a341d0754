=============================================================
Run 22: Release 2.3, an APB access decided at its second edge
=============================================================

1. Run
======

Release 2.3 is the release 2.2 RTL with the APB slave deciding each access
at the second ``pclk`` edge of its access phase (Mattole-FWD Specification,
section 7.2), built in one flow run. ``make final NUM_THREADS=8`` built the
stages from synthesis to the filled GDS into an empty build folder from the
inputs of commit 7335985 (RTL, constraints and flow; the checkout also
held uncommitted documents, which no stage reads). A clean checkout
of c0b3d51 (documents only since 7335985) was then pointed at that build
folder, and its ``make synth final NUM_THREADS=8`` found every stage
current and ran nothing. The steps of ``make signoff`` ran there as their
own targets: ``make views`` and then ``make density`` beside the sign-off
of ``signoff/mattole_fwd.toml`` with ``--record`` (``-j 8``), then ``make
own-checks``, ``make fill-parasitics`` and the release run
(``--release``, ``-j 6``) side by side. The driver script was kept
outside the repository.

2. Build
========

================================  ==========================
Figure                            Release 2.3
================================  ==========================
room under 52% at the spares      21,015 um2 (4,500 kept)
groups                            84 on 12 x 7 tiles of 198.2 x 212.2 um
spare area                        16,460.2 um2 (1,260 cells)
utilization after the spares      51.87%
antenna repair                    352 jumpers on 280 nets, no diode
================================  ==========================

The core is 2,377.92 x 1,485.54 um, 0.48 um narrower than release 2.2's,
because the floorplan derives it from the synthesized cell area. The
``clk`` chains hold 966 or 967 flops and the ``pclk`` chain 64 (one more:
``pending_seen``). The eco stage made 21 new or resized cells, the hold
stage added 27 hold buffers, and the margin stage's search with both
fills went from -0.086 ns to +0.112 ns of slow setup in three rounds,
with +0.040 ns of fast hold; it left 11 drive-1 cells on weak nets near
the worst paths (no drive 2, size kept or no room). The route stage had 0
router violations and 0 antenna violations after its repair.

3. Sign-off
===========

The sign-off with ``--record`` ended:

::

  PASS  lvs          11 of 11 items passed, 1082 s
  PASS  drc          3 of 3 items passed, 3589 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mattole_fwd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, bench (twelve runs), structure,
antenna, placement, crossings, coverage, grid, equiv, macros, parasitics,
electrical, slack, corners, clocks, constrained, exceptions, gatesim (24
runs), rtl, power, sdc, routing, mutants, ir, lvs, drc and goals. No
``tool:`` row was needed. The timing against release 2.2 (run 21):

========================  ==============  ==============
Figure                    Release 2.2     Release 2.3
========================  ==============  ==============
setup, func, slow         +0.2355 ns      +0.2644 ns
setup, func, typical      +1.4756 ns      +1.6396 ns
setup, func, fast         +2.1523 ns      +2.2646 ns
hold, func, fast          +0.040739 ns    +0.040181 ns
hold, func, typical       +0.050695 ns    +0.079497 ns
hold, func, slow          +0.059729 ns    +0.10808 ns
hold, shift, fast         +0.040761 ns    +0.040206 ns
setup, shift, slow        +26.065 ns      +25.744 ns
power, typical            92.10 mW        91.55 mW
static drop, worse rail   0.227% (VDD)    0.3715% (VSS)
========================  ==============  ==============

The worst setup endpoint is ``g_ingress[1].u_fifo.desc_hop[7]_reg/D`` from
``g_ingress[1].u_ingress.hop_limit[1]_reg``, and the worst hold an SRAM
data input of ingress 2's table (``u_table.u_macro/A_DIN[31]``). The
worst removal is ``u_xing_preset`` into ``u_apb.request_reg`` (+0.223 ns
fast). The worst drop is 4.46 mV on ``VSS`` at a ``clk`` tree buffer.
Electrical limits: worst slew 0.5796 ns against 0.5952 at an SRAM data
input, worst load 265.9 fF against 300, worst fanout 5 of 8. Clock pins:
110.38 ps worst slew at the typical corner of 7,878 pins, port registers
within 0.204 ns of the mean. Mutants: 29 of 30 and 18 of 20 control
caught; the survivors are the three of release 2.0.

4. Density, own checks, fill
============================

The density configuration failed only ``rule/TM2.c``, which is pending
(TopMetal2 is the chip's layer), so it ended SIGNOFF PARTIAL with ``drc``
open, as in releases 2.0 to 2.2.

``make own-checks`` passed every check: the four-state reset run, the
approved list (219,935 instances), hold buffers 1.02% of the cell area
(1,575 cells), utilization 51.9% within the band of 48 to 52%, outline,
macros, pins, routing layers and the nine scan chains, the capture
registers, the clock trees at the slow and fast corners, the table-input
and reset-crossing checks on the synthesis and the final database for
both resets, the scan shift (9 chains, 7,794 flops), TopMetal2 and the 84
spare groups, and the spare check's test, which fails on a copy without
``spare_84`` and on one with an open spare clock pin.

``make fill-parasitics`` passed. The extraction without fill equals the
sign-off's (67,580 nets, 0 apart). The GDS fill adds 8.46% of the wire
capacitance and both fills 12.27%.

============================  ==============  ==============
Fill in the extraction        Slow setup      Fast hold
============================  ==============  ==============
none (sign-off)               +0.264352 ns    +0.040181 ns
GDS fill                      +0.111804 ns    +0.034407 ns
GDS and the flow's metal fill +0.054689 ns    +0.028312 ns
============================  ==============  ==============

5. Release run
==============

``signoff run signoff/mattole_fwd.toml --release`` on the same build,
started after the recorded sign-off had written ``runs/signoff.csv``,
ended:

::

  PASS  drc          3 of 3 items passed, 987 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mattole_fwd: 30 passed; not applicable: frozen, rebuilt, levels, faults

6. The change, checked before the build
=======================================

The bench's ``core_reset`` run now ends with 32 accesses after a stop of
``pclk``: a table read, a table write, a ``CTRL`` read and a ``CTRL``
write, each with ``pclk`` stopped 1 to 4 cycles after a ``CTRL`` write and
either a 272 ns core reset inside the stop (``pclk`` runs again 1 us after
its release) or ``pclk`` running again with ``rst_n`` low and ``rst_n``
rising 0 to 3 periods later. Built with the same bench:

* on the release 2.2 RTL (commit 78006c6), the run fails: every access
  after a stop with a reset in it is never answered (``APB access to 0x4e0
  took more than 64 pclk cycles``), and so is the ``CTRL`` write that
  follows, because ``busy`` stays high;
* on the release 2.3 RTL it passes: those accesses end normally after 10
  (table) and 9 (``CTRL``) ``pclk`` cycles, and every access set up with
  ``rst_n`` still low, or released with ``pclk``, ends with ``pslverr`` after
  4 cycles and leaves the entry and ``CTRL`` as they were.

With the decision one cycle later, the run's earlier resets no longer met
a credit pulse of ``up_rx``, and the sign-off's mutant check let "rx_credit
is never reset" (``rtl/fwd_ingress_fifo.sv``, ``g_ingress[0]``) survive;
the run's new step, a core reset in the middle of a cycle in which that
credit is high, catches it again. The bench may hold at most twelve runs,
so the steps extend ``core_reset``. ``make mutant-proofs`` kept its nine
verdicts (apb_armed edges2 PASS in 450 s, edges3 FAIL). The reset-crossing
check passes the new synthesis for both resets (for ``rst_n``: 61
registers in ``pclk`` that it leaves alone, no offender).

7. Not checked, weaknesses
==========================

* A stop of ``pclk`` inside an access, which the interface does not allow,
  with a core reset in it, can still leave that access without an answer;
  the bench does not stop ``pclk`` inside an access.
* The bench asserts ``rst_n`` at fixed phases, and no bench case makes the
  core half acknowledge after the assertion.
* The slow-corner drops, the wire-capacitance table, the power by unit and
  the clock figures were not run on release 2.3.
* The stages were built in the development checkout, not in a clean
  clone; the clean clone's ``make`` found them current, which shows that
  their inputs equal the committed ones.

8. Continuous integration
=========================

``.ci/run`` on a clean clone of 7335985 (the RTL, bench and constraints of
the run) with an empty ``HOME`` passed in 409 s (6 min 49 s), beside the
flow run. It ran the bench with the new ``core_reset`` steps, the
reset-crossing test and the check on the synthesis for both resets.
