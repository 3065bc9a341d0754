# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The final database of release 2.0 (run 18, commit cf158c9), cells and
macros shown without wires. The nine SRAM macros stand in the west and
east columns and at the north edge of the street. The logic fills the
street and spreads over most of the south band down to the link pins; the
band stays nearly empty only at its west end and in its south-east
corner. The picture is written by `make images IMAGE_STAGE=final` after
`make signoff` and reduced to 1,200 pixels wide.

**Status: release 2.1 is signed off (run 20): its sign-off ended SIGNOFF PASS with 30 checks and its release run SIGNOFF PASS with 31; one target, setup with the block's fill, is missed.** Release 2.1 adds a per-port packet time-out
(`TIMEOUT`, `CTRL` bits 15:8) and 24 spare-cell groups as a functional ECO
on the release 2.0 database, which the build makes again from release
2.0's own commit. Run 20 (`runs/20_release_2_1_signoff.rst`) built commit
d6e6ed1 from a clean checkout into an empty build folder with `make
signoff`. Setup is +0.178 ns and hold +0.040 ns against the goals of
+0.050 and +0.020 ns, and power 93.06 mW. **Open: with the block's fill
drawn into the extraction, slow setup misses by 0.270 ns at the `CTRL`
read data** (release 2.0: +0.040 ns), so `make signoff` fails at its last
step, `make fill-parasitics`; two attempts have missed it (section
Release 2.1). The picture above and the release 2.0 figures in the targets
table are release 2.0's where the table says so.

## Targets

The targets of the specification are listed below with the figure of run
18 (commit cf158c9, sign-off at 2d6b805) unless another run is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns, setup +0.050 ns kept for the fill (release goal) | met: +0.189 ns (`func`, slow), +1.544 ns typical, +2.201 ns fast. With the block's fill in the extraction (`make fill-parasitics`): +0.082 ns with the GDS fill, +0.040 ns with the flow's metal fill as well (floor 0) | 18, cf158c9 |
| Hold, all corners | >= 0, +0.020 ns kept for the chip (release goal) | met: +0.0244 ns fast, +0.048 ns typical, +0.050 ns slow (`func`; `shift` the same within 0.1 ps) | 18, cf158c9 |
| Power (release goal) | at most 100 mW, typical corner, whole workload run | met: 92.44 mW (release 1.2: 120.18 mW, run 14) | 18, cf158c9 |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | 18, cf158c9 |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | 18, cf158c9 |
| Utilization | 52% after clock tree and hold repair | 51.6% (`scripts/check_floorplan.tcl`), inside the check's band of 48 to 52% | 18, cf158c9 |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,373.60 x 1,485.54 um (1.598:1), die 3,608,869 um2 | 18, cf158c9 |
| Cells | about 32,000 (estimate) | 45,175 logic cells synthesized, 93,958 synthesized instances, 67,081 final instances without fill (macros included), 219,962 with fill | 18, cf158c9 |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | 18, cf158c9 |
| Layers | Metal1 to TopMetal1 | met: no signal above TopMetal1, nothing on TopMetal2 (`scripts/check_topmetal2.py`) | 18, cf158c9 |
| Static IR drop | 3% per rail, 1% of it in the block | met: 0.250% on the worse rail in the sign-off's case, 0.253% at the slow corner with the workload; 2.463% at the slow corner with a vectorless activity of 0.2 (integration notes, section 3.3) | 18, cf158c9 |
| Hold buffers | < 8% of cell area | met: 1.09% (1,669 cells) | 18, cf158c9 |
| Approved list | no instance off the list | met: 219,962 instances, fill and ties included | 18, cf158c9 |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers within 500 ps of the mean | met: 109.35 ps worst of 7,744 pins; port registers within 0.206 ns | 18, cf158c9 |
| Electrical limits | Liberty and SDC slew, load, fanout | met: worst slew 0.527 ns against 0.5952 (an SRAM input), worst load 294.7 fF against 300 (an SRAM capture register) | 18, cf158c9 |
| DRC, LVS | the kit's decks | met: both passed | 18, cf158c9 |
| Density | the kit's density rules on the block's own layers | met (density configuration): every rule of Activ, Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip's (pending row, run again in run 18 with the same result) | 18, cf158c9 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | met: sign-off's coverage and mutant checks pass; the same three survivors as release 1.2, proved unobservable (`make mutant-proofs`) | 18, cf158c9 |
| Gate-level simulation | bench passes on the netlists | met: 22 of 22 runs | 18, cf158c9 |
| CI time | aim 20 min | 12 min 20 s on a clean clone with an empty `HOME`, beside a sign-off DRC run (6 min 56 s alone for 99db8c7) | CI, 7ebd8e4 |

## Release 2.1

