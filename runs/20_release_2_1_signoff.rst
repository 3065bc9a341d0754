=============================================
Run 20: Release 2.1, the time-out ECO
=============================================

1. Run
======

The release build is a clean checkout into an empty build folder. The
release 2.0 start was built first with ``make start`` (checkout at
01c618b; the start's rules and eco/release_2_0.sha256 are unchanged since),
``make start-check`` held its DEF and netlist to ``eco/release_2_0.sha256``
(both OK), and the checkout was then moved to d6e6ed1, where ``make
signoff SIGNOFF_FLAGS=--record`` (8 threads, ``-j 8``) built the whole RTL's
synthesis, the patch, the change list check, the ECO stages, the views,
the sign-off of ``signoff/mattole_fwd_timeout.toml``, the density
configuration, the own checks and ``make fill-parasitics``. Nothing but the
start stood in the build folder when ``make signoff`` began. The release
run ``signoff run signoff/mattole_fwd_timeout.toml --release`` followed on
the same build, into a folder of its own.

Two development builds came first, in the build folder of run 19 on its
release 2.0 start:

* at 73e96b7 (fanout buffers, reset and scan enable with room, three ties
  and a clocked flop in each spare group, 24 groups). Its sign-off passed
  every check but ``frozen``, whose fill-cell exception matched no change
  (the exception is gone, 8badf35), and ``record``, which needs
  ``--record``. Setup was +0.18147 ns and hold +0.040252 ns. With both
  fills drawn into the extraction the ``CTRL`` read data of ``TIMEOUT``
  missed setup: ``u_apb.read_data[14]_reg/D`` at -0.22 ns and
  ``read_data[8]`` at -0.07 ns (+0.21 ns without fill; -0.165 ns with every
  capacitance 10% up). The new OR on that path stood midway on the
  460 um net from the old driver, a drive-1 buffer of release 2.0, and
  drove 51 fF with an ``sg13g2_a21o_1``. Since d6e6ed1 a new cell that
  drives a joined register input or gate enable stands at that pin.
* at d6e6ed1, the ECO alone, as the second build of the release's
  database (section 8).

2. Start database
=================

The start rebuilt from cf158c9 in the release build folder holds the sums
of ``eco/release_2_0.sha256`` (``make start-check``: DEF and netlist OK).

3. ECO
======

The patch maps to 481 cells. The change list adds 490 cells and nets: the
481 of the patch (46 flops, all ``sg13g2_sdfrbpq_1``) and 9 fanout buffers
(``eco_timeout_fanout_0`` to ``_8``). It makes 1,700 connections and
rewires 162 pins: 119 joins (3 framing registers, 96 descriptor bits, 8
read-data bits, 12 gate enables of the ``ERR_PACKETS`` counters), the scan
inputs that take the new flops into the chains, and one scan input
(``g_ingress[0].u_fifo.outstanding[4]_reg/SCD``) moved behind a fanout
buffer because its net was at 8 loads. No net has more than 8 loads.
The apply stage placed 24 spare groups (360 cells, 4,702.9 um2, 6 x 4
tiles of 395.6 x 371.4 um, legalized within 27.06 um), routed 876 nets
again, and left utilization at 51.97%. The hold stage added 8 hold
buffers in fill sites and made no cell smaller. The ``clk`` chains hold
960, 961, 960, 981, 981, 965, 961 and 961 flops (7,730, 46 more than
release 2.0), the ``pclk`` chain 60.

The sign-off's ``[frozen]`` figures against the rebuilt release 2.0
database: 858 cells added (490 of the change list, 360 spares, 8 hold
buffers), 0 removed, 0 resized, 0 moved, 1,249 nets rerouted; placement,
pins, pin order and outline have 0 changes.

4. Sign-off
===========

The sign-off with ``--record`` inside ``make signoff`` ended:

::

  PASS  frozen       4 of 4 items passed, 435 s
  PASS  gatesim      24 of 24 items passed, 544 s
  PASS  drc          3 of 3 items passed, 5448 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mattole_fwd_timeout: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed: lock, design, size, bench (twelve runs), structure,
antenna, placement, crossings, grid, coverage, macros, parasitics,
electrical, slack, corners, equiv, frozen, gatesim, constrained, clocks,
exceptions, power, sdc, rtl, mutants, routing, ir, lvs, drc and goals.
``equiv`` proved the final netlist against the synthesized 2.1 RTL and
``rtl`` against the RTL, with the spare cells in the netlist; no
``tool:`` row was needed. The 15 figures are in ``runs/signoff.csv``.

The timing against release 2.0 (run 18), from the sign-off's timer:

========================  ==============  ==============
Figure                    Release 2.0     Release 2.1
========================  ==============  ==============
setup, func, slow         +0.18869 ns     +0.177865 ns
setup, func, typical      +1.5435 ns      +1.541094 ns
setup, func, fast         +2.2009 ns      +2.199454 ns
hold, func, fast          +0.024418 ns    +0.040099 ns
hold, func, typical       +0.047652 ns    +0.072413 ns
hold, func, slow          +0.050263 ns    +0.058788 ns
hold, shift, fast         +0.024441 ns    +0.040123 ns
setup, shift, slow        +26.166 ns      +26.09768 ns
========================  ==============  ==============

The worst setup endpoint is still release 2.0's, ``stat_err_packet`` of
ingress 2. The worst hold moved from the SRAM data input of release 2.0
(+0.0244 ns) to +0.040 ns.

5. Figures
==========

The figures of this section come from the second build of the same
database (section 8: DEF, netlist and SDC identical, GDS equal), timed
there on its own sign-off parasitics (``signoff run ... --only
parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions,power,ir``),
with ``make fill-parasitics``, ``power-units``, ``clock-figures``,
``join-slacks`` and ``wire-cap-margin``.

Slack of the joined nets and of the time-out's own flops (worst of each
kind, ``make join-slacks``; release 2.0's in the Mattole-FWD
Specification, section 15.6):

