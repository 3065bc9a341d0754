=====================================================
Run 17: Release 2.0 rebuilt with the fixes of run 16
=====================================================

1. Run
======

A clean checkout of 7e26997, which holds the three fixes that followed run
16, was built into an empty build folder with ``make signoff
NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record``. It reached the final
database in 59 minutes and was stopped, with the rest of the session's
runs, while the sign-off was still in its DRC check. The sign-off checks
that had finished are listed below; ``drc``, ``goals`` and ``record`` had
not, and the density run, the own checks and ``make fill-parasitics`` did
not start.

::

  PASS  clocks       16 of 16 items passed
  PASS  slack        39 of 39 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
             g_ingress[2].u_lookup.u_table.u_macro/A_DIN[22] 0.6705 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             g_ingress[0].u_lookup.apb_wdata[0]_reg/Q 301.8 fF (at most 300)

The other finished checks (lock, design, size, bench, structure,
placement, antenna, grid, crossings, equiv, macros, parasitics, corners,
coverage, gatesim, constrained, exceptions, sdc, rtl, routing, mutants)
passed, as in run 16.

2. The fixes of run 16
======================

* The clock stage split 39 tree nets that clocked registers over more
  than 150 um, and ``clocks`` passed. The flow's own extraction of the
  timing ECO's database read no register clock pin above 130 ps at the
  typical corner.
* The margin search kept the size of 92 drivers of SRAM inputs near their
  hold limit. Its own report after the apply step gives +0.0244 ns of hold
  at the fast corner (``A_DIN[2]`` of the ingress 2 FIFO's low macro), where
  run 16's gave +0.0037 ns; in run 16 that report equalled the sign-off's
  figure. The sign-off's hold goal was not reached before the stop.
* The fill stage dropped four Metal2 fill pieces that touched another at a
  corner, 15.3 um2. Whether the DRC check passes was not seen.

3. New misses
=============

Two table write-data nets missed their electrical limits at the slow
corner. The table write-data registers of each lookup load the APB slave's
``table_wdata`` bank, which now drives three banks of 32 registers, one
beside each table macro, so its nets run across the core; one reached
301.8 fF against 300. The driver of ``A_DIN[22]`` of the ingress 2 table
reached 0.6705 ns of slew against 0.5952. Neither was traced further.

4. Other figures
================

The hold stage added 36 hold buffers and made 2 drivers smaller, and the
margin stage resized 83 cells, took 99 fill cells and routed 179 nets
again. The routed design area is 1,820,434 um2 (51.6%). At the margin
stage's own reports, slow setup is +0.231 ns without fill.
