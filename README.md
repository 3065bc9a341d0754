# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The ECO database of run 09 (release 1.1, commit 91bc9ee), cells and macros
shown without wires. Nine SRAM macros stand in the west and east columns
and at the north edge of the street. The logic fills the street below the
street's table and runs down through the middle of the south band to the
link pins, and it spreads into the columns beside the two table macros.
Most channels under the column macros hold only their rows of capture
registers and tie cells. The south band is nearly empty above the `up_rx`
pins at its west end (about 100 to 300 um above the edge) and above the
`dn_tx` pins at its east end (up to about 200 um). The picture is written
by `make images IMAGE_STAGE=eco1` and reduced to 1,200 pixels wide.

**Status: release 1.1 (commit 91bc9ee), SIGNOFF OPEN, release run
FAIL.** Run 09 (`runs/09_release_1_1.rst`) is a `make signoff` of that
commit from a clean checkout. It built release 1.0 from synthesis to GDS,
applied the hold-margin ECO and the density fill, and ran the sign-off of
`signoff/mattole_fwd_eco1.toml`. It ended with SIGNOFF OPEN: 29 checks
passed, 4 had nothing to judge, and `drc` failed on one item alone; the
project's own checks all passed. Run 10 (`runs/10_release_run.rst`)
rebuilt the same build inputs from a clean checkout and made the release
run, which ended with SIGNOFF FAIL on that same item, since a release
allows nothing open, with every other check passed and every figure equal
to run 09's. Run 11 (`runs/11_rebuild_retry.rst`) repeated both from a
clean checkout with the sign-off command as installed (version 1.6d), with
the same verdicts and figures. The failing item is the kit's die-wide
TopMetal2 density (rule `TM2.c`, 0% against 25%). TopMetal2 is the chip's layer, which the
block leaves free for the chip's supply straps, so the item stands in the
pending list (`signoff/pending`, reason marked `tool:`) and the design is
not signed off. Hold is met by at least +0.039 ns at every corner of both
modes, and setup by +0.028 ns at the slow corner. The RTL is frozen at
commit 2149190.

## Targets

The targets of the specification are listed below with the figure measured
so far, the run that gave it and its commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns | met: setup slack +0.028 ns (`func`, slow corner), +1.633 ns typical, +2.251 ns fast | run 09, 91bc9ee |
| Hold, all corners | >= 0, and +0.020 ns kept for the chip (ECO goal) | met: +0.039 ns fast, +0.075 ns typical, +0.121 ns slow (`func`; `shift` within 0.3 ps); +0.002 ns fast in release 1.0 | run 09, 91bc9ee |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | run 09, 91bc9ee |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | run 09, 91bc9ee |
| Utilization | 52% after clock tree and hold repair | 51.6% (1,853,894 um2 of cells and macros) (`scripts/check_floorplan.tcl`), inside the check's band of 48 to 52% | run 09, 91bc9ee |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,400.96 x 1,496.88 um (1.604:1), die 3,677,578 um2 | run 09, 91bc9ee |
| Cells | about 32,000 (estimate) | 48,692 logic cells synthesized (macros included, mapper buffers left out) | run 09, 91bc9ee (same netlist since run 06) |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | run 09, 91bc9ee |
| Layers | Metal1 to TopMetal1 | met: sign-off routing check, no router fault, no signal above TopMetal1, nothing drawn on TopMetal2 (`scripts/check_topmetal2.py`) | run 09, 91bc9ee |
| Static IR drop | 3% per rail, 1% of it in the block | met: 0.241% (2.89 mV) on VDD, 0.234% (2.81 mV) on VSS at 120.18 mW, fed only at the chip's TopMetal2 crossings 200 um apart (typical corner, workload run) | run 09, 91bc9ee |
| Hold buffers | < 8% of cell area | met: 0.87% (1,370 cells, 9,945 um2) (`scripts/check_hold_buffers.tcl`) | run 09, 91bc9ee |
| Approved list | no instance off the list | met: 228,134 instances of the final netlist, fill and ties included, all on the list | run 09, 91bc9ee |
| Coverage | 90% lines and branches | met: lines 100% (547 of 547), branches 99.4% (180 of 181) | run 09, 91bc9ee |
| Mutants | 26 of 30, 14 of 20 control | met: 29 of 30 caught, 18 of 20 in control logic; the 3 survivors change no output observable within the interface (`make mutant-proofs`, see below) | run 09, 91bc9ee; proofs run 11, 3c35716 |
| Electrical limits | Liberty and SDC slew, load, fanout | met: no slew, load or fanout miss (sign-off electrical check, 19 of 19) | run 09, 91bc9ee |
| Density | the kit's density rules | met but for TopMetal2 (0% against 25%, the chip's layer, pending): Activ 36.21%, Metal1 to Metal5 44.99% to 42.57% | run 09, 91bc9ee |
| Gate-level simulation | bench passes on the netlists | met: all 22 runs pass, 11 on the synthesized and 11 on the final netlist | run 09, 91bc9ee |
| CI time | aim 20 min | met: 6 min 23 s on a clean clone with the machine otherwise idle (17 min 56 s on 2d6d1e4 on a slower machine) | 88f1ea4 |

