=========================================
Run 06: Closure rebuild and sign-off run
=========================================

1. Run
======

The block was rebuilt from synthesis on 8 threads (``make finish
NUM_THREADS=8``) and judged by one whole run of ``signoff run
signoff/mattole_fwd.toml -j 10 --record``, the commands that ``make signoff
SIGNOFF_J=10 SIGNOFF_FLAGS=--record`` runs. Against run 05 the following
changed.

======================================  ====================================
Change                                  Reason
======================================  ====================================
synthesis keeps the bus ports           the synthesized netlist can be
                                        simulated against the testbench
testbench drives APB and reset pins     every gate-level run stopped at its
from module-scope processes             first APB access
core sized from the growth of run 05,   the specification's outline limits
20-site margins east and west           the die to 3.68 mm2
placement split into global placement   CI stops its flow after global
and repair with legal placement         placement
clock gate copied for each group of     gated clock roots drove 32 loads
eight registers, wide tree nets split   and pclk's root 16, against 8
ECO sizes the drivers of slew and       slew and load misses of run 05;
load misses on the extracted wires,     the hold repair stalled the router
and repairs no hold (section 5)         (section 5)
======================================  ====================================

The flow ran through the ECO on commit ``cd02327``. The sign-off command's
first whole run on that database stopped reading the final netlist, since
the clock stage names its two branch buffers on ``pclk`` after their output
nets, and a netlist cannot declare a cell and a wire of one name. That run
was stopped after its first checks, the finish stage now renames such cells
(commit ``92a58c4``), and the finish stage alone was redone. The whole run
of this record then started on commit ``e09793f``, whose pending list is
the one it read. The views were written while the sign-off command ran,
since the command reads only the netlists, the database and the GDS, and
the project's own checks (``make own-checks``) followed.

2. Gate-level simulation, power and IR drop
===========================================

In run 05 every gate-level run of the final netlist stopped at its first
APB access, and the Yosys form of ``fwd_apb`` did the same in the mutant
runs. The common factor was the testbench, whose APB and reset pins were
written by a module task that class methods called. The simulator did not
evaluate the netlist's logic behind such a write again. The APB master and
the reset driver are now ``initial`` processes at module scope, which take
requests from the class code through queues and events and hand the
results back. The class interface of the tests is unchanged.

The change was judged first on the final database of run 05, each check in
a run of its own:

======================================  ====================================
Check (run 05 database)                 Result
======================================  ====================================
bench and coverage, RTL                 15 of 15 and 3 of 3 items; lines
                                        100%, branches 99.4%
gatesim, synthesized netlist            11 of 11 runs, from three random
                                        starts and all ones
gatesim, final netlist                  11 of 11 runs
mutants, ``fwd_apb`` now included       29 of 30 caught, 18 of 20 in
                                        control logic
power, workload run                     124.8 mW at the typical corner,
                                        100% of 221,157 pins annotated
IR drop                                 0.245% on ``VSS`` (2.94 mV),
                                        0.238% on ``VDD`` (2.86 mV)
======================================  ====================================

The new bench check that ``pslverr`` is low outside a response kills the
mutant that holds the refusal flag at 1. Three mutants survive. Each needs a
condition that the Mattole-FWD Interface excludes: the table lookup's
sampled flag stuck at 1 shows only when ``test_mode`` is 1 in operation, the
FIFO's end-of-packet term stuck at 1 changes descriptor fields that are
read only for packets that end without abort, and the APB bridge's armed
term stuck at 1 needs a reset pulse shorter than the minimum of section 7.
No test was found that kills them within the interface.

The run 11 record corrects two of these causes from formal proofs
(``make mutant-proofs``). A short reset pulse alone does not show the APB
mutant; it needs at least five ``pclk`` edges between two ``clk`` edges.
The FIFO mutant leaves every output of the FIFO equal for any input,
aborted packets included, with the capture fields compared while they are
valid (Mattole-FWD Specification, section 13.4).

A grid estimate made with the flow's own analyzer before this run (input
activity 0.2, slow corner) read 8% of drop in the south band, and a denser
strap pitch was tried at the floorplan. The workload run above measured
0.24%, so the grid was left at a pitch of 151.2 um and the denser one was
not built. The run 09 record traces the difference. The estimate did not
use the kit's 20 ohm a cut, as this record first said, but the flow's
resistances stored in the database, and its vectorless load was 3.5 times
the workload's.

3. Floorplan
============

The growth from the scan-version netlist to the routed cells was 1.263 in
run 05. The core is now sized with 1.265, its height rounded to the nearest
row, and the east and west margins are 20 sites.

The outline of this run is listed below with run 05's.

======================================  ==============  ==============
Figure                                  Run 05          Run 06
======================================  ==============  ==============
core (um)                               2,407.20 x      2,400.96 x
                                        1,504.44        1,496.88
die (um)                                2,427.36 x      2,420.16 x
                                        1,527.12        1,519.56
