# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The final database of release 2.4 (run 23, built from commit 0e79c49),
cells and macros shown without wires, and without the physical cells
(fill, antenna diodes). The nine SRAM macros stand in the west and east
columns and at the north edge of the street, each with a line of capture
registers and tie cells in its channel. The logic fills the street and
the middle of the south band; the band stays nearly empty in its
south-west corner and in patches at its south edge, and the logic leaves a
hole north of the centre, below the middle macro. The picture is written
by `make images IMAGE_STAGE=final` and reduced to 1,200 pixels wide with
64 colors.

**Status: release 2.4 is signed off (run 23): its sign-off ended SIGNOFF
PASS with 29 checks and its release run SIGNOFF PASS with 30, the antenna
check on the GDS found no marker, and every target below is met.**
Release 2.4 is the logic of release 2.3 with an
antenna diode of its own beside every SRAM input pin and every input that
an SRAM output drives (specification section 9.4): on the GDS the macros'
own wire joins those nets, which the router's antenna check does not see.
The diodes take most of the room under the 52% utilization that the spare
groups had, so the route stage placed 6 groups instead of 84. Run 23
(`runs/23_release_2_4_signoff.rst`) built the stages from the inputs of
commit 0e79c49 into an empty build folder on 8 threads and signed them off
on a clean checkout of 0e79c49, whose `make` found every stage current.
Setup is +0.242 ns and hold +0.030 ns against the goals of +0.050 and
+0.020 ns, power 90.86 mW, and slow setup with the block's fill is +0.016
ns (floor 0).

## Targets