## Release 1.1

| Item | State |
|---|---|
| Commit | 91bc9ee |
| Build and sign-off | run 09, `make signoff NUM_THREADS=8 SIGNOFF_J=7 SIGNOFF_FLAGS=--record` from a clean checkout: SIGNOFF OPEN, 29 checks passed, `drc` open on `rule/TM2.c` alone (pending); own checks all passed. Run 11 repeated it from a clean checkout of e575905 with `SIGNOFF_J=8`: the same verdict, and `runs/signoff.csv` written unchanged |
| Release run | run 10, `signoff run signoff/mattole_fwd_eco1.toml --release -j 7` on a rebuild of the same build inputs from a clean checkout: SIGNOFF FAIL, 30 checks passed, `drc` failed on `rule/TM2.c` alone, which a release run does not allow open; every figure equal to run 09's (the `record` check passed). Run 09's own release run was cut off when its machine was shut down. Run 11's release run, on the same build as its sign-off, ended the same way, its `record` check passing 17 of 17 |
| Pending list | `mattole_fwd_eco1:drc:rule/TM2.c` (TopMetal2 density of a block that leaves TopMetal2 to the chip), and the density rules that release 1.0 misses under the new limits |
| Changes against 1.0 | 29 hold buffers and 4 smaller drivers at the SRAM inputs and two port registers, 4 antenna diodes, no cell moved; Activ and Metal1 to Metal5 fill in the GDS; sign-off fed at TopMetal2 crossings; clock figures on the sign-off parasitics |
| Open items | TopMetal2 density, the cell count, three surviving mutants, the fill's coupling not extracted with setup margin for about 0.9% more wire capacitance, the SRAMs as black boxes in DRC and LVS (see below) |

The ECO is a stage of its own after the flow's final stage. `eco/hold_margin.tcl`
repairs hold at the SRAM inputs on the 1.0 final database without moving a
cell, and `eco/fill.py` adds the density fill to its GDS. The sign-off
configuration `signoff/mattole_fwd_eco1.toml` holds the ECO database to the
1.0 final database (ports, pins, pin order, outline, clock tree, logic and
placement). To rebuild the release's figures, clone the repository, check
out 91bc9ee (later commits change only documents, run records, the
pending list's reasons, and the mutant proofs and the wire capacitance
analysis with their make targets, none of them an input of the build or
the sign-off), and run

    make signoff NUM_THREADS=8 SIGNOFF_J=7
    signoff run signoff/mattole_fwd_eco1.toml --release -j 7 --out build/signoff/release

The build took about 3 hours on 8 threads in run 09 and 1.5 hours in run
11, on a faster machine. The sign-off run took 1.6 hours and 46 minutes,
most of it DRC with the kit's extra rules, and the release run, which
leaves those out, 34 minutes in run 10. The figures were made on 8
threads, at which the stages were seen to repeat exactly.

## Release 1.0

