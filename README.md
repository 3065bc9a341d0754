# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The database of release 1.2 (run 13, commit d9bb55c), cells and macros
shown without wires. Nine SRAM macros stand in the west and east columns
and at the north edge of the street. The logic fills the street below the
street's table and runs down through the middle of the south band to the
link pins, and it spreads into the columns beside the two table macros.
Most channels under the column macros hold only their rows of capture
registers and tie cells. The south band is nearly empty above the `up_rx`
pins at its west end (about 100 to 300 um above the edge) and above the
`dn_tx` pins at its east end (up to about 200 um). The picture is written
by `make images IMAGE_STAGE=eco2` after `make signoff` and reduced to
1,200 pixels wide.

**Status: release 1.2 (commit d9bb55c) is signed off: SIGNOFF PASS, and
its release run SIGNOFF PASS (run 13, `runs/13_release_1_2.rst`).**
Release 1.2 is release 1.1 with a setup-margin ECO, which leaves the
block with margin for the capacitance of its own fill: slow-corner setup
is +0.306 ns on the sign-off's parasitics and +0.062 ns with the GDS fill
and the flow's metal fill drawn into the extraction as grounded metal.
Hold is met by at least +0.039 ns at every corner of both modes. Release
1.1 was signed off under the same limits in run 12
(`runs/12_release_1_1_signoff.rst`), with its release run passing too.
The project's own checks all passed on both. The RTL is frozen at commit
2149190. What stays open is listed below.

## Targets

The targets of the specification are listed below with the figure measured
on release 1.2, the run that gave it and its commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns | met: setup slack +0.306 ns (`func`, slow corner), +1.633 ns typical, +2.251 ns fast. With the block's fill in the extraction (grounded, `make fill-parasitics`): +0.154 ns with the GDS fill, +0.062 ns with the flow's metal fill as well | run 13, d9bb55c |
| Hold, all corners | >= 0, and +0.020 ns kept for the chip (ECO goal) | met: +0.039 ns fast, +0.075 ns typical, +0.121 ns slow (`func`; `shift` within 0.1 ps) | run 13, d9bb55c |
| Setup kept for the fill (ECO goal) | +0.050 ns at every corner in both modes | met: +0.306 ns | run 13, d9bb55c |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | run 13, d9bb55c |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | run 13, d9bb55c |
| Utilization | 52% after clock tree and hold repair | 51.6% (1,854,112 um2 of cells and macros) (`scripts/check_floorplan.tcl`), inside the check's band of 48 to 52% | run 13, d9bb55c |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,400.96 x 1,496.88 um (1.604:1), die 3,677,578 um2 | run 13, d9bb55c |
| Cells | about 32,000 (estimate) | 48,681 logic cells synthesized (the sign-off's count, without buffers, ties and macros; the synthesis report's 48,692 adds the 9 macros and 2 ties); 102,892 synthesized instances with the mapper's buffers; 69,910 instances in the final netlist without fill (macros included), 228,154 with fill | run 13, d9bb55c (same netlist since run 06) |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | run 13, d9bb55c |
| Layers | Metal1 to TopMetal1 | met: sign-off routing check, no router fault, no signal above TopMetal1, nothing drawn on TopMetal2 (`scripts/check_topmetal2.py`) | run 13, d9bb55c |
| Static IR drop | 3% per rail, 1% of it in the block | met: 0.241% (2.89 mV) on the worse rail at 120.18 mW, fed only at the chip's TopMetal2 crossings 200 um apart (typical corner, workload run); the slow corner with vectorless activity is discussed in the integration notes, section 3.3 | run 13, d9bb55c |
| Hold buffers | < 8% of cell area | met: 0.87% (1,370 cells, 9,945 um2) (`scripts/check_hold_buffers.tcl`) | run 13, d9bb55c |
| Approved list | no instance off the list | met: 228,154 instances of the final netlist, fill and ties included, all on the list | run 13, d9bb55c |
| Coverage | 90% lines and branches | met: lines 100% (547 of 547), branches 99.4% (180 of 181) | run 13, d9bb55c |
| Mutants | 26 of 30, 14 of 20 control | met: 29 of 30 caught, 18 of 20 in control logic; the 3 survivors change no output observable within the interface (`make mutant-proofs`, see below) | run 13, d9bb55c; proofs run 11, 3c35716 |
| Electrical limits | Liberty and SDC slew, load, fanout | met: no slew, load or fanout miss (sign-off electrical check, 19 of 19) | run 13, d9bb55c |
| Density | the kit's density rules on the block's own layers | met (density configuration): Activ 36.21%, Metal1 44.99%, Metal2 40.45%, Metal3 39.57%, Metal4 43.95%, Metal5 42.55%, TopMetal1 36.25%, window rules passed. TopMetal2 reads 0% against the die-wide 25%; it is the chip's layer, and the chip's straps and fill must meet it (pending row) | run 13, d9bb55c |
| Gate-level simulation | bench passes on the netlists | met: all 22 runs pass, 11 on the synthesized and 11 on the final netlist | run 13, d9bb55c |
| CI time | aim 20 min | met: 6 min 46 s on a clean clone with an empty `HOME` (17 min 56 s on 2d6d1e4 on a slower machine) | 2166ac5 |