| Item | State |
|---|---|
| Function | `fwd_timeout` (shared prescaler, three 8-bit counts, registered compare), `TIMEOUT` in `CTRL` bits 15:8, joined only at `packet_open`, the descriptor cut, the `ERR_PACKETS` gate enables and the `CTRL` read data (specification section 15, interface sections 5.7 and 8.8) |
| Tests | twelve bench runs pass on the RTL, the new `timeout` run with 26 cases; coverage 100% lines, 99.4% branches; mutants 29 of 30 and 19 of 20, the two survivors the release 2.0 ones, whose proofs pass (`make mutant-proofs`); Murphi models with the close pass; gating tests with their faults and the four-state reset run pass |
| Review | plan review T1 to T5 and a second review P1 to P6 (`doc/design_review.rst`, section 6); P2 has no bench case |
| ECO | release 2.0 rebuilt from cf158c9 into `build/release_2_0` (`make start`, held to `eco/release_2_0.sha256`), the patch `eco/timeout_patch.sv`, the generated change list `eco/timeout.changes` (490 cells with 9 fanout buffers, 1,700 connections, 162 pins rewired; no net over 8 loads), the stages `timeout_apply`, `timeout_hold`, `timeout_final`; 24 spare groups (`eco/spares.tcl`, `scripts/check_spares.tcl`), each with three ties and a flop clocked from a `clk` leaf |
| Run 20 | `make signoff SIGNOFF_FLAGS=--record` at d6e6ed1 on a clean checkout into an empty build folder (only the start built before it by `make start`): setup +0.177865 ns, hold +0.040099 ns, power 93.06 mW; frozen 0 cells moved, removed or resized; equiv, rtl, structure, crossings, gatesim (24 runs on both netlists), LVS and DRC passed; the recorded sign-off ended SIGNOFF PASS (30 checks), the release run SIGNOFF PASS (31 checks, `record` 17 of 17); density, own checks (spares among them) passed; `make fill-parasitics` failed on the fill miss, so `make signoff` exited 2 |
| Second build | the same ECO built in another folder: final DEF, netlist and SDC identical, GDS equal under `strmcmp` |
| Open | slow setup with the block's fill: -0.145 ns with the GDS fill, -0.270 ns with both fills, at the `CTRL` read data whose request-field nets the patch loads (two attempts: the read-data OR midway on its net, -0.22 ns; the OR at its register, -0.27 ns); with every capacitance 5% up, +0.006 ns. The slow-corner drops (workload, vectorless) were not run on release 2.1 |

The spare count follows from the room under 52% after the time-out's
cells less an 800 um2 reserve: 24 groups, against the plan's estimate of
about 45, which assumed a smaller patch.

## Release 2.0