| Item | State |
|---|---|
| Commit | 6a27a4e |
| Build and sign-off | run 08, `make signoff NUM_THREADS=8 SIGNOFF_J=7 SIGNOFF_FLAGS=--record` from a clean checkout: SIGNOFF PASS under the limits of that commit, which did not ask for density |
| Release run | run 08, `signoff run signoff/mattole_fwd.toml --release -j 7` on the same build: SIGNOFF PASS |
| Under the present limits | the density rules fail on its GDS (Activ 33.38%, Metal1 to Metal5 21 to 31%, TopMetal2 0%), as listed in the pending list |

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
ECO with its density fill, the hand-off views (`make views`), and every
check of the sign-off command but TopMetal2 density. The project's own
checks (`make own-checks`) all passed on the ECO databases of runs 09 and
11.

Open (in the pending list or listed here):

* TopMetal2 density: the kit's deck asks 25% TopMetal2 of every die, and
  the block draws none because TopMetal2 belongs to the chip. The locked
  limits apply the density rules to the block as to a die, and the
  sign-off command judges this rule although the same limits give
  TopMetal1 as the block's top routing layer; on this layer that
  contradicts the specification's layer use. `signoff/pending` holds the
  item with a reason marked `tool:`, so the sign-off ends SIGNOFF OPEN and
  the design is not signed off. `scripts/check_topmetal2.py`, run with the
  own checks, stands in and holds the GDS to an empty TopMetal2 and
  TopVia2;
* the cell count: the built design is about 1.5 times the specification's
  estimate of 32,000 cells, which the core size follows;
* three mutants survive the testbench (`lookup_sampled` stuck at 1 in
  `fwd_lookup`, the end-of-packet term of the FIFO's descriptor fields, and
  the armed term of the APB bridge). `make mutant-proofs` proves with
  SymbiYosys that none of them changes an output that the interface lets a
  user observe (section 12.4 of the specification). Each proof is also run
  once where it must fail: with `test_mode` at 1 in operation, with the end
  fields of aborted descriptors compared, which the FIFO never reads, and
  with five `pclk` edges between two `clk` edges. No bench test can kill
  them within the interface, so they stay as survivors of the sign-off's
  draw;
* the density fill lies in the GDS alone, so its coupling to the signal
  wires is not in the sign-off extraction. `make wire-cap-margin` times the
  sign-off parasitics with every capacitance scaled up (run 11): setup at
  the slow corner reaches zero at about 0.9% more wire capacitance, and
  reads -0.124 ns over 40 endpoints at 5% more and -0.277 ns over 130 at
  10% more, while fast-corner hold improves. If the fill adds more than
  about 0.9%, the chip's extraction will show setup misses at the slow
  corner, until a setup-margin ECO (starting with the drive-1 buffers on
  the worst path) gives the block more margin;
* the SRAM macros are black boxes to DRC and LVS. The release run leaves
  out the kit's extra DRC rules for a block of this size (runs 10 and 11).
  They ran in the sign-off run of run 11 on the same GDS as its release
  run, and in that of run 09, and `TM2.c` was the only rule that failed.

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
in `build/mattole_fwd/eco1`. `make views` writes the hand-off views of the
ECO database (GDS, abstract LEF, netlists with and without supplies, SPEF
and timing models at the slow and fast corners, SDC of both modes, pin
order) into `build/mattole_fwd/views`, as listed in the Mattole-FWD
Integration Notes (`doc/integration.rst`). `make signoff` builds both, writes
the views, and runs the sign-off of release 1.1 with the project's own
checks; `SIGNOFF_FLAGS=--record` makes the run write its figures to
`runs/signoff.csv`. `make signoff-1.0` runs the sign-off of the flow's final
database. `make model` runs the Murphi models, `make mutant-proofs` the
proofs of the surviving mutants, and `make wire-cap-margin`, after `make
signoff`, the timing on scaled parasitics, all outside CI. `make
fill-parasitics`, also after `make signoff`, draws the GDS fill into a copy
of the ECO database as ground shapes, extracts it as the sign-off does, and
times it at the slow and fast corners. Its results, with the SPEF of each
corner, are written to `build/fill_parasitics/eco1`, and `FILL_STAGE`
selects another ECO stage. `scripts/test_fill_parasitics.sh` shows it
failing on bad inputs.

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
| `eco/` | hold-margin ECO on the release 1.0 database and the density fill |
| `scripts/` | approved-cell list, pin order and the project's own checks |
| `signoff/` | sign-off configurations of both releases, locked limits, feed points, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