===================================  =====  ============  ============
Joined nets or pins                  Count  Setup, slow   Hold, fast
===================================  =====  ============  ============
nets that the patch reads            265    +0.193 ns     +0.041 ns
``packet_open`` D                    3      +3.106 ns     +0.254 ns
``desc_closed`` D                    48     +1.285 ns     +0.308 ns
``desc_abort`` D                     48     +2.003 ns     +0.300 ns
read data (D and one SCD)            9      +0.212 ns     +0.120 ns
``ERR_PACKETS`` gate enables         12     +5.073 ns     +0.299 ns
scan inputs SCD                      42     +5.983 ns     +0.041 ns
new flops' D (the time-out's paths)  46     +0.805 ns     +0.162 ns
===================================  =====  ============  ============

The worst net that the patch reads is ``g_ingress[0].u_lookup.apb_index[3]``
(+0.193 ns; +0.650 ns on release 2.0 for that kind): the patch's
``CTRL`` decode loads the request fields of the bridge, which also feed the
read data of release 2.0.

Setup with the block's fill drawn into the extraction (``make
fill-parasitics``; calibration 68,215 nets, 831,554.5 fF, no net apart):
the GDS fill adds 8.34% and both fills 12.14% of capacitance. Slow setup is
+0.177865 ns without fill, **-0.144796 ns with the GDS fill (4 endpoints)
and -0.270395 ns with both fills (10 endpoints, -0.929 ns)**. Fast hold is
+0.038293 ns with both fills. The misses are the read data of the
``CTRL`` register (``u_apb.read_data[1]`` worst), whose paths start at
the bridge's request fields that the patch now loads. Release 2.0 had
+0.040 ns with both fills. This is the second attempt at the target
(the first, at 73e96b7, had -0.22 ns on ``read_data[14]``); ``make
signoff`` fails at this step.

Every capacitance scaled (``make wire-cap-margin``):

======  ==========================================  ============  ============
Factor  Setup, slow                                  Hold, fast    Hold, slow
======  ==========================================  ============  ============
1.00    +0.177865 ns (``stat_err_packet``)           +0.040099 ns  +0.058788 ns
1.02    +0.119605 ns (``u_apb.read_data[1]``)        +0.040672 ns  +0.066039 ns
1.05    +0.006470 ns (``u_apb.read_data[1]``)        +0.039691 ns  +0.077241 ns
1.10    -0.181954 ns (10 endpoints, -1.002 ns)       +0.038024 ns  +0.095391 ns
======  ==========================================  ============  ============