| Item | State |
|---|---|
| Commit of the build | cf158c9 (run 18); the sign-off, density run, own checks, fill figures and release run at 2d6b805, which changes only the pending list |
| Build and sign-off | run 18, `make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record` on a clean checkout into an empty build folder: SIGNOFF PASS, 29 checks passed (the first sign-off of the same build failed only on the five stale pending rows) |
| Release run | run 18, `signoff run signoff/mattole_fwd.toml --release` on the same build at 2d6b805: SIGNOFF PASS, 30 checks passed, `record` 17 of 17 figures equal to `runs/signoff.csv` |
| Density, own checks, fill | in `make signoff` of run 18: the density configuration passes every rule of the block's layers (TopMetal2 pending), own checks all pass, setup with both fills +0.040 ns |
| Rebuild | a second build of cf158c9 into an empty folder: final DEF, netlist and SDC identical, GDS equal under `strmcmp` |
| Pending list | only TopMetal2 density (the chip's layer, density configuration); the rows of runs 16 and 17 went as their items passed |
| Changes against 1.2 | clock gating of 5,545 of 7,744 flops (102 gates in the RTL, 801 gate cells), the gates' test input on `scan_en`; the flow closes hold (+0.020 ns goal) and setup with fill in its own `hold` and `margin` stages and draws the density fill in `final`; core derived again (3,608,869 um2 die against 3,677,578), new straps and feed points, a new clock mean (hand-off changes in the integration notes) |

The power of release 1.2 by unit is in run 14, the trial of the gated RTL
through the old flow in run 15, the first release builds in runs 16 and
17, and the signed-off build in run 18. From an empty build folder `make
signoff` takes about 60 to 80 minutes to the final database on 8
threads (80 in run 18, beside other runs) and about 50 minutes of
sign-off; the density run, own checks and
`make fill-parasitics` add about 35 minutes. The flow's stages repeat
exactly at a fixed thread count, which every OpenROAD stage stamps.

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
the reference model, the Murphi models, the gated RTL, the
testbench with its twelve runs passing on the RTL (release 2.0: eleven runs on the RTL and on both netlists),
the own gating tests with their planted faults, coverage and mutants, the
four-state reset run, the constraints of both modes, the approved-cell
list and its check, the flow from synthesis to the filled GDS, the
hand-off views (`make views`), and release 2.0's sign-off (run 18).
Releases 1.0 to 1.2 were signed off in their own runs.

Open (in the pending list or listed here):

* release 2.1 misses slow setup with the block's fill (-0.270 ns with
  both fills, at `u_apb.read_data[1]`; run 20 record, section 5), after two
  attempts, and `make signoff` fails at `make fill-parasitics`; a third
  attempt (the patch's own buffer on the request fields at its decode) is
  not made;
* the clk skew over all flops rose from 0.387 to 0.553 ns at the slow
  corner, because the new and spare flops sit on leaves that also clock
  gate cells (not a target);
* at `TIMEOUT` 1 the close can fall between a credit pulse and the
  sender's first flit (interface section 5.7, review P1), so 1 is a test
  setting; no bench case times a close from a credit pulse at 1;
* the Murphi pipeline model keeps 6 of its 24 packet plans to stay under
  five minutes (specification section 13.2);

* TopMetal2 density: the kit's deck asks 25% TopMetal2 of every die, and
  the block draws none because TopMetal2 belongs to the chip; the block's
  own layers pass every density rule, and the TopMetal2 item stays in
  `signoff/pending`;
* hold at the fast corner was +0.0244 ns at one SRAM data input in
  release 2.0; the hold stage of the time-out ECO buffers ahead of that
  pin's driver and gives +0.040 ns (run 20);
* one SRAM capture register drives 294.7 fF against its 300 fF limit;
* with every capacitance 10% above the sign-off's, slow setup misses by
  57 ps at one endpoint (+0.066 ns at 5%; run 18 record, section 4);
* 11 drive-1 cells stay on nets over 50 fF near the worst path, because
  their family has no drive 2 or their size is kept (margin stage log);
* the cell count: the built design is about 1.4 times the specification's
  estimate of 32,000 cells;
* mutants survive the testbench (two in the release 2.1 draw, three in release 2.0's: `lookup_sampled` stuck at 1 in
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
* the drop at the slow corner with a vectorless activity of 0.2 is 2.463%
  on `VDD`, within the 3% budget but above the block's share of 1%, and
  the script that gives it does not reproduce run 09's figure for
  release 1.0;
* in the flow's scripts, the margin stage looks instances up by their
  escaped names in three places, and the clock stage's span of a tree net
  repeats a computation and counts gate clock pins with the registers;
  the fill script's density report still counts the pieces that it drops;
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

The release 2.1 database is built by `make timeout-final`: `make start`
extracts release 2.0's commit into `build/release_2_0/src` and builds it
there on 8 threads, `make patch` maps `eco/timeout_patch.sv`, the apply
stage checks that `eco/timeout.changes` is the output of
`eco/timeout_changes.py` (`make timeout-changes` writes it again),
replays it and places the spares, and the hold and final stages follow,
under `build/mattole_fwd/timeout_*`. `make start-check` holds the
rebuilt start to `eco/release_2_0.sha256`. `make signoff` signs off
`signoff/mattole_fwd_timeout.toml`.

`make final` builds the full flow on the current RTL through the stages synth, floorplan,
gplace, place, cts, route, eco, hold, margin and final, each with its
database under `build/mattole_fwd/STAGE`; a stage is redone when the
content of its inputs or the thread count changes. `make views` writes
the hand-off views of the final database (GDS, abstract LEF, netlists,
SPEF and timing models at the slow and fast corners, each in a session of
its own, SDC of both modes, pin order) into `build/mattole_fwd/views`.
`make signoff` builds the whole RTL's synthesis (the reference netlist of
the equivalence check), the release 2.1 database and its views, runs the
sign-off of `signoff/mattole_fwd_timeout.toml`, then the density
configuration, the own checks and `make fill-parasitics`, which fails when
slow setup with both fills drawn into the extraction is below zero;
`SIGNOFF_FLAGS=--record` makes the sign-off write its figures to
`runs/signoff.csv`.

Outside CI, `make model` runs the Murphi models, `make mutant-proofs` the
proofs of the surviving mutants, and `make wire-cap-margin` the timing
with every capacitance scaled by 1.02, 1.05 and 1.10.
`scripts/test_fill_parasitics.sh` and `scripts/test_setup_changes.sh`
show the fill tool and the margin stage's apply step failing on bad
inputs, on a build that holds a sign-off.

The figures of a release run record come from more targets, each run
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
`make join-slacks` times, on the sign-off's parasitics at the slow and
fast corners, every existing net that the change list reads, every pin
that it rewires and the data input and clock arrival of every new flop,
with the clock arrival of every spare flop.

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
