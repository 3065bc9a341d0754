# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The final database of release 2.3 (run 22, built from commit 7335985),
cells and macros shown without wires. The nine SRAM macros stand in the
west and east columns and at the north edge of the street. The logic
fills the street and the middle of the south band; the band stays nearly
empty in its south-west and south-east corners and in a patch at its
south edge, where the spare groups stand alone, and the logic leaves a
hole north of the centre, below the middle macro. The picture is written
by `make images IMAGE_STAGE=final` after `make signoff` and reduced to
1,200 pixels wide with 64 colors.

**Status: release 2.3 is signed off (run 22): its sign-off ended SIGNOFF
PASS with 29 checks and its release run SIGNOFF PASS with 30, and every
target below is met.** Release 2.3 is the logic of release 2.2 with the
APB slave deciding each access at the second `pclk` edge of its access
phase, so that an access set up when `pclk` runs again after a stop is
answered whatever the core reset did during the stop (specification
section 7.2, interface section 7.3), built in one flow run with 84
spare-cell groups. Run 22 (`runs/22_release_2_3_signoff.rst`) built the
stages from the inputs of commit 7335985 into an empty build folder on 8
threads and signed them off on a clean checkout of c0b3d51, whose `make`
found every stage current. Setup is +0.264 ns and hold +0.040 ns against
the goals of +0.050 and +0.020 ns, power 91.55 mW, and slow setup with the
block's fill is +0.055 ns (floor 0).

## Targets