Power at the typical corner over the whole workload run is 93.06 mW
(release 2.0: 92.44 mW). By unit (``make power-units``): ``fwd_ingress``
4.722, ``fwd_lookup`` 0.891, ``fwd_ingress_fifo`` 15.677, ``fwd_xbar``
4.596, ``fwd_egress_arb`` 0.254, ``fwd_rewriter`` 12.189,
``fwd_egress_buf`` 4.012, ``fwd_apb`` 0.246, ``fwd_stats`` 0.145,
``fwd_timeout`` 0.234, reset synchronizers 0.044, spare cells 0.173 (the
clock pins of the 24 spare flops), clock tree 24.935, macros 24.947 mW.
The static drop in the sign-off's case is 0.251% (3.01 mV) on the worse
rail. The drop at the slow corner with the workload (``make slow-power``)
and with a vectorless activity (``make vectorless-drop``) were not run on
this database.

Clocks (``make clock-figures``): the ``clk`` mean is 2.318, 1.464 and
0.987 ns at the slow, typical and fast corners (release 2.0: 2.316, 1.463,
0.986 ns), the port registers lie within 0.205 ns of the mean, and the
worst register clock-pin slew at the typical corner is 109.34 ps. The skew
over all ``clk`` flops is 0.553 ns at the slow corner (release 2.0: 0.387
ns), because the new and spare flops take leaves that also clock gate
cells and arrive early: the 46 new flops at 1.945 to 2.344 ns (mean 2.066)
and the 24 spare flops at 1.947 to 2.393 ns (mean 2.149) at the slow
corner, 0.828 to 1.004 ns and 0.828 to 1.034 ns at the fast corner.

Size: die 3,608,869 um2 and core 3,526,078 um2 unchanged; cell area
1,125,198 um2 (release 2.0: 1,113,521); utilization 51.98%; logic cells
45,669 and synthesized instances 95,006 (release 2.0: 45,175 and
93,958); 67,939 placed standard cells (release 2.0: 67,072); 7,814
registers, of which 7,790 scan flops and 24 spare flops.

Release 2.0's leftovers: the SRAM data input hold went from +0.0244 to
+0.040 ns (hold stage). The capture register load (294.7 of 300 fF) and
the drive-1 cells on nets over 50 fF near the worst path were not
reached: the ECO's repairs are hold only, with every release 2.0 cell
locked.

6. Release run
==============

A first release run was started beside the recorded sign-off, into
``build/signoff/mattole_fwd_timeout_release``. It passed 30 checks (DRC
among them, 1,793 s) and failed only ``record``, because the recorded
sign-off had not yet written its row to ``runs/signoff.csv``:

::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for mattole_fwd_timeout: run once with --record, and commit it
  SIGNOFF FAIL mattole_fwd_timeout (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A second release run started once the recorded sign-off had written its
15 rows (the same rows as the committed ``runs/signoff.csv``) and ended
in 28 minutes:

::

  PASS  drc          3 of 3 items passed, 1674 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mattole_fwd_timeout: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` went on with the density configuration (SIGNOFF
PARTIAL: only the TopMetal2 item of its DRC open, on the pending list as
for release 2.0), the own checks, all passing (approved list, hold buffers
1.09%, utilization 52.0% inside the band, floorplan and nine scan chains,
capture registers, clock tree at both corners, table inputs on both
netlists, scan shift of 7,790 flops, empty TopMetal2, spares and the
spare check's two failing copies), and ``make fill-parasitics``, which
failed on the setup miss of section 5 (-0.270395 ns with both fills), so
``make signoff`` ended with exit status 2 after 213 minutes.

7. Spares
=========

``scripts/check_spares.tcl`` on the release database: 24 groups complete,
every logic cell within 569 um of a free spare of each type (largest
distance about 390 um); ``scripts/test_spares.sh`` shows the check
failing on a copy without group 24 and on a copy with
``spare_01_flop/CLK`` open.

8. Second build
===============

The ECO at d6e6ed1 was built a second time in the build folder of run 19,
on its own release 2.0 start (same sums), at the same thread count. Its
final DEF, netlist and SDC are byte-identical to the release build's
(sha256 773bef89..., 582ec8c2..., 4d9022ae...), its scan chain file too,
and ``strmcmp`` finds the two GDS files equal.

9. Open
=======

* Setup with the fill is missed at the ``CTRL`` read data (section 5),
  after two attempts; a third is to load the request fields through a
  buffer of the patch's own at the decode, or to take the decode from
  registered copies.
* The drops at the slow corner (workload and vectorless) were not run on
  the release 2.1 database.
* The capture register load and the drive-1 cells of release 2.0 stay.