die area                                3,706,870 um2   3,677,578 um2
cells and macros after the ECO          1,867,353 um2   1,856,283 um2
utilization after the ECO               51.6%           51.7%
======================================  ==============  ==============

Utilization came out 0.3 points short of 52%, because this run's ECO added
no hold buffers (section 5). The die meets the specification's 3.68 mm2.

4. Clock trees
==============

Figures from ``scripts/clock_tree.tcl`` on the clock-tree databases of run 05
and of this run, with placement parasitics.

=======================================  ================  ================
Figure                                   Run 05            Run 06
=======================================  ================  ================
``clk`` insertion, slow corner           2.512 to 2.969    2.358 to 2.959
                                         ns, skew 0.458    ns, skew 0.601
``clk`` insertion, fast corner           1.203 to 1.678    1.186 to 1.673
                                         ns, skew 0.475    ns, skew 0.487
``pclk`` insertion, slow corner          0.682 to 0.700    0.727 to 0.737
                                         ns, skew 0.018    ns, skew 0.010
``pclk`` insertion, fast corner          0.303 to 0.324    0.326 to 0.338
                                         ns, skew 0.021    ns, skew 0.011
largest clock-net fanout                 32                8
drive-1 cells on clock nets other than   236               0
the clock gate (dummy loads)
script verdict                           FAIL              PASS
=======================================  ================  ================

The tree builder made the six gated egress-slot clocks a single level: a
root buffer that drove 32 leaf buffers of four or five registers and a
dummy load each. The clock gate is now copied for each group of at most
eight registers, split by position, and each copy is placed among its
registers, so that every gated net has eight sinks. Where the builder left
out the upper levels of a tree, as on ``pclk`` (a root that drove 16 leaf
buffers), the net gets one more level of branch buffers. Dummy loads, all
``sg13g2_inv_1``, are left out. The ``clk`` spread at the slow corner grew
from 0.46 to 0.60 ns without them. The copies of the gate are clocked
ahead of the registers, and the worst enable path to a gate, which now
fans out to 17 copies, has 1.91 ns of setup slack after the tree (3.56 ns
before, on the six gates).

5. Routing and ECO
==================

Figures from the stage logs of this run.

======================================  ====================================
Figure                                  Value
======================================  ====================================
repair after the clock tree             1,569 hold buffers, setup and hold
                                        +0.02 ns (placement parasitics)
repair on global routes                 339 buffers, 224 resized, 178 pin
                                        swaps; 13 hold buffers, the hold
                                        repair stuck at -0.22 ns at
                                        ``g_ingress[0]`` table ``A_DIN[27]``
                                        without pessimism removal
detailed routing                        last 6 faults cleared in pass 35;
                                        antenna nets 214, then 6 and 0
routing stage                           67 min from the clock-tree database
ECO, before (corner parasitics)         setup -0.134 ns (3 endpoints), hold
                                        -0.041 ns slow and -0.059 ns fast
                                        (2 and 22 endpoints), 2 slew and 1
                                        load misses
ECO repair                              3 drivers sized to ``sg13g2_buf_4``,
                                        2 cells resized and 3 pin swaps for
                                        setup, 20 nets routed again, no hold
                                        repair; 2 Metal4 shorts after 20
                                        passes, cleared by the finish stage
ECO, after (corner parasitics)          setup -0.111 ns (2 endpoints), hold
                                        -0.039 ns slow and -0.064 ns fast
                                        (2 and 25 endpoints)
======================================  ====================================

The routing stage repairs without clock reconvergence pessimism removal.
Its repair was run once more on the same clock-tree database with the
removal on. It inserted the same setup repair and no hold buffer, against
13 without the removal, and reached -0.011 ns there. The blanket margin
therefore cost 13 buffers (under 0.01% of cell area) in this run, and it
did not help at the SRAM data inputs either way.

The hold repair of the ECO was tried first, in two forms. A buffer at an
SRAM data pin sharpens the pin's slew, and the macro's hold time then grows
by about as much as the buffer adds (``A_DIN[46]`` of run 05 went from
-0.05 to -0.08 ns with one ``sg13g2_buf_1``). The ECO therefore placed its
buffers ahead of the pin's own driver: 92 buffers in two passes, after
which the worst SRAM input read -0.084 ns against -0.059 ns before, so the
loop stopped. Routing the 299 changed nets stalled the router on faults
at Metal4, Via4, Metal5 and TopMetal1 beside the macro straps: 86 faults
after four passes, then 35 minutes for each further pass on a single
thread. A capped route that rerouted the nets of the remaining faults
raised them to 189. Both were stopped, and the ECO of this run repairs
hold only when ``ECO_HOLD`` is 1.

The macro side has room to move the macro clocks instead. Timed on the
final database with the views' parasitics (each corner in a session of its
own), the worst slacks at the macro pins are as listed below.

