# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The final database of the first release 2.0 build (run 16, commit
0b0c155), cells and macros shown without wires. The nine SRAM macros
stand in the west and east columns and at the north edge of the street.
The logic fills the street and spreads over most of the south band down
to the link pins; the band stays nearly empty only at its west end and
in its south-east corner. The picture is written by `make images
IMAGE_STAGE=final` after `make signoff` and reduced to 1,200 pixels wide.

**Status: release 2.0 is built but not signed off.** Release 2.0 gates
the clocks of the register banks to bring power under 100 mW. Its first
build (run 16, `runs/16_release_2_0.rst`) draws 89.93 mW against 120.18
mW for release 1.2, and passed 26 of the sign-off's checks, but ended
SIGNOFF FAIL on one register clock pin at 158 ps of slew (150 allowed),
two Metal3 fill pieces touching at a corner, and hold at +0.0037 ns
against the release's goal of +0.020 ns. With the block's fill drawn
into the extraction one endpoint also misses setup by 5 ps. A rebuild
with the fixes for the first three (run 17,
`runs/17_release_2_0_rebuild.rst`) passed the clock check, and its hold
stage and margin stage reported +0.024 ns of fast hold, but it missed the
slew and load limits of two table write-data nets and was stopped before
its DRC check and goals were judged. Each miss stands in
`signoff/pending` with its figure.
Release 1.2 (commit d9bb55c, run 13) is the last signed-off release:
SIGNOFF PASS and its release run SIGNOFF PASS. The RTL of release 2.0 is
frozen at b989737.

## Targets

The targets of the specification are listed below with the figure of the
release 2.0 build of run 16 (commit 0b0c155), and release 1.2's where it
is the signed-off figure.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns, setup +0.050 ns kept for the fill (release goal) | met: +0.180 ns (`func`, slow), +1.497 ns typical, +2.163 ns fast. With the block's fill in the extraction (`make fill-parasitics`): +0.084 ns with the GDS fill, -0.005 ns at one endpoint with the flow's metal fill as well (open) | 16, 0b0c155 |
| Hold, all corners | >= 0, +0.020 ns kept for the chip (release goal) | >= 0 met; goal missed: +0.0037 ns fast, +0.031 ns typical, +0.054 ns slow (`func`; `shift` the same within 0.1 ps) | 16, 0b0c155 |
| Power (release goal) | at most 100 mW, typical corner, whole workload run | met: 89.93 mW (release 1.2: 120.18 mW, run 14) | 16, 0b0c155 |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | 16, 0b0c155 |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | 16, 0b0c155 |
| Utilization | 52% after clock tree and hold repair | 51.5% (`scripts/check_floorplan.tcl`), inside the check's band of 48 to 52% | 16, 0b0c155 |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,373.60 x 1,485.54 um (1.598:1), die 3,608,869 um2 | 16, 0b0c155 |
| Cells | about 32,000 (estimate) | 45,175 logic cells synthesized, 93,958 synthesized instances, 66,791 final instances without fill (macros included), 220,046 with fill | 16, 0b0c155 |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | 16, 0b0c155 |
| Layers | Metal1 to TopMetal1 | met: no signal above TopMetal1, nothing on TopMetal2 (`scripts/check_topmetal2.py`) | 16, 0b0c155 |
| Static IR drop | 3% per rail, 1% of it in the block | met: 0.234% on the worse rail in the sign-off's case, 0.238% at the slow corner with the workload; 2.411% at the slow corner with a vectorless activity of 0.2 (integration notes, section 3.3) | 16, 0b0c155 |
| Hold buffers | < 8% of cell area | met: 1.03% (1,567 cells) | 16, 0b0c155 |
| Approved list | no instance off the list | met: 220,046 instances, fill and ties included | 16, 0b0c155 |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers within 500 ps of the mean | run 16: slew missed on 1 of 7,744 pins (158.15 ps); port registers within 0.217 ns. Run 17: clock check passed | 16, 0b0c155; 17, 7e26997 |
| Electrical limits | Liberty and SDC slew, load, fanout | run 16: met. Run 17: one table input at 0.6705 ns of slew (0.5952 allowed) and one write-data net at 301.8 fF (300 allowed) | 16, 0b0c155; 17, 7e26997 |
| DRC, LVS | the kit's decks | LVS passed; DRC 2 markers of M3Fil.a1 and 2 of M3Fil.b at one corner, the rest passed | 16, 0b0c155 |
| Density | the kit's density rules on the block's own layers | met (density configuration): every rule of Activ, Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip's (pending row) | 16, 0b0c155 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | met: sign-off's coverage and mutant checks pass; the same three survivors as release 1.2, proved unobservable (`make mutant-proofs`) | 16, 0b0c155 |
| Gate-level simulation | bench passes on the netlists | met: 22 of 22 runs | 16, 0b0c155 |
| CI time | aim 20 min | 5 min 21 s on a clean clone with an empty `HOME` | CI, 2b7136e |