## Release 1.2

| Item | State |
|---|---|
| Commit | d9bb55c |
| Build and sign-off | run 13, `make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record` on a clean checkout: SIGNOFF PASS of `signoff/mattole_fwd_eco2.toml`, 30 checks passed; the density configuration passed every rule of the block's layers, with TopMetal2 pending; own checks all passed. The build folder started as a copy of run 12's stages up to `eco1`, which make's content stamps found unchanged |
| Release run | run 13, `signoff run signoff/mattole_fwd_eco2.toml --release -j 8` on the same build: SIGNOFF PASS, 31 checks passed, `record` 17 of 17 |
| Pending list | `mattole_fwd_eco*_density:drc:rule/TM2.c` (TopMetal2 density, the chip's layer) |
| Changes against 1.1 | 59 drivers sized up, each into the fill beside it (17 logic cells slide 0.48 to 1.92 um, listed under `[frozen] except`), 69 fill cells taken, 129 nets routed again; no cell added or removed; clock tree, logic, pins and outline as before |
| Fill margin | slow setup +0.154 ns with the GDS fill, +0.062 ns with the flow's metal fill as well (release 1.1: -0.234 and -0.302 ns); +0.085 ns with 10% more wire capacitance (release 1.1: -0.277 ns) |
| Open items | see below |

The setup-margin ECO is a stage of its own, `eco2`, after the hold-margin
ECO. `make setup-search` sizes drivers through the timer on the release
1.1 database, with the slow corner timed on the fill-included parasitics
and on the sign-off's with 10% more capacitance, and writes the change
list `eco/setup_margin.changes`, which is committed. The stage only
applies that list (`eco/setup_margin.tcl`, `eco/eco2.mk`), checks it
against the database, routes the changed nets and writes the density fill.
`scripts/test_setup_changes.sh` shows the stage stopping on planted
lists. To rebuild the release's figures, clone the repository at 2166ac5
or later and run the commands below. Its build inputs are those of
d9bb55c, and it adds the release's recorded figures to
`runs/signoff.csv`, which the release run compares. Later commits change
only documents, run records, the analysis scripts and tests, none of them
an input of the build or the sign-off.

    make signoff NUM_THREADS=8 SIGNOFF_J=8
    signoff run signoff/mattole_fwd_eco2.toml --release -j 8 --out build/signoff/release

From an empty build folder this takes about 1 h 40 min to the `eco2`
database on 8 threads, then about 41 minutes of sign-off (most of it DRC
with the kit's extra rules), 11 for the density configuration, 3 for the
own checks and 11 for the release run (runs 12 and 13). The figures were
made on 8 threads. The flow's stages and both ECOs were seen to repeat
exactly at that count (runs 09, 11, 12 and 13, and the rebuild in
section 8 of the run 13 record).

## Release 1.1

| Item | State |
|---|---|
| Commit | 91bc9ee for the build, 02cae7b for the corrected limits and the density configuration |
| Build and sign-off | run 12, `make signoff NUM_THREADS=8 SIGNOFF_J=8 SIGNOFF_FLAGS=--record` at 02cae7b from a clean checkout into an empty build folder: SIGNOFF PASS of `signoff/mattole_fwd_eco1.toml`, every recorded figure equal to runs 09 and 11's; density configuration as in release 1.2; own checks all passed |
| Release run | run 12, on the same build: SIGNOFF PASS, 31 checks passed |
| Earlier runs | runs 09 to 11 ended SIGNOFF OPEN, and their release runs FAIL, on the kit's die-wide TopMetal2 density, which the limits of that time asked of the block; the limits were corrected (their records say so) |
| Setup and the fill | +0.028 ns on the sign-off's parasitics, -0.234 ns with the GDS fill, -0.302 ns with the flow's metal fill as well (run 12's build), which is why release 1.2 followed |

Release 1.1 is release 1.0 with a hold-margin ECO (`eco/hold_margin.tcl`,
29 hold buffers and 4 smaller drivers at the SRAM inputs, no cell moved)
and the density fill in the GDS (`eco/fill.py`). On a later commit `make
signoff-1.1` builds it and runs its sign-off, density configuration and
own checks, and writes its views.

## Release 1.0

| Item | State |
|---|---|
| Commit | 6a27a4e |
| Build and sign-off | run 08, `make signoff NUM_THREADS=8 SIGNOFF_J=7 SIGNOFF_FLAGS=--record` from a clean checkout: SIGNOFF PASS under the limits of that commit |
| Release run | run 08, `signoff run signoff/mattole_fwd.toml --release -j 7` on the same build: SIGNOFF PASS |
| Under the present limits | run 12, `signoff run signoff/mattole_fwd.toml --only power,ir` on the 1.0 final database of its build: both pass, 120.18 mW and 0.230% (2.76 mV) within the 1% share; its DRC without density is run 08's on the same GDS. It has no Activ fill and less metal fill than release 1.1, and its hold margin at the fast corner is +0.002 ns |

Release 1.0 is built by the same flow. To rebuild its figures as they were
signed off, check out 6a27a4e and run `make signoff NUM_THREADS=8
SIGNOFF_J=7`. On a later commit, `make signoff-1.0` signs off the flow's
final database with `signoff/mattole_fwd.toml` under the present limits.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
review table (`doc/design_review.rst`), the reference model, the Murphi
models, the full RTL (frozen at 2149190), the self-checking testbench with
all eleven runs passing on the RTL and on both netlists, coverage and
mutants, the four-state reset run, the constraints of both modes, the
approved-cell list and its check, the flow from synthesis through scan,
placement, clock tree, routing, a timing ECO, fill and GDS, the hold-margin
and setup-margin ECOs with the density fill, the hand-off views (`make
views`), every check of the sign-off command on releases 1.1 and 1.2, and
the project's own checks (`make own-checks`) on both.

Open (in the pending list or listed here):

* TopMetal2 density: the kit's deck asks 25% TopMetal2 of every die, and
  the block draws none because TopMetal2 belongs to the chip. The block's
  own layers pass every density rule in the density configurations, whose
  TopMetal2 item stays in `signoff/pending`. The chip's straps and fill
  over the block must meet that minimum. `scripts/check_topmetal2.py`, run
  with the own checks, holds the block's GDS to an empty TopMetal2 and
  TopVia2;
* the cell count: the built design is about 1.5 times the specification's
  estimate of 32,000 cells, which the core size follows;
* three mutants survive the testbench (`lookup_sampled` stuck at 1 in
  `fwd_lookup`, the end-of-packet term of the FIFO's descriptor fields, and
  the armed term of the APB bridge). `make mutant-proofs` proves with
  SymbiYosys that none of them changes an output that the interface lets a
  user observe (section 13.4 of the specification). Each proof is also run
  once where it must fail: with `test_mode` at 1 in operation, with the end
  fields of aborted descriptors compared, which the FIFO never reads, and
  with five `pclk` edges between two `clk` edges. No bench test can kill
  them within the interface, so they stay as survivors of the sign-off's
  draw;
* the block's fill is not in the sign-off extraction, because the GDS fill
  lies in the GDS alone and the extractor skips the flow's fill objects.
  `make fill-parasitics` draws both into a copy of the database as
  grounded metal, the upper bound of floating fill, and leaves out the
  Activ fill, which has no routing layer there. Its figures rest on the
  kit's pattern-rule extraction, not on a field solver. Release 1.2 keeps
  +0.062 ns of slow-corner setup with both fills;
* the static drop at the slow corner with a vectorless activity of 0.2 was
  traced at 3.42% on `VDD` in run 09, above the whole budget of 3%; the
  block's 1% share is held to the typical corner with the workload, as
  the integration notes (section 3.3) say;
* the SRAM macros are black boxes to DRC and LVS. The release run leaves
  out the kit's extra DRC rules for a block of this size; they ran in the
  sign-off runs of runs 12 and 13 on the same GDS as their release runs;
* run 13 reused run 12's stages up to `eco1` by their content stamps
  rather than starting from an empty build folder. A later `make eco2`
  from an empty folder at 5181250 gave the same DEF, netlist and GDS as
  run 13 (run 13 record, section 8), but its sign-off was not run again.

## Use

The project's test command, which CI runs, is

    make test

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-test, the four-state reset
run, the cell-list, table-input and TopMetal2 tests, then synthesis,
floorplan and global placement with the scan chains, the early sign-off on
the globally placed database, the floorplan, capture-register and
table-input checks, the scan shift simulation, and the tests that show the
capture-register check and the scan shift simulation failing on copies with
planted faults. CI runs it as `make -j 4 test`, so that the function checks
run beside the flow and the checks on the placed database run side by side;
its measured time is in the targets table.

`make finish` builds release 1.0 to GDS through the stages synth,
floorplan, gplace, place, cts, route, eco and final, each with its database
under `build/mattole_fwd/STAGE`; a stage is redone when the content of its
inputs changes. `make eco1` adds the hold-margin ECO and the density fill
in `build/mattole_fwd/eco1`, and `make eco2` the setup-margin ECO and the
fill in `build/mattole_fwd/eco2`. `make views` writes the hand-off views
of the release's ECO database (GDS, abstract LEF, netlists with and
without supplies, SPEF and timing models at the slow and fast corners, SDC
of both modes, pin order) into `build/mattole_fwd/views`, as listed in the
Mattole-FWD Integration Notes (`doc/integration.rst`). `make signoff`
builds all three, writes the views, runs the sign-off of release 1.2, its
density configuration and the project's own checks;
`SIGNOFF_FLAGS=--record` makes the run write its figures to
`runs/signoff.csv`. `make signoff-1.1` does the same for release 1.1 (and
writes its views in place of 1.2's), and `make signoff-1.0` runs the
sign-off of the flow's final database. `ECO_STAGE=eco1` points the views,
the own checks and the analyses below at release 1.1.

Outside CI, `make model` runs the Murphi models and `make mutant-proofs`
the proofs of the surviving mutants. After `make signoff`, `make
wire-cap-margin` times the sign-off parasitics with every capacitance
scaled by 1.02, 1.05 and 1.10, and `make fill-parasitics` draws the GDS
fill and the flow's metal fill into a copy of the ECO database as ground
shapes, extracts it as the sign-off does (the extraction without them must
equal the sign-off's) and times it at the slow and fast corners, with
results in `build/fill_parasitics/eco2`. `make setup-search`, after `make
signoff-1.1` and `make fill-parasitics ECO_STAGE=eco1`, writes the
setup-margin change list again. `scripts/test_fill_parasitics.sh` and
`scripts/test_setup_changes.sh` show the fill tool and the ECO stage
failing on bad inputs, on a build that holds release 1.1 and its
sign-off (`make signoff-1.1`); they take minutes and run outside CI.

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
| `tests/` | reset test, test inputs in `tests/cases/`, proofs of the surviving mutants in `tests/mutants/` |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing, timing ECO, finish and view scripts |
| `eco/` | hold-margin ECO on the release 1.0 database, setup-margin ECO and its change list on the release 1.1 database, the ECOs' corner table, the density fill |
| `scripts/` | approved-cell list, pin order and the project's own checks |
| `signoff/` | sign-off and density configurations of the releases, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
