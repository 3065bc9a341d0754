=====================
Mattole-FWD Run Table
=====================

Each run that decided something is listed below, with the stage it
reached. Slacks are at the slow corner for setup and the fast corner for
hold, with 5% derate, at the stage named. Those of runs 05 to 16 and 18 are
the sign-off command's. Overflow is that of a global route of the stage's
database. The area is that of the cells and macros. The DRC column is the
router's own count. A dash means that the run did not reach the stage that
gives the figure, or that the figure was not measured.

===  ==========  =======  ==========  ============  =========  ========  =====  ==========  =============================
Run  Commit      Stage    WNS (ns)    TNS (ns)      Hold (ns)  Overflow  DRC    Area (um2)  Record
===  ==========  =======  ==========  ============  =========  ========  =====  ==========  =============================
01   31bc69a     place    -1.02       -167.52       -0.61      -         -      1,799,711   ``01_first_placement.rst``
02   136c19c     place    +0.08       0.00          -0.40      0         -      1,757,143   ``02_sized_placement.rst``
03   d538e3a     cts      +0.03       0.00          -0.03      0         -      1,859,130   ``03_clock_tree.rst``
04   d538e3a     finish   +0.02       0.00          +0.01      0         0      1,863,238   ``04_first_route.rst``
05   ee10698     signoff  +0.07       0.00          -0.07      0         0      1,867,353   ``05_first_signoff.rst``
06   e09793f     signoff  -0.11       -0.14         -0.06      0         0      1,856,283   ``06_closure_rebuild.rst``
07   b87db6b     signoff  +0.03       0.00          +0.00      -         0      1,853,674   ``07_clock_tap_rebuild.rst``
08   6a27a4e     signoff  +0.03       0.00          +0.00      -         0      1,853,674   ``08_release.rst``
09   91bc9ee     signoff  +0.03       0.00          +0.04      -         0      1,853,894   ``09_release_1_1.rst``
10   f0497fa     release  +0.03       0.00          +0.04      -         0      1,853,894   ``10_release_run.rst``
11   e575905     release  +0.03       0.00          +0.04      -         0      1,853,894   ``11_rebuild_retry.rst``
12   02cae7b     release  +0.03       0.00          +0.04      -         0      1,853,894   ``12_release_1_1_signoff.rst``
13   d9bb55c     release  +0.31       0.00          +0.04      -         0      1,854,112   ``13_release_1_2.rst``
14   d9bb55c     power    +0.31       0.00          +0.04      -         -      1,854,112   ``14_power_baseline.rst``
15   e14d1ea     final    +0.09       0.00          +0.00      -         -      -           ``15_gating_trial.rst``
16   0b0c155     signoff  +0.18       0.00          +0.00      -         0      1,814,906   ``16_release_2_0.rst``
17   7e26997     signoff  -           -             -          -         0      1,820,434   ``17_release_2_0_rebuild.rst``
18   cf158c9     release  +0.19       0.00          +0.02      -         0      1,821,070   ``18_release_2_0_signoff.rst``
19   1981572     signoff  +0.19       0.00          +0.04      -         0      -           ``19_release_2_1_eco.rst``
20   d6e6ed1     signoff  +0.18       0.00          +0.04      -         0      1,832,747   ``20_release_2_1_signoff.rst``
21   8a1db54     release  +0.24       0.00          +0.04      -         0      1,835,293   ``21_release_2_2_signoff.rst``
22   7335985     release  +0.26       0.00          +0.04      -         0      1,834,783   ``22_release_2_3_signoff.rst``
23   0e79c49     release  +0.24       0.00          +0.03      -         0      1,835,053   ``23_release_2_4_signoff.rst``
===  ==========  =======  ==========  ============  =========  ========  =====  ==========  =============================
