=========================================
Run 03: Clock tree and hold repair
=========================================

1. Run
======

The design at commit d538e3a was carried through the clock tree, with
timing repair at both corners and hold repair by buffers, on 8 threads
(synthesis to clock tree in 18 min 46 s). The netlist of commit f66a016,
which only keeps state machines in their RTL encoding, is identical to it,
so the databases stand for both commits. Timing is read with propagated
clocks at the slow corner for setup and the fast corner for hold, with
placement parasitics, 5% derate and the specification's uncertainty.

2. Result
=========

The figures below come from the floorplan, placement and clock-tree logs.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
core                                   2,407.20 x 1,504.44 um (1.6:1), from
                                       (1,175,065 + 707,549 um2) / 0.52
utilization after placement            49%
utilization after tree and hold        51%
worst setup slack, placement           +0.02 ns, TNS 0
worst setup slack, global route        -0.57 ns, TNS -70.88 ns
worst setup slack, after the tree      +0.03 ns, TNS 0
worst hold slack, after the tree       -0.03 ns (one endpoint)
hold buffers                           2,568, 1.62% of cell area
clock sinks                            6,804 registers and 6 FIFO macros on
                                       ``clk``, 6 gated slot clocks of 136,
                                       60 registers on ``pclk``
clock latency at the registers         2.85 ns
=====================================  ====================================

The core was sized from the netlist's cell area with its flops in their
scan versions and a growth of 28% for tie cells, repair, the clock tree and
hold buffers, which the previous clock-tree run had measured. It lands at
51% after hold repair, one point under the target of 52%.

3. Diagnosis
============

Two earlier clock-tree runs set the settings of this one. A tree of the
largest buffer in 19 levels gave about 3 ns of latency, and repeaters 200
um apart brought it to 2.85 ns. Each FIFO macro's clock pin hangs one
buffer ahead of its capture registers' leaf net, so the macros are clocked
no later than their capture registers.

The global-route estimate still reads -0.57 ns on the FIFO head select into
the egress arbiters (about 30 levels from ``head`` through the descriptor
select and the request to ``last_grant``) and on the ingress valid pins into
the FIFO pointers. After the tree the placement estimate meets timing.

4. Not checked
==============

Routing, extracted parasitics and the whole sign-off run were not part of
this run. The enable paths of the six slot clock gates arrive 1.2 ns
earlier than the registers' clock, which costs that much of their setup
margin but fails nothing yet.
