=========================================
Run 01: First full-size placement
=========================================

1. Run
======

The complete RTL at commit 31bc69a (egress buffer depth 2) was synthesized
and placed with ``make place`` on 8 threads. The core was 2,200.32 x
1,375.92 um, as estimated in the specification before synthesis. Timing was
read at the slow corner with placement parasitics, ideal clocks, 5% derate
and 0.25 ns setup uncertainty. No timing repair ran at this stage.

2. Result
=========

The placement was legal, and the figures below come from the stage log.

============================  ==========================
Figure                        Value
============================  ==========================
placed instances              69,908
design area                   1,799,711 um2
utilization                   59%
worst setup slack             -1.02 ns
total negative slack          -167.52 ns
worst hold slack (fast)       -0.61 ns
macro pin slew                0.64 ns on a FIFO address
                              pin, limit 0.60 ns
============================  ==========================

The congestion step that follows placement stopped on a script error after
global routing (``invalid command name "itics"`` at line 125 of the
placement script), so the stage wrote no database and the overflow was not
recorded. Global routing had reported a worst slack of -3.12 ns before the
error.

3. Diagnosis
============

The failing endpoints fell into two groups, listed below with the worst
slack of each.

=================================================  =====  =========
Path group                                         Paths  Slack
=================================================  =====  =========
``byp_rx_valid``, ``loc_rx_valid`` to the FIFO     about  -1.02 ns
read pointers (``offset``, ``position``,           250
``done``, ``head``, read registers)
rewriter stage 1 (``mid_rewind``) to its output    113    -0.92 ns
register
ingress pins to the table input registers          9      -0.69 ns
FIFO ``head`` through the descriptor select to     47     -0.22 ns
the pointers
=================================================  =====  =========

The valid pin of each ingress entered the FIFO reader choice at its start:
3.4 ns of input delay, 1.1 ns through a drive-1 port buffer with a long
load, and then the whole choice of the furthest-behind destination. The
rewriter's second stage held the byte shifter of the end flit, the CRC
step with its fine rewind and the CRC insertion, 27 levels in all.

The design filled 59% of the core before the clock tree and hold repair,
so the core sized from the plan's estimate was too small for 52%.

4. Fix
======

* The FIFO reader is now chosen from registers alone, and the pin valid
  only enables its updates (commit 9e768d8).
* The rewriter's first stage rewinds the CRC state over the whole pad and
  aligns the end flit, leaving the 16-byte step and the insertion to the
  second stage (commit 2149190).
* The floorplan sizes the core from the cell area with the growth of the
  clock tree, repair and hold buffers, at 52% and 1.6:1.

The table input paths and the port buffer strength are left to timing
repair, which this run did not include.
