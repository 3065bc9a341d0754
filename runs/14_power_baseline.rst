===================================================
Run 14: Power of release 1.2 by unit, before gating
===================================================

1. Run
======

The power and drop checks of ``signoff/mattole_fwd_eco2.toml`` were run
again on the signed-off release 1.2 database (run 13's build, commit
d9bb55c) with ``signoff run signoff/mattole_fwd_eco2.toml --only power,ir
-j 4``. Both passed, and the per-instance table came out byte-identical to
run 13's. The figures below are the baseline of every power figure of
release 2.0. Power is taken at the typical corner over the whole
``workload`` run of the testbench, with no window, and glitch power is
left out because the activity comes from a simulation without cell
delays.

::

  PASS  power   120.18 mW on the workload run at the typical corner, pins annotated 100%
  PASS  ir      VDD 0.2409% (2.89 mV), VSS 0.2338% (2.81 mV), limit 1%

The command's own split is given below.

=============  ==========
Group          Power (mW)
=============  ==========
sequential     41.482
clock          39.961
macros         24.949
combinational  13.793
internal       94.117
switching      26.051
leakage        0.017
total          120.185
=============  ==========

2. Split by unit
================

``scripts/power_units.py`` splits the command's ``power/instances.tsv`` by
unit and by kind. Named cells carry their unit in their hierarchical name,
after a table in the script that maps the flattened names to the register
of the RTL behind them. An unnamed cell goes to the unit of the registers,
macros or ports that its output cone reaches first, shared by sink count
when it reaches several. Clock tree buffers form their own row, and the
nine macros another, so the FIFO and lookup rows hold no SRAM power. The
script stops on an unparsed line, a missing file or a netlist and table
that disagree, and it was seen to stop on a truncated table and on a
garbled netlist line.

====================  =======  ===========  =========  =====
Unit                  Cells    Sequential   Total      Share
                               (mW)         (mW)
====================  =======  ===========  =========  =====
``fwd_ingress``       4,031    4.231        5.397      4.5%
``fwd_lookup``        606      0.958        1.018      0.8%
``fwd_ingress_fifo``  23,362   16.604       20.961     17.4%
``fwd_xbar``          3,098    3.058        5.269      4.4%
``fwd_egress_arb``    738      0.251        0.253      0.2%
``fwd_rewriter``      18,966   9.181        14.126     11.8%
``fwd_egress_buf``    5,152    3.800        5.028      4.2%
``fwd_apb``           2,177    0.618        0.644      0.5%
``fwd_stats``         2,082    2.737        2.739      2.3%
reset synchronizers   14       0.044        0.044      0.0%
clock tree            1,662    \-           39.756     33.1%
macros                9        \-           24.949     20.8%
total                 228,154  41.482       120.185    100%
====================  =======  ===========  =========  =====

The egress buffer's total includes its 102 clock gates (0.205 mW), which
the command counts as clock. Tie, antenna and fill cells draw nothing.
Registers and their clock tree draw 81.2 mW of the 120.2, and the FIFO
and the rewriter, whose stage and descriptor registers load every cycle or
hold through a multiplexer, draw 26.6 mW of the register power.

3. Enable cones
===============

``scripts/enable_slack.tcl`` times the release 1.2 database at the slow
corner as sign-off does (its worst setup slack, +0.306 ns, must equal
sign-off's) and reports, for each bank that release 2.0 gates, the worst
slack from the enable's sources into the bank or into the D input of its
valid bit. The figures are in the specification, section 12.3. Only the
FIFO read register, whose enable is the reader choice behind the egress
grant, comes within 0.5  ns of the worst (+0.532 ns), so it stays ungated.
The statistics counters read +0.531 ns from their event registers, but
that path is the counters' own increment, which the gate takes out of
the enable.

4. Not checked
==============

Only the slow corner in ``func`` was timed for the enable cones. The
select of each hold multiplexer was found by a search through the D
cones of sample registers and was not checked cell by cell.
