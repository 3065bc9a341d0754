==============================================
Run 19: First build of the time-out ECO
==============================================

1. Run
======

Release 2.0 was rebuilt from its own commit cf158c9 into an empty build
folder (``git archive`` of the commit, ``make final NUM_THREADS=8``, the
tree and its build then moved to ``build/release_2_0/``, where
``eco/eco.mk`` keeps them; ``make start`` afterwards redid no stage). The
time-out ECO was then built in the same folder from the working tree of
commit 1981572 with its stage targets (``make patch``, ``make
timeout-changes``, ``make timeout-final NUM_THREADS=8``), and the hold
stage was built a second time after e000d1f. The sign-off of
``signoff/mattole_fwd_timeout.toml`` (``-j 8 --record``) and the density
configuration ran on that database. This is a development build, not
``make signoff`` from a clean checkout, and the release run was not made.

A ``make views NUM_THREADS=4`` call during the sign-off entered the start
tree's own make at four threads and redid its floorplan stage before it
was stopped. The start's final database, which the ECO and the frozen
check read, was not touched, but the start's content stamps in this
build folder no longer match; eco/eco.mk now builds the start on 8
threads whatever the caller's thread count.

2. Start database
=================

The rebuilt release 2.0 holds 219,962 components with fill, run 18's
count. Its sign-off timing (``signoff run signoff/mattole_fwd.toml --only
timing`` in the start tree) gives run 18's figures to the last digit:

::

  figures: period_ns=7.5 setup_slack_ns=0.18869 hold_slack_ns=0.024418 timed_endpoints=37948 ...
  FAIL  electrical   19 of 21 items passed
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

The electrical check failed only on the two stale pending rows of
cf158c9, as in run 18's first sign-off. The DEF and netlist sums of this
rebuild are ``eco/release_2_0.sha256``. Run 18's own files are not on
this machine, so the rebuild is shown equal to run 18 by these figures,
not byte for byte.

3. ECO
======

The patch maps to 481 cells (46 flops, 6,120 um2 before the flops become
scan flops). The change list adds 481 nets and cells, makes 1,682
connections and rewires 164 pins: 3 framing registers, 96 descriptor
bits, 8 read-data bits, 12 gate enables of the ERR_PACKETS counters and
45 scan inputs. The apply stage routed 791 nets again (0 faults after 5
passes, 4 antenna misses closed in one round) and placed 15 spare groups
(section 5). The chains hold 7,790 flops, 46 more than release 2.0.

The hold stage first made the driver of
``g_ingress[2].u_fifo.u_low.u_macro/A_DIN[2]`` one size smaller, which
turned the worst hold from +0.024 to -0.001 ns, and then stopped because
hold did not improve. The stage now puts such a driver back and buffers
ahead of it (e000d1f):

::

  [INFO FLW-0089] place23094 back to sg13g2_buf_2: the worst hold went from 0.023821 to -0.001127 ns
  [INFO FLW-0075] hold_margin_6_30263 for g_ingress[2].u_fifo.u_low.u_macro/A_DIN[2] (0.023821 ns), 4.8 um from place23094
  [INFO FLW-0076] 8 hold buffers added, 0 cells made smaller, 8 fill cells taken

4. Sign-off
===========

The timing of the ECO database against release 2.0 is listed below, from
the sign-off's timer (run 18 for release 2.0).

========================  ==============  ==============
Figure                    Release 2.0     ECO, run 19
========================  ==============  ==============
setup, func, slow         +0.18869 ns     +0.191746 ns
setup, func, typical      +1.5435 ns      +1.546886 ns
setup, func, fast         +2.2009 ns      +2.201890 ns
hold, func, fast          +0.024418 ns    +0.041104 ns
hold, func, typical       +0.047652 ns    +0.070940 ns
hold, func, slow          +0.050263 ns    +0.058034 ns
hold, shift, fast         +0.024441 ns    +0.041112 ns
========================  ==============  ==============

The checks lock, design, bench (twelve runs), size, coverage, mutants,
placement, antenna, grid, macros, slack, corners, clocks, sdc,
exceptions and routing passed. Gate-level simulation passed every run on
the synthesized netlist. The nets that the change joins had at least
+0.65 ns of setup and +0.047 ns of hold on release 2.0
(``scripts/join_slacks.tcl`` on run 18's parasitics of the rebuild; the
figures of the ECO database are not yet taken).

These checks failed:

::

  ERROR equiv   ... Cannot add cell `\spare_01_tie' because a signal with the same name was already created ...
  FAIL  parasitics   15 of 68149 loaded nets have no or partial parasitics (unrouted or open?): spare_15_tie, ...
  FAIL  electrical   fanout/func/slow_1p08V_125C: 27 pins over; worst g_ingress[0].u_fifo.desc_tail[2]_reg/Q 15 (at most 8)
  FAIL  constrained  registers: 15 registers are clocked in no mode: spare_15_flop/CLK, ...

The same netlist error stopped rtl, structure, crossings, frozen, power,
ir and the final-netlist half of gatesim. Its cause is the spare tie
cell, which had the name of its own net; eco/spares.tcl now names it
``spare_NN_tielo``. The fanout misses come from the patch, which is
mapped without buffers, so its descriptor decode and the close nets load
``desc_tail`` and other nets past 8; the ECO needs a fanout repair of the
new and joined nets. The spare flops are unclocked, as the plan's tie of
their clock makes them. The partial parasitics of the tie nets are not
yet traced. LVS passed. DRC and the density configuration were still running
when this record was written, and their results are not in it. Each
miss stands in ``signoff/pending``.

5. Spares
=========

The room under 52% after the time-out's cells was 5,703 um2 less the
1,500 um2 reserve, enough for 23 groups of 181.4 um2. The tiling rule
(tiles of at most 1.25:1) placed 15 groups on 5 x 3 tiles of
474.7 x 495.2 um, 2,721.6 um2, with utilization at 51.92%. The plan's
estimate was about 45 groups near 250 um; the patch's descriptor joins
take about 1,500 um2 more than that estimate allowed, and the tiling
leaves 8 groups of the room unused. The spare check was not run on this
database.

6. Not done
===========

The ECO with the renamed tie cell, a fanout repair and a decision on the
spare flops' clock is to be built again from a clean checkout into an
empty build folder, signed off, and followed by the release run, the
views, the own checks, ``make fill-parasitics`` and the figures that the
release record needs (power by unit, drop, wire-capacitance table, clock
insertion). None of these were run on this database.
