=========================================
Run 04: First full-size routing
=========================================

1. Run
======

The clock-tree database of run 03 (commit d538e3a, whose netlist equals
that of the current commit) was routed with ``make finish`` on 8 threads:
global routing with Metal2 at 0.65, Metal3 at 0.5 and the layers above at
0.15 of their capacity, setup and hold repair on the global routes,
antenna repair and fill, then detailed routing on Metal2 to TopMetal1 and
up to three rounds of antenna repair with a detailed route each.

2. Result
=========

The repair on the global routes and the first detailed route gave the
figures below, taken from the routing log.

======================================  ====================================
Figure                                  Value
======================================  ====================================
repair on global routes                 123 buffers, 137 resized, 71 hold
                                        buffers
worst setup slack, global routes        +0.02 ns, TNS 0
worst hold slack, global routes         +0.01 ns
detailed routing, first pass            13,392 violations after the 0th
                                        iteration, 0 after the 35th, in
                                        26 min
wire length                             4,619,457 um
antenna violations after routing        177 nets, 185 pins; 266 diodes
                                        inserted in the first round
======================================  ====================================

The router converged without help: 1,640 violations after the 2nd
iteration, 67 after the 3rd and none after the 35th.

3. Antenna rounds and finish
============================

The first antenna round left 2 nets after its detailed route, and the second
round cleared them, each route ending with no violation. Extraction, fill and
the GDS then ran, and the project's checks read the final database as listed
below.

======================================  ====================================
Figure                                  Value
======================================  ====================================
router violations after the last round  0
antenna violations (check_antennas)     0
utilization                             51.4% (cells 1,155,689 um2, core
                                        3,621,488 um2)
worst setup slack, extracted            +0.02 ns, TNS 0
worst hold slack, extracted             +0.01 ns
fill shapes                             215,497, Metal1 to TopMetal1
instances in the final netlist          230,371 with fill, all on the
                                        approved list
hold buffers                            2,639 cells, 1.66% of cell area
capture registers                       all within 50 um, worst 21.3 um
routing, fill and GDS                   67 min from the clock-tree database
======================================  ====================================

The slacks are the flow's own, from OpenROAD's extraction with the kit's
rules. They are not the sign-off figures.

4. Not run
==========

The whole ``signoff`` run on this database (gate-level simulation,
equivalence, crossings, timing in both modes at both corners with its own
extraction, power, IR drop, DRC and LVS) and the scan shift simulation on the
final netlist were not run, so nothing here is signed off.
