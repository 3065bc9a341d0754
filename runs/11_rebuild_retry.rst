===============================================================
Run 11: Release 1.1 rebuilt, TopMetal2 density judged again
===============================================================

1. Run
======

Run 11 repeats ``make signoff`` of release 1.1 from a clean checkout, to
judge the kit's TopMetal2 density (``TM2.c``) again with the sign-off
command as installed, and makes the release run on the same build. The
clone of ``e575905`` was made under ``/work``, beside the locked limits,
with an empty build folder. Its build inputs are those of ``91bc9ee``, as
later commits change only documents, run records and the pending list's
reasons. The command was

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record

and it built release 1.0 from synthesis to GDS, applied the hold-margin
ECO and the fill, wrote the views, ran the sign-off command and then the
own checks. The clone was then brought to ``3c35716``, which adds the
proofs of the surviving mutants and changes documents, and the release run

.. code-block:: text

   signoff run signoff/mattole_fwd_eco1.toml --release -j 8 --out build/signoff/release

followed on the same build. The stage times are listed below. This machine
routed in less than half the time of run 10's.

==========  ==========  ====================================================
Stage       Time        Note
==========  ==========  ====================================================
synth to    1 h 12 min  routing 51 min
final
eco1        17 min      including the fill; 33 cells added (29 buffers and
                        4 antenna diodes), 4 resized, 67 fill cells taken
                        out, as in runs 09 and 10
views       2 min
sign-off    46 min      DRC 2,730 s of it, with the kit's extra rules and
                        the density deck
own checks  8 min
release     17 min      DRC 968 s of it, without the kit's extra rules
==========  ==========  ====================================================

2. Sign-off
===========

The sign-off ended with SIGNOFF OPEN, as in run 09: 29 checks passed,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge,
and ``drc`` was open on one item. The tool's lines:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2730 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1210.08, 759.78) in mattole_fwd [open: tool: ...]
   SIGNOFF OPEN mattole_fwd_eco1 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The ``--record`` flag wrote the run's 15 figures to ``runs/signoff.csv``,
and the file came out unchanged, so every recorded figure equals run 09's
to the digits written. The main figures are listed below.

================================  ==========================================
Figure                            Run 11
================================  ==========================================
setup slack, slow corner          +0.028341 ns
hold slack, fast corner           +0.039107 ns (+0.074599 typical,
                                  +0.121424 slow; ``shift`` within 0.3 ps)
power, typical corner, workload   120.18 mW
static drop, ``VDD``              0.241% (2.89 mV), fed at the 128 points of
                                  ``power.sources``
frozen against the 1.0 database   0 changes in ports, pins, pin order,
                                  outline, clock tree, logic and placement
frozen check's changes            29 cells added, 4 resized, 0 moved, 86
                                  nets rerouted
================================  ==========================================

3. TopMetal2 density
====================

The density deck's table for the ECO GDS is the one below, in the deck's
own lines. Every layer up to TopMetal1 is within its limits.

.. code-block:: text

   Activ      Density % = 36.21%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 24.37%  [Min = 15.00%]
   Metal1     Density % = 44.99%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.45%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 39.56%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 43.94%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 42.57%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 36.25%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The command (version 1.6d, as in run 10) runs the kit's density deck on
the whole GDS and judges every rule in it, ``TM2.c`` included, although
the limits' top routing layer is TopMetal1 and the specification leaves
TopMetal2 to the chip. The block could pass ``TM2.c`` only by drawing a
quarter of its area on the chip's layer, where the chip's supply straps
cross it, so the item stays in the pending list with its reason marked
``tool:``, and ``scripts/check_topmetal2.py`` stands in (it passed, see
section 5). The sign-off and the release run cannot pass while the item
stands.

4. Release run
==============

The release run ended with SIGNOFF FAIL, as in run 10: 30 checks passed,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and ``drc``
failed on ``rule/TM2.c`` alone, which a release run does not allow open.
Its ``record`` check compared the run's figures with ``runs/signoff.csv``
and passed, 17 of 17. The tool's last line:

.. code-block:: text

   SIGNOFF FAIL mattole_fwd_eco1 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules for a block of over
10,000 cells, as the tool notes. They ran in this run's sign-off on the
same GDS, where ``TM2.c`` was the only rule that failed.

5. Own checks
=============

``make own-checks`` passed on the ECO database with the figures of run 09:
228,134 instances of 52 cells on the approved list, hold buffers 0.87%
(1,370 cells, 9,945 um2), utilization 51.6%, the floorplan check, the
capture registers within 20.1 um, the four-state reset run, the table
inputs on both netlists, the scan shift simulation of the nine chains and
an empty TopMetal2 and TopVia2. The clock figures on the sign-off
parasitics, from an ideal edge of 0.150 ns at the pins, are listed below.

======  =====================  =================================  =================================
Clock   Sinks                  Slow corner                        Fast corner
======  =====================  =================================  =================================
clk     7,620 registers        1.664 to 2.173 ns, mean 1.923 ns   0.767 to 1.028 ns, mean 0.895 ns
clk     9 SRAMs                1.415 to 1.592 ns                  0.678 to 0.765 ns
pclk    60 registers           0.429 to 0.480 ns                  0.210 to 0.237 ns
======  =====================  =================================  =================================

