=========================================
Run 05: First whole sign-off run
=========================================

1. Run
======

The routed block was rebuilt from commit ``ee10698`` with ``make finish``
and ``make views`` on 8 threads, and judged by one whole run of
``signoff run signoff/mattole_fwd.toml -j 10 --record`` and the project's
own checks (``make own-checks``). Against run 04 three things changed in
the flow:

* Routing repairs setup and hold without clock reconvergence pessimism
  removal, as margin: on a clock tree of about 2.6 ns with 5% derates it is
  up to 0.23 ns of hold and 0.1 ns of setup.
* A timing ECO stage (``flow/eco.tcl``) follows routing. It extracts the
  routed database in a session of its own, with capacitance 12% above
  nominal at the slow corner and 12% below at the fast one, repairs setup by
  sizing and pin swaps, hold by buffers and antennas by diodes, keeps the
  unchanged cells locked, and routes again only the nets whose pins changed.
* The finish stage names the 892 bus port bits, which synthesis leaves as
  escaped names, as plain bus bits, so that the exported netlist has the
  RTL's bus ports.

A whole run started before the last of these changes, on commit
``16e4ada``, was stopped once its timing, electrical and gate-level checks
had reported: gate-level simulation, power and IR could not start because
the exported netlist lacked the RTL's bus ports, which led to the renaming
above. Its setup, hold and electrical figures equal those of this run.

2. Routing and ECO
==================

Figures from the stage logs of this run.

======================================  ====================================
Figure                                  Value
======================================  ====================================
repair on global routes                 217 buffers, 206 resized, 365 hold
                                        buffers; setup -0.01 ns and hold
                                        +0.01 ns there, without pessimism
                                        removal
detailed routing                        0 violations after each route;
                                        antenna nets 180, then 5, 1 and 1
                                        after three rounds
routing stage                           66 min from the clock-tree database
ECO, before (corner parasitics)         setup -0.10 ns, hold -0.21 ns,
                                        1 antenna net
ECO repair                              1 cell resized, 4 pin swaps, hold
                                        buffers on 98 endpoints, 24 diodes
                                        in two rounds; 221 nets routed
                                        again
ECO, after (corner parasitics)          setup +0.07 ns, TNS 0; hold
                                        -0.07 ns; no antenna net
ECO stage                               39 min
======================================  ====================================

The ECO's hold repair did not hold at the SRAM data inputs. Its timing of a
net that it splits uses estimated wires, and on
``g_ingress[2].u_fifo.u_low`` those read about 0.1 ns slower than the
routed ones: ``A_DIN[46]`` showed +0.04 ns at the fast corner inside the
repair and -0.07 ns once routed and extracted.

3. Sign-off
===========

The tool's verdict lines of the run, in its words (``build/signoff/
mattole_fwd/report.json`` holds the items):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 33 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  crossings    6 of 6 items passed, 182 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 217 s
   OPEN  electrical   7 of 19 items passed, 218 s
   OPEN  slack        33 of 39 items passed, 223 s
   PASS  corners      12 of 12 items passed, 224 s
   PASS  macros       11 of 11 items passed, 241 s
   FAIL  gatesim      0 of 12 items passed, 332 s
   ERROR power        0 of 1 items passed, 445 s
   ERROR ir           0 of 1 items passed, 445 s
   PASS  mutants      3 of 3 items passed, 446 s
   PASS  constrained  19 of 19 items passed, 584 s
   PASS  clocks       16 of 16 items passed, 584 s
   PASS  exceptions   3 of 3 items passed, 584 s
   PASS  sdc          21 of 21 items passed, 593 s
   PASS  routing      5 of 5 items passed, 854 s
   PASS  rtl          6 of 6 items passed, 890 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 6751 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mattole_fwd (not signed off): 24 passed; failed: gatesim, power, ir; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Run figures written by ``--record`` to ``runs/signoff.csv``: setup slack
+0.0696 ns, hold slack -0.0697 ns, 36,102 timed endpoints, wire length
4,629,080 um. DRC ran the kit's deck and its extra rules with no
violation in 6,751 s; the command notes that density was not checked and
that the SRAM macros are black boxes to DRC and LVS.

The run read the pending list of commit ``ee10698``, which held the slack,
electrical and synthesized-netlist rows; the gate-level, power and IR rows
were added after the run, once their cause was traced, so the run's
verdict is FAIL and not OPEN. The misses, each now listed in
``signoff/pending``:

======================================  ====================================
Item                                    Figure and reason
======================================  ====================================
slack, hold in both modes               -0.070 ns fast, -0.045 ns typical,
                                        -0.021 ns slow, at SRAM data inputs
                                        (17, 5 and 3 of 15,937 endpoints);
                                        the ECO's hold fixes at the macro
                                        inputs vanished after routing
electrical, slew                        7 SRAM address and data pins, worst
                                        0.725 ns against 0.595 ns
electrical, capacitance                 3 drivers at the slow corner (1 at
                                        typical), worst 345 fF against
                                        300 fF
electrical, fanout                      5 clock buffers at the root of gated
                                        egress-slot clocks drive 32
                                        registers against 8
gatesim, final netlist (tool)           all 12 runs stop at the first APB
                                        access (0x100, cycle 216)
gatesim, synthesized netlist            bus ports split into escaped bits
power, IR drop (tool)                   not measured: the workload run on
                                        the final netlist stops
======================================  ====================================

The failing gate-level runs were looked into outside the sign-off run,
with the command's own flattened netlist and build line, and a monitor
bound to the bench. After reset the APB slave's settle count reaches 3,
``core_ready`` is 1 and ``psel`` and ``penable`` rise, but ``busy`` never
sets: the netlist's NAND of ``psel`` and ``penable`` reads 1 while both of
its inputs read 1, for the rest of the run. In the C++ that Verilator 5.046
generates, that assignment is evaluated only on a falling ``presetn``. The
bench drives the APB pins from a module task that a class method calls,
and the simulator does not evaluate the logic behind such a write again; in
the RTL ``psel`` feeds only flops, which sample it at the clock, so RTL runs
pass. The same happens with the DFG peephole optimization off, with all
optimizations off (``-O0``), and with the bench's own presetn process
removed. A bench that drives the APB pins from a module-scope process is
the next step; until then no own check stands in for the gate-level runs,
power or IR.

4. Project checks
=================

``make own-checks`` on the final database of this run:

======================================  ====================================
Check                                   Result
======================================  ====================================
four-state reset simulation             PASS, 132 samples, no control
                                        output unknown after reset
approved list, final netlist            PASS, 230,760 instances of 52
                                        cells, fill and ties included
hold buffers                            PASS, 3,038 cells, 22,114 um2 of
                                        1,159,804 um2 (1.91%, limit 8%)
utilization                             PASS, 51.6%
outline                                 PASS, die 2,427.36 x 1,527.12 um
                                        (1.590:1), core 1.600:1
pins                                    PASS, 828 south pins in bus order,
                                        the rest west
capture registers                       PASS, worst 21.3 um from the macro
table inputs                            PASS on the synthesized and final
                                        netlists
scan shift                              PASS, 9 chains, 7,680 flops
======================================  ====================================

5. Not run or not measured
==========================

* Power and static IR drop: the sign-off command takes both from the
  workload run on the final netlist, which fails (section 3), so neither
  figure exists.
* Gate-level simulation of the synthesized netlist: its split bus ports do
  not match the RTL's.
* A second ECO round for the macro-input hold, and slew and load repair
  after routing, were not run.