The targets of the specification are listed below with the figure of run
22 (stages from 7335985, sign-off at c0b3d51) unless another run is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns, setup +0.050 ns kept for the fill (release goal) | met: +0.2644 ns (`func`, slow), +1.640 ns typical, +2.265 ns fast. With the block's fill in the extraction (`make fill-parasitics`): +0.112 ns with the GDS fill, +0.055 ns with the flow's metal fill as well (floor 0) | 22, c0b3d51 |
| Hold, all corners | >= 0, +0.020 ns kept for the chip (release goal) | met: +0.0402 ns fast, +0.0795 ns typical, +0.1081 ns slow (`func`; `shift` the same within 0.1 ps); +0.028 ns fast with both fills | 22, c0b3d51 |
| Power (release goal) | at most 100 mW, typical corner, whole workload run | met: 91.55 mW (release 1.2: 120.18 mW, run 14) | 22, c0b3d51 |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | 22, c0b3d51 |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | 22, c0b3d51 |
| Utilization | 52% after clock tree and hold repair | 51.9% (`scripts/check_floorplan.tcl`), inside the check's band of 48 to 52% | 22, c0b3d51 |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,377.92 x 1,485.54 um (1.601:1), die 3,615,384 um2 | 22, c0b3d51 |
| Cells | about 32,000 (estimate) | 45,329 logic cells synthesized, 94,326 synthesized instances, 67,998 placed standard cells (the sign-off's count; 1,260 of them spare cells), 219,935 final instances with fill | 22, c0b3d51 |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | 22, c0b3d51 |
| Layers | Metal1 to TopMetal1 | met: no signal above TopMetal1, nothing on TopMetal2 (`scripts/check_topmetal2.py`) | 22, c0b3d51 |
| Static IR drop | 3% per rail, 1% of it in the block | met: 0.372% on the worse rail (`VSS`) in the sign-off's case; the slow-corner cases were not run on releases 2.2 and 2.3 (release 2.0: 0.253% with the workload, 2.463% with a vectorless activity of 0.2, integration notes, section 3.3) | 22, c0b3d51 |
| Hold buffers | < 8% of cell area | met: 1.02% (1,575 cells) | 22, c0b3d51 |
| Approved list | no instance off the list | met: 219,935 instances, fill, ties and spares included | 22, c0b3d51 |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers within 500 ps of the mean | met: 110.38 ps worst of 7,878 pins; port registers within 0.204 ns | 22, c0b3d51 |
| Electrical limits | Liberty and SDC slew, load, fanout | met: worst slew 0.5796 ns against 0.5952 (an SRAM data input), worst load 265.9 fF against 300, worst fanout 5 of 8 | 22, c0b3d51 |
| DRC, LVS | the kit's decks | met: both passed | 22, c0b3d51 |
| Density | the kit's density rules on the block's own layers | met (density configuration): every rule of Activ, Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip's (pending row) | 22, c0b3d51 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | met: sign-off's coverage and mutant checks pass (29 of 30, 18 of 20); three survivors, those of release 2.0, proved unobservable (`make mutant-proofs`) | 22, c0b3d51 |
| Gate-level simulation | bench passes on the netlists | met: 24 of 24 runs | 22, c0b3d51 |
| CI time | aim 20 min | 6 min 49 s on a clean clone of 7335985 with an empty `HOME`, beside the flow run | CI, 7335985 |

## Release 2.3

| Item | State |
|---|---|
| Change | `pending_seen` in `rtl/fwd_apb.sv` delays the decision (refuse or start) to the second `pclk` edge of the access phase, so that `core_running` and the synchronized `armed` are samples taken at the setup edge or later, never values held from before a stop of `pclk`, and the crossing reset has always released `request` by the edge that sets `busy`; every access takes one `pclk` cycle more (specification section 7.2, interface section 7.3) |
| Tests | the bench's `core_reset` run ends with table and `CTRL` reads and writes whose setup phase is on the pins when `pclk` runs again, after a stop with a whole core reset in it or with `rst_n` still low (released 0 to 3 periods later); it checks the 32-cycle bound of interface 6.1, `pslverr` for an access set up while `rst_n` is low, and no effect after `pslverr`; it fails on the release 2.2 RTL (accesses never answered) and passes on this one. The run also ends with a core reset in a cycle in which `up_rx`'s credit is high, which catches the rx_credit mutant that the longer access had let survive |
| Checks | reset-crossing check passes the synthesis and the final database for both resets; mutant proofs keep their nine verdicts (armed mutant: 2 `pclk` edges per `clk` cycle PASS, 3 FAIL) |
| Build | `make final` on 8 threads from the inputs of 7335985: the route stage placed 84 spare groups (21,015 um2 of room, 4,500 um2 kept); the margin stage's search with both fills ended at +0.112 ns of slow setup |
| Run 22 | sign-off of `signoff/mattole_fwd.toml` with `--record`: SIGNOFF PASS, 29 checks; density configuration with only TopMetal2 open (pending); own checks pass (scan shift 9 chains, 7,794 flops; 84 spare groups); `make fill-parasitics` passes (+0.055 ns with both fills); release run (`--release`): SIGNOFF PASS, 30 checks, `record` 17 of 17 |

From an empty build folder the stages take about 1 hour 40 minutes on 8
threads to the final database (the route stage 45 minutes), and the
sign-off about 65 minutes, most of it DRC; the own checks and `make
fill-parasitics` add about 10 minutes each after it. The flow's stages
repeat exactly at a fixed thread count, which every OpenROAD stage stamps,
so `make views` and the other targets that depend on `final` must be given
the build's thread count.

Release 2.1 added the time-out as a functional ECO on the release 2.0
database (runs 19 and 20). Its sign-off passed, but slow setup with the
block's fill missed by 0.270 ns at the `CTRL` read data. Releases 2.2 and
2.3 build the same logic in one flow run, whose margin stage sizes for the
fill. The ECO's files stay outside the build and run at commit a4af987
(section Use).

## Earlier releases

Each earlier release is rebuilt from its own commit, whose README gives
its commands and figures.

| Release | Build commit | Signed off | How to rebuild |
|---|---|---|---|
| 2.2 | 8a1db54 (figures at add4537) | run 21: SIGNOFF PASS of `signoff/mattole_fwd.toml`, release run SIGNOFF PASS | check out 34f4f99, `make signoff NUM_THREADS=8 SIGNOFF_J=8` |
| 2.1 | d6e6ed1 (ECO on the release 2.0 database) | run 20: SIGNOFF PASS of `signoff/mattole_fwd_timeout.toml`, release run SIGNOFF PASS; slow setup with both fills -0.270 ns | check out a4af987, `make signoff NUM_THREADS=8 SIGNOFF_J=8` |
| 2.0 | cf158c9 (figures at 2d6b805) | run 18: SIGNOFF PASS of `signoff/mattole_fwd.toml`, release run SIGNOFF PASS | check out 2d6b805, `make signoff NUM_THREADS=8 SIGNOFF_J=8` |
| 1.2 | d9bb55c (figures at 2166ac5) | run 13: SIGNOFF PASS of `signoff/mattole_fwd_eco2.toml`, release run SIGNOFF PASS | check out 2166ac5 or later up to 799ec2a, `make signoff NUM_THREADS=8 SIGNOFF_J=8` |
| 1.1 | 91bc9ee (limits 02cae7b) | run 12: SIGNOFF PASS of `signoff/mattole_fwd_eco1.toml`, release run SIGNOFF PASS | check out 02cae7b, `make signoff-1.1` |
| 1.0 | 6a27a4e | run 08: SIGNOFF PASS under the limits of that commit | check out 6a27a4e, `make signoff NUM_THREADS=8 SIGNOFF_J=7` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, with the clock gating in
section 12, the APB crossing in section 7.2 and the time-out in section
15), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model, the Murphi models, the
RTL, the testbench with its twelve runs passing on the RTL and both
netlists, the own gating tests with their planted faults, coverage and
mutants, the four-state reset run, the table-input and reset-crossing
checks with their planted faults, the constraints of both modes, the
approved-cell list and its check, the flow from synthesis to the filled
GDS with the spare groups, the hand-off views (`make views`), and release
2.3's sign-off (run 22). Releases 1.0 to 2.2 were signed off in their own
runs.