6. Surviving mutants
====================

The sign-off's mutant draw leaves the same three survivors as in runs 06
to 10 (29 of 30 caught, 18 of 20 in control logic). ``make
mutant-proofs``, added in ``4d88939``, compares each with the original RTL
in SymbiYosys (Mattole-FWD Specification, section 13.4). It passed on
``3c35716`` in 93 s on 4 jobs, with every task at its expected verdict:

==============================  ========  =======  ====
Task                            Expected  Verdict  Time
==============================  ========  =======  ====
``lookup_sampled functional``   PASS      PASS     0 s
``lookup_sampled scan_mode``    FAIL      FAIL     0 s
``lookup_sampled reach``        PASS      PASS     1 s
``descriptor_end prove``        PASS      PASS     21 s
``descriptor_end aborted``      FAIL      FAIL     2 s
``descriptor_end reach``        PASS      PASS     8 s
``apb_armed edges4``            PASS      PASS     92 s
``apb_armed edges5``            FAIL      FAIL     4 s
``apb_armed reach``             PASS      PASS     2 s
==============================  ========  =======  ====

The proofs correct two causes that the run 06 record gave. The APB
mutant is not shown by a short reset pulse, since the proof holds for any
pulse width; it shows only when five or more ``pclk`` edges fall between
two ``clk`` edges, which the specified clocks exclude. The FIFO mutant
leaves every output of the FIFO equal for any input, aborted packets
included, with the capture fields compared while they are valid. No test
of the bench can kill the three within the interface, so they stay
survivors of the draw.

7. Wire capacitance margin
==========================

The density fill lies in the GDS alone, so the sign-off extraction leaves
out the capacitance that it adds to the signal wires, and the chip's
extraction will include it. ``make wire-cap-margin`` (``5debc62``) scales
every ground and coupling capacitance of the sign-off SPEF by a factor and
times the ECO database in ``func`` mode as the sign-off does. Unscaled, it
gives the sign-off's slacks at all three corners to the picosecond, and it
stops when they differ. It was run on this build, on 4 threads, in 334 s.
The results are listed below.

======  =====================  ============================  ==============
Factor  Slow setup WNS         Slow setup TNS, endpoints     Fast hold WNS
======  =====================  ============================  ==============
1.00    +0.028 ns              0                             +0.039 ns
1.02    -0.033 ns              -0.034 ns, 2                  +0.040 ns
1.05    -0.124 ns              -1.636 ns, 40                 +0.041 ns
1.10    -0.277 ns              -14.187 ns, 130               +0.041 ns
======  =====================  ============================  ==============

Setup at the slow corner reaches zero at a factor of about 1.009, from
further points at 1.005, 1.009 and 1.010, so the block's margin covers
about 0.9% of extra wire capacitance. Hold improves as capacitance grows.
The worst path, from ``crc_state[22]_reg`` to ``mid_state[28]_reg`` of the
egress 1 rewriter, leaves its launch flop through two drive-1 buffers,
``place27111`` (59 fF, 0.38 ns slew) and ``place27110`` (91 fF, 0.57 ns
slew). Both were inserted at global placement and are still of drive 1
after every later repair:

.. code-block:: text

     4    0.059    0.381    0.429    3.181 ^ place27111/X (sg13g2_buf_1)
     6    0.091    0.574    0.627    3.808 ^ place27110/X (sg13g2_buf_1)

Such buffers are the first candidates for a setup-margin ECO, which this
release does not contain. A uniform factor is only a first estimate of
fill, whose capacitance depends on the layer and the neighbourhood of each
wire.

8. Not run or not checked
=========================

* ``TM2.c`` stays open, so neither the sign-off nor the release run of
  release 1.1 passes.
* The build was not compared with the files of runs 09 and 10, which are
  lost; only the recorded figures were compared.
* The mutant proofs hold the SRAM macros' read data free and compare the
  FIFO's capture fields only while they are valid; gate-level simulation
  was not part of them.
* The capacitance of the density fill was not extracted. Only the uniform
  scaling of section 7 was run, at the slow, typical (unscaled only) and
  fast corners, in ``func`` mode.

9. Correction
=============

Section 3 put the ``TM2.c`` item down to the sign-off command, and that
was wrong. The locked limits of this run asked for the kit's density deck
on the block. The deck judges a die, and the command judged every rule of
it, as the limits asked. TopMetal2 density belongs to the chip, whose
straps and fill over the block must meet the die's minimum of 25%. The
limits have since been corrected. Density is no longer among the block's
limits, the block's share of 1% of the static drop is locked, and the
reason marked ``tool:`` was withdrawn. From the sign-off of release 1.1
in run 12 on, the densities are measured in a configuration of their own
(``signoff/mattole_fwd_eco1_density.toml``, run with ``--only drc`` after
the sign-off), where the TopMetal2 item stays pending because TopMetal2 is
the chip's layer.
