===========================================================
Run 12: Release 1.1 signed off under the corrected limits
===========================================================

1. Run
======

The locked limits were corrected before this run. The kit's density deck
is no longer among the block's bars, because it judges a die and its
TopMetal2 minimum belongs to the chip, and the static drop limit is now
the block's share of 1% per rail. Release 1.1 was signed off again under
them from a clean checkout of ``02cae7b``, which holds the new limits, the
pending list and the density configuration, into an empty build folder.
Its build inputs are those of ``91bc9ee``. The commands were

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record
   signoff run signoff/mattole_fwd_eco1.toml --release -j 8 --out build/signoff/release

The stage times are listed below. Run 13 ran beside this one from its
views on, so the last five rows are slower than on an idle
machine.

==========  ==========  ====================================================
Stage       Time        Note
==========  ==========  ====================================================
synth to    1 h 11 min  routing 51 min
final
eco1        15 min      including the fill
views       2 min
sign-off    41 min      DRC 2,412 s of it, with the kit's extra rules
density     12 min      ``--only drc`` with the density deck, no extra
                        rules
own checks  3 min
release     11 min
==========  ==========  ====================================================

2. Verdicts
===========

Both runs ended with SIGNOFF PASS. The tool's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2412 s
   SIGNOFF PASS mattole_fwd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mattole_fwd_eco1: 31 passed; not applicable: rebuilt, levels, faults

``--record`` wrote the 15 figures to ``runs/signoff.csv`` and the file
came out unchanged, so no figure differs from run 11's or run 09's. The
static drop, now judged against 1%, is 0.241% (2.89 mV) on the worse
rail, fed at the 128 points of each net at the chip's TopMetal2
crossings. The own checks all passed (hold buffers 0.87% of the cell
area, utilization 51.6%, nine chains shifted, TopMetal2 and TopVia2
empty).

3. Density
==========

``signoff/mattole_fwd_eco1_density.toml`` ran the kit's density deck on
the same GDS. Every rule of the block's own layers passed, the window
rules included, and only the die-wide TopMetal2 minimum stayed open, as
its pending row says. The deck's table is listed below.

============  =========  ================
Layer         Density    Rule
============  =========  ================
Activ         36.21%     35% to 55%
GatPoly       24.37%     at least 15%
Metal1        44.99%     35% to 60%
Metal2        40.45%     35% to 60%
Metal3        39.56%     35% to 60%
Metal4        43.94%     35% to 60%
Metal5        42.57%     35% to 60%
TopMetal1     36.25%     25% to 70%
TopMetal2     0.00%      25% to 70%, open
============  =========  ================

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 619 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: TopMetal2 is the chip's layer: ...]
   SIGNOFF PARTIAL mattole_fwd_eco1_density (not signed off): 0 passed; open: drc; ...

4. Release 1.0 under the present limits
=======================================

The checks that the new limits touch were run on the 1.0 final database of
the same build with the 1.0 configuration:

.. code-block:: text

   signoff run signoff/mattole_fwd.toml --only power,ir -j 2 --out build/signoff/mattole_fwd_power_ir

Both passed. Power is 120.18 mW at the typical corner in the workload run,
and the static drop 0.230% (2.76 mV) with every strap held at the supply,
within the 1% share. The 1.0 configuration has no density deck now, and
its DRC without density is run 08's on the same GDS.

5. Other checks
===============

``make images IMAGE_STAGE=eco1`` was run in the same clone after ``make
signoff``, once as is and once with an empty ``HOME`` and only ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` set, and wrote both pictures each time.
The kit's extra DRC rules ran in the sign-off run and not in the release
run, which leaves them out for a block of this size.