======================================  ==============  ==============
Macro pins (run 06 final database)      Slow corner     Fast corner
======================================  ==============  ==============
``A_DIN`` setup / hold                  +3.94 / -0.04   +6.06 / -0.06
``A_ADDR`` setup / hold                 +1.68 / +0.20   +5.23 / +0.01
controls setup / hold                   +1.69 / +0.42   +5.20 / +0.11
read path to the 480 capture flops,     +1.44 / +4.75   +5.11 / +1.69
setup / hold
======================================  ==============  ==============

Each macro is clocked from the input of the leaf buffer of its capture
registers, one buffer ahead of them. A tree level of ``sg13g2_buf_16``
takes about 0.13 ns at the slow corner in the path reports, and roughly half
of that at the fast one, where 0.064 ns is missing. Clocking the macro two
levels further ahead gives that time to every macro input's hold and to the
read path's setup, and takes it from the macro inputs' setup and the read
path's hold, which have over 1.4 ns each. That change to the clock stage is
the next attempt at the SRAM-input hold, for the next rebuild.

The setup repair of the ECO read +0.01 ns inside its session and -0.111 ns
once the changed nets were routed and extracted. Its worst endpoint,
``g_egress[2].u_rewriter.mid_state[9]_reg/D``, read -0.134 ns before the
ECO, so the repair gained 0.023 ns of the 0.14 ns that the session
counted. Which of the changed nets the session misjudged was not traced.

6. Sign-off
===========

The tool's verdict lines of the run, in its words
(``build/signoff/mattole_fwd/report.json`` holds the items):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 36 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    3 of 3 items passed, 75 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  crossings    6 of 6 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  macros       11 of 11 items passed, 220 s
   OPEN  slack        32 of 39 items passed, 221 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  gatesim      22 of 22 items passed, 503 s
   PASS  clocks       16 of 16 items passed, 518 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  exceptions   3 of 3 items passed, 519 s
   PASS  sdc          21 of 21 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  routing      5 of 5 items passed, 784 s
   PASS  rtl          6 of 6 items passed, 810 s
   PASS  ir           2 of 2 items passed, 1039 s
   PASS  lvs          11 of 11 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 6172 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mattole_fwd (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Run figures written by ``--record`` to ``runs/signoff.csv``: setup slack
-0.1109 ns, hold slack -0.0635 ns, 36,294 timed endpoints, 102,892 cells
in the synthesized netlist as the command counts them, power 120.2 mW, die
3,677,580 um2, wire length 4,652,640 um. DRC ran the kit's deck and its
extra rules with no violation in 6,172 s; the command notes that density
was not checked and that the SRAM macros are black boxes to DRC and LVS.
The verdict is OPEN, not PASS: slack is the only check that fails, and all
that fails in it is on the pending list.

The open slack items, as the tool gives them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11089 ns (at least 0),
        g_egress[2].u_rewriter.crc_state[16]_reg/Q to
        g_egress[2].u_rewriter.mid_state[9]_reg/D; 2 of 16038 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.06353 ns (at least 0),
        g_ingress[0].u_fifo.u_low.wdata[39]_reg/Q to
        g_ingress[0].u_fifo.u_low.u_macro/A_DIN[39]; 25 of 16033 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.04808 ns, 4 of 16033 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.038888 ns, 2 of 16033 endpoints miss

The shift mode gives the same hold figures within 0.1 ps. The figures of
this run against run 05 are listed below.

======================================  ==================  ==================
Figure                                  Run 05              Run 06
======================================  ==================  ==================
setup slack, slow corner                +0.070 ns           -0.111 ns
hold slack, fast corner                 -0.070 ns (17)      -0.064 ns (25)
hold slack, typical corner              -0.045 ns (5)       -0.048 ns (4)
hold slack, slow corner                 -0.021 ns (3)       -0.039 ns (2)
slew, load and fanout misses            7, 3 and 5          0, 0 and 0
gate-level runs passed                  0 of 12             22 of 22
power, typical corner                   not measured        120 mW
IR drop, VDD and VSS                    not measured        0.23% and 0.22%
die area                                3,706,870 um2       3,677,578 um2
hold buffers (own check)                1.91%               1.16%
======================================  ==================  ==================

The project's own checks (``make own-checks``) passed on the final
database: the four-state reset run (132 samples), the approved list
(228,456 instances of 52 cells), hold buffers (1,833 cells, 1.16% of cell
area), the floorplan check (utilization 51.7%, outline, macros, keep-outs,
pins, layers, nine chains), the capture registers (worst 21.4 um), the
clock-tree check at both corners (largest clock-net fanout 8), the table
inputs on both netlists, and the scan shift simulation (9 chains, 7,680
flops).

7. Not run or not checked
=========================

* The ECO's hold repair was not run in the final flow (section 5), so hold
  at the SRAM data inputs has had no repair after routing in this run.
* Which of the nets that the ECO changed made its setup estimate wrong was
  not traced.
* The CI time was measured only while other runs shared the machine.
* The grid estimate of section 2 that used the flow's own analyzer is not a
  sign-off figure, and the denser strap pitch that it suggested was not
  built.