## Release 2.0

| Item | State |
|---|---|
| Commit of the build | 0b0c155 (run 16); 7e26997 with the fixes of run 16 (run 17, stopped during its sign-off) |
| Build and sign-off | run 16, `make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record` on a clean checkout into an empty build folder: SIGNOFF FAIL, 26 checks passed, failed `clocks`, `drc` and `goals` (hold) |
| Release run | not run |
| Density, own checks, fill | run by hand on run 16's build: density passes on the block's layers (TopMetal2 pending), own checks all pass, setup with both fills -0.005 ns at one endpoint |
| Pending list | TopMetal2 density (the chip's layer); the fill DRC and hold items of run 16; the two electrical items of run 17; setup with the fill |
| Changes against 1.2 | clock gating of 5,545 of 7,744 flops (102 gates in the RTL, 801 gate cells), the gates' test input on `scan_en`; the flow closes hold (+0.020 ns goal) and setup with fill in its own `hold` and `margin` stages and draws the density fill in `final`; core derived again (3,608,869 um2 die against 3,677,578), new straps and feed points, a new clock mean (hand-off changes in the integration notes) |

The power of release 1.2 by unit is in run 14, the trial of the gated RTL
through the old flow in run 15, and the first release build in run 16.
From an empty build folder `make signoff` takes about 60 minutes to the
final database on 8 threads and 39 minutes of sign-off; the density run,
own checks and `make fill-parasitics` add about 30 minutes. The flow's
stages repeat exactly at a fixed thread count, which every OpenROAD stage
stamps.

## Releases 1.0 to 1.2

Each earlier release is rebuilt from its own commit, whose README gives
its commands.

| Release | Build commit | Signed off | How to rebuild |
|---|---|---|---|
| 1.2 | d9bb55c (figures at 2166ac5) | run 13: SIGNOFF PASS of `signoff/mattole_fwd_eco2.toml`, release run SIGNOFF PASS | check out 2166ac5 or later up to 799ec2a, `make signoff NUM_THREADS=8 SIGNOFF_J=8` |
| 1.1 | 91bc9ee (limits 02cae7b) | run 12: SIGNOFF PASS of `signoff/mattole_fwd_eco1.toml`, release run SIGNOFF PASS | check out 02cae7b, `make signoff-1.1` |
| 1.0 | 6a27a4e | run 08: SIGNOFF PASS under the limits of that commit | check out 6a27a4e, `make signoff NUM_THREADS=8 SIGNOFF_J=7` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, with the clock gating in
section 12), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`, with the gating change and its second review),
the reference model, the Murphi models, the gated RTL, the locked
testbench with all eleven runs passing on the RTL and on both netlists,
the own gating tests with their planted faults, coverage and mutants, the
four-state reset run, the constraints of both modes, the approved-cell
list and its check, the flow from synthesis to the filled GDS, and the
hand-off views (`make views`). Release 1.2 is signed off.

Open (in the pending list or listed here):

* release 2.0 is not signed off: run 16 missed one clock pin's slew, two
  fill pieces broke M3Fil.a1 and M3Fil.b, and hold missed the release's
  goal at two SRAM inputs. Run 17, with the fixes, passed the clock check
  and its stages reported hold within the goal, but two table write-data
  nets missed their slew and load limits, and it was stopped before its
  DRC check and goals ended. The release run, the wire-capacitance table
  and the release's views have not been made from a signed-off database;
* setup with the block's fill: -0.005 ns at one endpoint in run 16,
  although the margin stage's search had timed +0.122 ns with both
  fills; the difference is not traced;
* TopMetal2 density: the kit's deck asks 25% TopMetal2 of every die, and
  the block draws none because TopMetal2 belongs to the chip; the block's
  own layers pass every density rule, and the TopMetal2 item stays in
  `signoff/pending`;
* the cell count: the built design is about 1.4 times the specification's
  estimate of 32,000 cells;
* three mutants survive the testbench (`lookup_sampled` stuck at 1 in
  `fwd_lookup`, the end-of-packet term of the FIFO's descriptor fields,
  and the armed term of the APB bridge); `make mutant-proofs` proves on
  the gated RTL that none changes an output that the interface lets a
  user observe;
* four of the eight planted gating faults are caught in the bring-up of
  their test, before the reset step they were written for, and the
  crossbar, FIFO side-field and ingress CRC gates have no planted fault;
* the fill figures rest on grounded fill (an upper bound for floating
  fill), leave out the Activ fill and use the kit's pattern-rule
  extraction;
* the drop at the slow corner with a vectorless activity of 0.2 is 2.411%
  on `VDD`, within the 3% budget but above the block's share of 1%, and
  the script that gives it does not reproduce run 09's figure for
  release 1.0;
* the SRAM macros are black boxes to DRC and LVS.

## Use

The project's test command, which CI runs, is

    make test

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-test, the four-state reset
run, the gating tests with and without their planted faults, the
cell-list, table-input and TopMetal2 tests, then synthesis, floorplan and
global placement with the scan chains, the early sign-off on the globally
placed database, the floorplan, capture-register and table-input checks,
the scan shift simulation, and the tests that show the capture-register
check and the scan shift simulation failing on copies with planted
faults. CI runs it as `make -j 4 test`.

`make final` builds the release through the stages synth, floorplan,
gplace, place, cts, route, eco, hold, margin and final, each with its
database under `build/mattole_fwd/STAGE`; a stage is redone when the
content of its inputs or the thread count changes. `make views` writes
the hand-off views of the final database (GDS, abstract LEF, netlists,
SPEF and timing models at the slow and fast corners, each in a session of
its own, SDC of both modes, pin order) into `build/mattole_fwd/views`.
`make signoff` builds the final database and the views, runs the sign-off
of `signoff/mattole_fwd.toml`, then the density configuration, the own
checks and `make fill-parasitics`, which fails when slow setup with both
fills drawn into the extraction is below zero; `SIGNOFF_FLAGS=--record`
makes the sign-off write its figures to `runs/signoff.csv`.

Outside CI, `make model` runs the Murphi models, `make mutant-proofs` the
proofs of the surviving mutants, and `make wire-cap-margin` the timing
with every capacitance scaled by 1.02, 1.05 and 1.10.
`scripts/test_fill_parasitics.sh` and `scripts/test_setup_changes.sh`
show the fill tool and the margin stage's apply step failing on bad
inputs, on a build that holds a sign-off.

The figures of a release run record come from five more targets, each run
after `make signoff` on its outputs. `make power-units` splits the
sign-off power by unit and cell kind, with each clock gate copy and its
buffer in the unit of its gate and the register tree in a row of its own.
`make clock-figures` times the final database on the sign-off SPEF of
each corner, one corner a session, and reports the insertion delay of
gated and ungated registers and SRAM clock pins, the gate copies' own
arrival and the gate and buffer delay, the port registers' spread around
the mean and the worst clock-gating checks. Each session must first give
the sign-off's worst slacks, mean arrivals and port skew. `make
slow-power` runs the power and drop checks of
`signoff/mattole_fwd_slow_power.toml`, which takes the workload at the
slow corner. `make vectorless-drop` gives the drop at the slow corner
with a vectorless activity of 0.2 at the inputs, from the flow's analyzer
with the kit's resistances and the block fed along its whole straps.
`make release-figures` prints the ten worst setup endpoints at the slow
corner and hold endpoints at the fast corner from the sign-off's timing
output, the size figures of its report and the final instance count.

## Tools

* `signoff` (the machine's sign-off command); only its SIGNOFF PASS signs
  the design off
* OpenROAD, Yosys with read_slang, ABC, KLayout
* Verilator, Icarus Verilog
* Python 3
* rumur and a C compiler, for `make model`
* SymbiYosys 0.68 with Yices 2.7.0, for `make mutant-proofs`
* the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the OpenROAD flow
  platform for it (`$FLOW_HOME/platforms/ihp-sg13g2`), read in place

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | reset test, gating tests and their planted faults in `tests/gating/`, test inputs in `tests/cases/`, proofs of the surviving mutants in `tests/mutants/` |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing, timing ECO, hold, setup-margin and fill stages, views; the corner table |
| `scripts/` | approved-cell list, pin order, feed points, the project's own checks and the analyses of a release's figures |
| `signoff/` | sign-off, density and slow-corner power configurations, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
