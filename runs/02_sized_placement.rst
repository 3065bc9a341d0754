==============================================
Run 02: Placement on the core sized for 52%
==============================================

1. Run
======

A clean checkout at commit 136c19c ran the CI target ``make test`` on 8
threads. Against run 01 it carried the FIFO reader that the pin valid only
enables, the rebalanced rewriter, a parallel-prefix carry map in synthesis,
setup repair after global placement, and a core sized from the cell area
with its expected growth. Timing is read at the slow corner with ideal
clocks, 5% derate and 0.25 ns setup uncertainty.

2. Result
=========

The figures below come from the synthesis, placement and check logs.

==================================  ===================================
Figure                              Value
==================================  ===================================
logic cells after synthesis         48,692 (without the mapper's
                                    buffers), 7,680 flops
placed instances                    65,836 and 9 macros
core                                2,376.96 x 1,485.54 um (1.600:1)
die                                 2,397.12 x 1,508.22 um
utilization                         49.8% (cells 1,049,594 um2,
                                    macros 707,549 um2)
worst setup slack, placement        +0.08 ns
total negative slack, placement     0.00 ns
worst setup slack, global route     -0.47 ns
total negative slack, global route  -64.15 ns
global route overflow               0 on every layer
worst hold slack (fast), no repair  -0.40 ns
capture registers                   480 per macro within 50 um, worst
                                    19.7 um
scan chains                         9, lengths 952 or 953 on clk, 60 on
                                    pclk, all shift correctly
==================================  ===================================

The global route used Metal2 at 53% and Metal3 at 47%, and TopMetal1 at 8%.
The worst hold slack before hold repair, -0.40 ns, is on the table
macros' data inputs (``table_wdata`` to the 256x32 macro at -0.17 ns among
them), which the macros' hold times of up to 0.9 ns explain.

The early sign-off on the placed database first failed ``sdc`` on the scan
ports, which had no budget in functional mode. With the scan ports given
the local bridge's budget in that mode (commit b70cc48) it passes lock,
constrained, exceptions and sdc. The floorplan check first missed the
stitched chains, because the flow stores bus bits with escaped brackets;
with that read correctly it passes every item.

3. Open after this run
======================

The global-route estimate leaves 0.47 ns to recover after the clock tree,
where the specification's closing notes expect setup to read better once
parasitics are extracted. Hold repair, the clock tree, routing and the
whole sign-off run were not part of this run.
