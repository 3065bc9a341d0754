=====================================================
Run 10: Rebuild of release 1.1 and its release run
=====================================================

1. Run
======

The release run of run 09 was started on that run's build, and the machine
was shut down while it ran. Its build folder and log were lost with it.
Run 10 builds release 1.1 again from a fresh clone, beside the locked
limits, into an empty build folder on 8 threads, and makes the release run
on that build.

``make finish NUM_THREADS=8`` was run on a clone of ``50baa58``, whose build
inputs are those of ``91bc9ee``. The clone was then brought to ``f0497fa``,
which changes only documents, run records and the reasons in the pending
list, and ``make eco1 NUM_THREADS=8`` ran the ECO and the fill. The release
run

.. code-block:: text

   signoff run signoff/mattole_fwd_eco1.toml --release -j 7 --out build/signoff/release

followed on the same build. ``make views NUM_THREADS=4`` and then
``make own-checks PARASITICS=build/signoff/release/parasitics`` ran beside
it, the own checks with the parasitics that the release run had extracted.
A CI run of ``f0497fa`` on a clean clone ran beside the routing stage.

==========  ==========  ====================================================
Stage       Time        Note
==========  ==========  ====================================================
synth to    2 h 46 min  routing took 122 min, with a CI run beside it for
final                   15 minutes
eco1        30 min      including the fill; 33 cells added (29 buffers and
                        4 antenna diodes), 4 resized, 67 fill cells taken
                        out, as in run 09
views       5 min
own checks  7 min
release     34 min      DRC 2,011 s of it, without the kit's extra rules
==========  ==========  ====================================================

The ECO's density report gives the same figures as run 09's (Metal3
39.56%, Metal4 43.94%, Metal5 42.57%). The files of run 09 were lost with
its machine, so the two builds could not be compared byte for byte. The
release run's ``record`` check compared its figures with those of run 09 in
``runs/signoff.csv`` and passed, 17 of 17.

2. Release run
==============

The release run ended with SIGNOFF FAIL: 30 checks passed, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge, and ``drc`` failed on one
item, ``rule/TM2.c``, the kit's die-wide TopMetal2 minimum of 25%. The
pending list holds that item (reason marked ``tool:``, see the run 09
record, section 3), but a release run allows nothing open, so the release
cannot pass while the item stands. The last line, in the tool's words:

.. code-block:: text

   SIGNOFF FAIL mattole_fwd_eco1 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The release leaves out the kit's extra DRC rules for a block of over
10,000 cells, as the tool notes; run 09's sign-off ran them on a GDS made
from the same build inputs, with ``TM2.c`` as the only failing rule.

The figures of the release run equal those of run 09:

================================  ==========================================
Figure                            Release run
================================  ==========================================
setup slack, slow corner          +0.028341 ns
hold slack, fast corner           +0.039107 ns (goal at least +0.020 ns)
power, typical corner, workload   120.18 mW
static drop, ``VDD``              0.241% (2.89 mV) at ``clkbuf_8_64_0_clk_regs``
static drop, ``VSS``              0.234% (2.81 mV) at ``clkbuf_8_251_0_clk_regs``
frozen against the 1.0 database   0 changes in ports, pins, pin order,
                                  outline, clock tree, logic and placement
================================  ==========================================

3. Own checks
=============

``make own-checks`` passed on the ECO database: 228,134 instances on the
approved list, hold buffers 0.87% (1,370 cells, 9,945 um2), utilization
51.6%, the floorplan check, the capture registers within 20.1 um, the clock
tree at both corners, the table inputs on both netlists, the scan shift
simulation of the nine chains, the four-state reset run and an empty
TopMetal2 and TopVia2. The clock figures on the release run's parasitics
equal those of run 09: ``clk`` registers 1.664 to 2.173 ns (mean 1.923 ns)
at the slow corner and 0.767 to 1.028 ns (mean 0.895 ns) at the fast one,
``pclk`` 0.429 to 0.480 ns and 0.210 to 0.237 ns.

4. Not run or not checked
=========================

* ``make signoff`` was not run again as a whole; the release run ran its
  checks but the kit's extra DRC rules.
* This build could not be compared with run 09's files byte for byte; only
  the recorded figures were compared.
* ``TM2.c`` stays open, so neither the sign-off nor the release run of
  release 1.1 passes.

5. Correction
=============

The ``TM2.c`` item of section 2 followed from the locked limits of that
time, which asked for the kit's die density deck on a block. It was not a
fault of the sign-off command, and the reason marked ``tool:`` was
withdrawn. The limits have since been corrected. Density is no longer
among the block's limits, and the block's share of 1% of the static drop
is locked. The SIGNOFF FAIL above is the verdict under the limits of this
run. From the sign-off of release 1.1 in run 12 on, the densities are
measured in a configuration of their own
(``signoff/mattole_fwd_eco1_density.toml``), whose TopMetal2 item stays
pending because TopMetal2 is the chip's layer.
