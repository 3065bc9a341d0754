===============================================
Run 15: Trial of the gated RTL through the flow
===============================================

1. Run
======

The gated RTL (commit b989737) was taken through the flow of release 1.0
(synth to final, ``flow/eco.tcl`` with its setup margin of 0.02 ns, no
hold or margin stage) on 8 threads, in a working tree at e14d1ea, to see
the clock structure, the area and the power before the release build.
The final database was then judged by ``signoff run signoff/mattole_fwd.toml
--only power,ir,slack,clocks,electrical``. The run was a trial: its flow
is not the release's, and its figures decided the changes below.

Synthesis gave 45,186 cells against 48,692 in release 1.2, the hold
multiplexers of the gated banks gone, and 7,744 flops, 5,545 of them
behind the 102 gates of the RTL.

2. Clock structure
==================

The first clock stage left the gated nets to the tree builder's defaults.
Only the port nets are now named to it, so that the gated nets get no tree
of their own. With each copy driving its registers directly, the clock
pins behind the drive-1 gates read the slews below, with placement
parasitics.

===========================  ============  ============
Clock pins                   Slow corner   Typical corner
===========================  ============  ============
ungated registers            0.228 ns      0.212 ns
gated, gate alone            0.869 ns      0.565 ns
gated, one sg13g2_buf_4      0.234 ns      0.155 ns
===========================  ============  ============

Each copy has driven one ``sg13g2_buf_4`` since. The tree builder balanced
the copies so that the gated registers' mean arrival at the slow corner
was 2.725 ns against 2.694 ns for the ungated ones.

3. Sign-off items
=================

The trial's final database read as below.

::

  PASS  slack        39 of 39 items passed
  PASS  power        4 of 4 items passed
  FAIL  clocks       slew/func/typ_1p20V_25C: 172.87 ps (at most 150),
                     g_ingress[1].u_lookup.table_wdata[26]_reg/CLK; 8 of 7744 pins over
  FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over; worst
                     g_ingress[2].u_lookup.u_table.u_macro/A_DIN[30] 0.608 ns (at most 0.5952)
  PASS  ir
  figures: power_mw=89.036 setup_slack_ns=0.091888 hold_slack_ns=0.001683

Power fell from 120.18 mW to 89.04 mW on the same basis. The hold figure
is that of a database without the hold stage.

The eight clock pins over 150 ps sat behind four gate copies whose eight
registers spread widely, up to 540 x 30 um for one lookup's write data.
The worst of them by gate copy, at the typical corner on sign-off's
parasitics, are listed below.

====================================================  ========  ==============
Gated net                                             Slew      Spread (um)
====================================================  ========  ==============
``g_ingress[1].u_lookup.u_wdata_gate.gclk_leaf``      0.173 ns  540 x 30
``g_ingress[2].u_ingress.in_clk_12_leaf``             0.134 ns  249 x 245
``g_ingress[0].u_fifo.g_desc[3].lookup_clk_1_leaf``   0.134 ns  199 x 124
====================================================  ========  ==============

A copy's registers now lie within 150 um. A bound of 60 um, as the tree
builder's own clusters have, was tried first: it doubled the copies to
1,497 and put the clock stage's utilization at 52.3%, over the 52% of the
specification. With 150 um the clock stage added 699 copies (801 gate
cells) at 51.2%, and the worst gated clock pin read 0.108 ns at the
typical corner on placement parasitics.

The table input ``A_DIN[30]`` missed its slew limit after the timing ECO
made its driver one size smaller for hold at the SRAM inputs. The ECO's
own check after the change found no miss, and the net, routed again,
read 0.608 ns. A smaller driver now goes back one size unless its loads
keep a tenth of their slew limit.

4. Not checked
==============

The trial ran neither the hold nor the margin stage, nor the checks that
the five groups above leave out.