The targets of the specification are listed below with the figure of run
23 (stages from 0e79c49, sign-off at 0e79c49) unless another run is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns, setup +0.050 ns kept for the fill (release goal) | met: +0.2424 ns (`func`, slow), +1.615 ns typical, +2.228 ns fast. With the block's fill in the extraction (`make fill-parasitics`): +0.100 ns with the GDS fill, +0.016 ns with the flow's metal fill as well (floor 0) | 23, 0e79c49 |
| Hold, all corners | >= 0, +0.020 ns kept for the chip (release goal) | met: +0.0295 ns fast, +0.0836 ns typical, +0.1321 ns slow (`func`; `shift` the same within 0.1 ps); +0.044 ns fast with both fills | 23, 0e79c49 |
| Power (release goal) | at most 100 mW, typical corner, whole workload run | met: 90.86 mW (release 1.2: 120.18 mW, run 14) | 23, 0e79c49 |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | 23, 0e79c49 |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | 23, 0e79c49 |
| Utilization | 52% after clock tree and hold repair | 51.9% (`scripts/check_floorplan.tcl`; 51.95% in the sign-off's report), inside the check's band of 48 to 52% | 23, 0e79c49 |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,377.92 x 1,485.54 um (1.601:1), die 3,615,384 um2 | 23, 0e79c49 |
| Cells | about 32,000 (estimate) | 45,329 logic cells synthesized, 94,326 synthesized instances, 69,655 placed standard cells (the sign-off's count; 90 of them spare cells, 3,046 antenna diodes), 221,474 final instances with fill | 23, 0e79c49 |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | 23, 0e79c49 |
| Layers | Metal1 to TopMetal1 | met: no signal above TopMetal1, nothing on TopMetal2 (`scripts/check_topmetal2.py`) | 23, 0e79c49 |
| Static IR drop | 3% per rail, 1% of it in the block | met: 0.272% on the worse rail (`VSS`) in the sign-off's case; the slow-corner cases were not run on releases 2.2 to 2.4 (release 2.0: 0.253% with the workload, 2.463% with a vectorless activity of 0.2, integration notes, section 3.3) | 23, 0e79c49 |
| Hold buffers | < 8% of cell area | met: 1.14% (1,753 cells) | 23, 0e79c49 |
| Approved list | no instance off the list | met: 221,474 instances, fill, ties, diodes and spares included | 23, 0e79c49 |
| Clock tree | clock-pin slew at typical at most 150 ps; port registers within 500 ps of the mean | met: 109.96 ps worst of 7,800 pins; port registers within 0.208 ns | 23, 0e79c49 |
| Electrical limits | Liberty and SDC slew, load, fanout | met: worst slew 0.5279 ns against 0.5952 (an SRAM data input), worst load 261.8 fF against 300, worst fanout 8 of 8 | 23, 0e79c49 |
| DRC, LVS | the kit's decks | met: both passed | 23, 0e79c49 |
| Antennas | the kit's rules | met: the sign-off's antenna item (router's view, 0 nets); on the GDS with the SRAM cells, a diode counted only through the layers that join it (`make antenna-strict`), 0 markers | 23, 0e79c49 |
| Density | the kit's density rules on the block's own layers | met (density configuration): every rule of Activ, Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip's (pending row) | 23, 0e79c49 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | met: sign-off's coverage and mutant checks pass (lines 100%, branches 99.4%; 29 of 30, 18 of 20); three survivors, those of release 2.0, proved unobservable (`make mutant-proofs`, run 22) | 23, 0e79c49 |
| Gate-level simulation | bench passes on the netlists | met: 24 of 24 runs | 23, 0e79c49 |
| CI time | aim 20 min | 7 min 43 s on a clean clone of 0e79c49 with an empty `HOME`, beside the sign-off of run 23 | CI, 0e79c49 |

## Release 2.4

| Item | State |
|---|---|
| Change | `flow/diodes.tcl`: each of the 2,154 SRAM inputs (1,566 of them tied) and each of the 480 capture-register inputs on an SRAM output's net gets an `sg13g2_antennanp` on the same net, placed in the route stage before the first global route and matched again after its repairs (each pin the nearest diode on its net within 50 um, one diode per pin); the eco and hold stages rewire a diode or add one when a buffer separates a pin from its diode, and the final stage lists every pin with its diode (`build/mattole_fwd/final/macro_diodes.rpt`) and fails if one has none. The margin stage also raises by one size the driver of a pin that misses a slew or load limit with the fill in the extraction |
| Antenna check on the GDS | `make antenna-strict`: the kit's KLayout antenna deck, in a copy written at run time that holds every net to the limit without a diode and counts a layer unless a diode is joined through it or below, on the final GDS with the macros' cells: 0 markers in 15 minutes on 4 threads (3,948,314 GatPoly shapes read, the SRAM bit cells among them). `make antenna-strict-test` (in CI) shows the copy failing an inverter with a 200 um Metal1 wire (ratio 273) and passing it with a diode. On the release 2.3 layout, rebuilt from the flow of e8feaaf on 8 threads (84 spare groups, as in run 22), the check fails with 60 markers at 7 places: the two faults that were found there (`place20014/A` on SRAM `A_ADDR[3]`'s net, 266 summed to Metal5, and the SRAM's own `A_ADDR[7]` gates, 227) and five places at 204 to 212 |
| Build | `make final` on 8 threads from the inputs of 0e79c49: 2,634 macro diodes (14,338 um2), all within 43.6 um of their pins; the route stage left 5,789 um2 under 52% and placed 6 spare groups on 3 x 2 tiles (utilization 51.87%); the router's own repair added 353 jumpers and 74 diodes on global routes and 324 diodes in two rounds after detailed routing; the eco stage added one diode for a tied input that was 54.6 um from its diode at the end of the route stage; the margin stage raised `hold27660` and `hold27672`, drivers of SRAM data inputs, to drive 2 (in the first build table 1's `A_DIN[29]` had 0.632 ns of slew against 0.595) and ended its search at +0.048 ns of slow setup with both fills |
| Run 23 | sign-off of `signoff/mattole_fwd.toml` with `--record`: SIGNOFF PASS, 29 checks (antenna: 0 nets in the router's view); density configuration with only TopMetal2 open (pending); `make antenna-strict`: 0 markers; own checks pass (scan shift 9 chains, 7,794 flops; 6 spare groups, every logic cell within 1,139 um of a spare of each type); `make fill-parasitics` passes (+0.016 ns with both fills); release run (`--release`): SIGNOFF PASS, 30 checks, `record` 17 of 17 |

From an empty build folder the stages take about 1 hour 25 minutes on 8
threads to the final database (the route stage 25 minutes), and the
sign-off about 50 minutes, most of it DRC; the own checks and `make
fill-parasitics` add about 10 minutes each after it, and `make
antenna-strict` about 15 minutes on 4 threads. The flow's stages repeat
exactly at a fixed thread count, which every OpenROAD stage stamps, so
`make views` and the other targets that depend on `final` must be given
the build's thread count.

Release 2.3 (run 22) changed the APB slave to decide each access at the
second `pclk` edge of its access phase (specification section 7.2,
interface section 7.3). Release 2.1 added the time-out as a functional
ECO on the release 2.0 database (runs 19 and 20). Its sign-off passed, but
slow setup with the block's fill missed by 0.270 ns at the `CTRL` read
data. Releases 2.2 to 2.4 build the same logic in one flow run, whose
margin stage sizes for the fill. The ECO's files stay outside the build
and run at commit a4af987 (section Use).

## Earlier releases

Each earlier release is rebuilt from its own commit, whose README gives
its commands and figures.

| Release | Build commit | Signed off | How to rebuild |
|---|---|---|---|
| 2.3 | 7335985 (figures at c0b3d51) | run 22: SIGNOFF PASS of `signoff/mattole_fwd.toml`, release run SIGNOFF PASS; no diodes at the macro pins (two antenna faults on the GDS) | check out e8feaaf, `make signoff NUM_THREADS=8 SIGNOFF_J=8` |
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
GDS with the antenna diodes at the macros and the spare groups, the
antenna check on the GDS and its test, the hand-off views (`make views`),
and release 2.4's sign-off (run 23). Releases 1.0 to 2.3 were signed off
in their own runs.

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
  not run on releases 2.2 to 2.4; release 2.0's figures stand in the
  integration notes; `scripts/power_units.py` has no row for the APB
  slave's `pending_seen` register of release 2.3;
* 4 drive-1 cells stay on weak nets near the worst paths, because their
  family has no drive 2, their size is kept or there is no room (margin
  stage log), and the margin stage's search ended at +0.048 ns of slow
  setup with both fills, under its own target of +0.10 ns (floor 0);
* the spare groups went from 84 (release 2.3) to 6 on 3 x 2 tiles,
  because the 2,634 antenna diodes at the macros take 14,338 um2 of the
  room under 52%; 1,566 of those diodes sit on tied SRAM inputs, whose
  tie cell lies within about 5 um of the pin;
* the antenna check on the GDS (`make antenna-strict`, about 15 minutes)
  runs outside CI; a diode can lie up to 43.6 um from its pin where the
  channel is full;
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
* the SRAM macros are black boxes to DRC and LVS; the antenna check on
  the GDS reads their cells.

## Use

The project's test command, which CI runs, is

    make test

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-test, the four-state reset
run, the gating tests with and without their planted faults, the
cell-list, table-input, reset-crossing, TopMetal2 and GDS antenna tests,
then synthesis,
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
proofs of the surviving mutants, `make wire-cap-margin` the timing
with every capacitance scaled by 1.02, 1.05 and 1.10, and `make
antenna-strict` the kit's KLayout antenna deck on the final GDS, with the
SRAM cells, in a copy written at run time into the build folder
(`scripts/antenna_strict.py`) in which a diode counts only through the
layers that join it; its summary lists each marker and fails on any
(`ANTENNA_THREADS` sets KLayout's threads).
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
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing with the antenna diodes at the macros, timing ECO, hold, setup-margin and fill stages, views; the corner table |
| `eco/` | the spare-group script that the route stage runs, and the release 2.1 ECO, which runs at a4af987 |
| `scripts/` | approved-cell list, pin order, feed points, the project's own checks and the analyses of a release's figures |
| `signoff/` | sign-off, density and slow-corner power configurations, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