Open (in the pending list or listed here):

* TopMetal2 density: the kit's deck asks 25% TopMetal2 of every die, and
  the block draws none because TopMetal2 belongs to the chip; the block's
  own layers pass every density rule, and the TopMetal2 item stays in
  `signoff/pending`;
* an APB access whose `pready` rises fewer than 3 `pclk` cycles after
  `rst_n` is asserted may end with its response instead of `pslverr`
  (interface section 8.7); the `pclk` side sees `rst_n` only through a
  synchronizer, and the bound rests on the 20 ns constraint on `rst_n`
  into `pclk` registers;
* the bench's `core_reset` run asserts `rst_n` at fixed phases and never
  makes the core half acknowledge after the assertion; that case is
  argued in specification section 7.2 and was exercised only by a
  randomized simulation of the APB slave alone, which is not kept in the
  repository;
* a stop of `pclk` inside an access (after its setup edge), which
  interface section 2.2 does not allow, with a core reset that comes and
  goes in the stop, can still leave that access without an answer
  (specification section 7.2); the bench does not stop `pclk` inside an
  access;
* the reset-crossing check judges no register in a reset's own clock
  domain (6,047 `clk` registers for `rst_n`: the synchronously reset table
  inputs and crossing half, and data registers without reset);
* at `TIMEOUT` 1 the close can fall between a credit pulse and the
  sender's first flit (interface section 5.7, review P1), so 1 is a test
  setting; no bench case times a close from a credit pulse at 1;
* the Murphi pipeline model keeps 6 of its 24 packet plans to stay under
  five minutes (specification section 13.2);
* the armed mutant's proof holds with up to 2 `pclk` edges per `clk`
  cycle, where the specified clocks give 1 (it held to 4 before the
  change of release 2.2);
* the slow-corner drops (`make slow-power`, `make vectorless-drop`) and
  the wire-capacitance table (`make wire-cap-margin`), the power by unit
  (`make power-units`) and the clock figures (`make clock-figures`) were
  not run on releases 2.2 and 2.3; release 2.0's figures stand in the
  integration notes;
* 11 drive-1 cells stay on weak nets near the worst paths, because their
  family has no drive 2, their size is kept or there is no room (margin
  stage log);
* the cell count: the built design is about 1.4 times the specification's
  estimate of 32,000 cells;
* four of the eight planted gating faults are caught in the bring-up of
  their test, before the reset step they were written for, and the
  crossbar, FIFO side-field and ingress CRC gates have no planted fault;
* the fill figures rest on grounded fill (an upper bound for floating
  fill), leave out the Activ fill and use the kit's pattern-rule
  extraction;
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
cell-list, table-input, reset-crossing and TopMetal2 tests, then synthesis,
floorplan and global placement with the scan chains, the early sign-off on
the globally placed database, the floorplan, capture-register,
table-input and reset-crossing checks,
the scan shift simulation, and the tests that show the capture-register
check and the scan shift simulation failing on copies with planted
faults. CI runs it as `make -j 4 test`.

`make final` builds the full flow on the current RTL through the stages synth, floorplan,
gplace, place, cts, route, eco, hold, margin and final, each with its
database under `build/mattole_fwd/STAGE`; a stage is redone when the
content of its inputs or the thread count changes. `make views` writes
the hand-off views of the final database (GDS, abstract LEF, netlists,
SPEF and timing models at the slow and fast corners, each in a session of
its own, SDC of both modes, pin order) into `build/mattole_fwd/views`.
`make signoff` builds the final database and its views, runs the sign-off
of `signoff/mattole_fwd.toml`, then the density configuration, the own
checks and `make fill-parasitics`, which fails when slow setup with both
fills drawn into the extraction is below zero; `SIGNOFF_FLAGS=--record`
makes the sign-off write its figures to `runs/signoff.csv`.

The release 2.1 ECO is kept outside the build and CI: its patch, change
list, scripts and start sums in `eco/`, its sign-off configuration
`signoff/mattole_fwd_timeout.toml` and `scripts/join_slacks.tcl`. They
run at commit a4af987, where `make timeout-final` builds the ECO on a
rebuilt release 2.0 database and `make signoff` signs it off.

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
| `tests/` | reset test, gating tests and their planted faults in `tests/gating/`, test inputs of the own checks in `tests/cases/`, proofs of the surviving mutants in `tests/mutants/` |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing, timing ECO, hold, setup-margin and fill stages, views; the corner table |
| `eco/` | the spare-group script that the route stage runs, and the release 2.1 ECO, which runs at a4af987 |
| `scripts/` | approved-cell list, pin order, feed points, the project's own checks and the analyses of a release's figures |
| `signoff/` | sign-off, density and slow-corner power configurations, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
