# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The final database of run 08 (release 1.0, commit 6a27a4e), cells and
macros shown without wires: nine SRAM macros in the west and east columns
and at the north edge of the street, logic in the street and the south
band above the link pins. The picture is written by `make images
IMAGE_STAGE=final`, which gave the same file for run 07, and reduced to
1,200 pixels wide.

**Status: SIGNOFF PASS, released as 1.0 (commit 6a27a4e).** Run 08
(`runs/08_release.rst`) is a `make signoff` from a clean checkout of that
commit: it rebuilt the block from synthesis to GDS into an empty build
folder and ended with SIGNOFF PASS (29 checks passed, none failed; frozen,
rebuilt, levels, faults and record had nothing to judge), and the
project's own checks passed. The release run on its results (`signoff run
signoff/mattole_fwd.toml --release`) ended with SIGNOFF PASS as well, its
record check included. Setup is met by +0.028 ns at the slow corner and
hold by +0.002 ns at the fast corner. The RTL is frozen at commit 2149190.

## Targets

The targets of the specification are listed below with the figure measured
so far, the run that gave it and its commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns | met: setup slack +0.028 ns (`func`, slow corner), +1.633 ns typical, +2.251 ns fast; -0.111 ns in run 06 | run 08, 6a27a4e |
| Hold, all corners | >= 0 | met: +0.002 ns fast, +0.024 ns typical, +0.062 ns slow (`func`; `shift` within 0.1 ps); -0.064 ns fast in run 06 | run 08, 6a27a4e |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (bench `workload`, RTL) | run 08, 6a27a4e |
| Latency, uncontended | <= 14 cycles | 12 (bench `latency`, RTL) | run 08, 6a27a4e |
| Utilization | 52% after clock tree and hold repair | 51.6% after the ECO (1,853,674 um2 of cells and macros, `scripts/check_floorplan.tcl`), inside the check's band of 48 to 52%; 0.4 points under 52% since the macro clock tap needs fewer hold buffers | run 08, 6a27a4e |
| Outline | 1.6:1, die at most 3.68 mm2 | core 2,400.96 x 1,496.88 um (1.604:1), die 3,677,578 um2 | run 08, 6a27a4e |
| Cells | about 32,000 (estimate) | 48,692 logic cells synthesized (macros included, mapper buffers left out) | run 08, 6a27a4e (same netlist since run 06) |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, 105 west | run 08, 6a27a4e |
| Layers | Metal1 to TopMetal1 | met: sign-off routing check, no router fault, no signal above TopMetal1 | run 08, 6a27a4e |
| Static IR drop | 3% per rail | met: 0.23% on VDD (2.76 mV), 0.22% on VSS (2.63 mV) at 120.2 mW (typical corner, workload run, 100% of 218,166 pins annotated) | run 08, 6a27a4e |
| Hold buffers | < 8% of cell area | met: 0.85% (1,341 cells, 9,732 um2, `scripts/check_hold_buffers.tcl`) | run 08, 6a27a4e |
| Approved list | no instance off the list | met: 228,103 instances of the final netlist, fill and ties included, all on the list | run 08, 6a27a4e |
| Coverage | 90% lines and branches | met: lines 100% (547 of 547), branches 99.4% (180 of 181) | run 08, 6a27a4e |
| Mutants | 26 of 30, 14 of 20 control | met: 29 of 30 caught, 18 of 20 in control logic, 3 survivors (see below) | run 08, 6a27a4e |
| Electrical limits | Liberty and SDC slew, load, fanout | met: no slew, load or fanout miss (sign-off electrical check, 19 of 19) | run 08, 6a27a4e |
| Gate-level simulation | bench passes on the netlists | met: all 22 runs pass, 11 on the synthesized and 11 on the final netlist | run 08, 6a27a4e |
| CI time | aim 20 min | met: 16 min 10 s on a clean clone with an empty HOME, machine otherwise idle; 17 min 13 s at 59c99bb beside the DRC of run 08's sign-off run; 21 min 4 s at 471dbd6 before the scan shift simulation was compiled at -O0 | 8e66275 |

## Release 1.0

| Item | State |
|---|---|
| Commit | 6a27a4e |
| Build and sign-off | run 08, `make signoff NUM_THREADS=8 SIGNOFF_J=7 SIGNOFF_FLAGS=--record` from a clean checkout: SIGNOFF PASS, own checks pass |
| Release run | run 08, `signoff run signoff/mattole_fwd.toml --release -j 7` on the same build: SIGNOFF PASS |
| Pending list | empty |
| Open items | the cell count, three surviving mutants, a 2 ps hold margin at the fast corner, DRC without density and with the SRAMs as black boxes (see below) |

Run 08 repeats run 07: every stage database up to the clock tree, the
extracted parasitics, the final netlist, the final DEF and the views are
equal to those of run 07 (the routed and ECO database files differ in a few
bytes that neither shows, and the GDS in its time stamps). Run 07 rebuilt the block from the clock tree
with each SRAM clocked three tree buffers ahead of its capture registers,
wider setup margins before routing, the SRAM inputs kept out of the
routing stage's hold repair, and an ECO that sizes without pin swaps,
buffers loads that a flop cannot drive, and makes SRAM-input drivers
smaller for hold.

Later commits change CI, the compile options of the scan shift
simulation, the run records and the documents only, and no input of a
flow stage differs from 6a27a4e. To rebuild the release's figures,
clone the repository, check out 6a27a4e, and run

    make signoff NUM_THREADS=8 SIGNOFF_J=7
    signoff run signoff/mattole_fwd.toml --release -j 7 --out build/signoff/release

The build takes about 3 hours on 8 threads and each sign-off run about 1.5
hours, most of it DRC. The figures were made on 8 threads, at which the
stages were seen to repeat exactly.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
review table (`doc/design_review.rst`), the reference model, the Murphi
models, the full RTL (frozen at 2149190), the self-checking testbench with
all eleven runs passing on the RTL and on both netlists, coverage and
mutants, the four-state reset run, the constraints of both modes, the
approved-cell list and its check, the flow from synthesis through scan,
placement, clock tree, routing, a timing ECO, fill and GDS, the hand-off
views (`make views`), every check of the sign-off command, which passed
as a whole in run 08 from a clean checkout, and release 1.0. The
project's own checks (`make own-checks`) all passed on the final database
of run 08.

Open (the pending list is empty):

* the cell count: the built design is about 1.5 times the specification's
  estimate of 32,000 cells, which the core size follows;
* three mutants survive (`lookup_sampled` stuck at 1 in `fwd_lookup`, the
  end-of-packet term of the FIFO's descriptor fields, and the armed term of
  the APB bridge). Each needs a condition that the interface excludes, and
  no test within the interface was found that kills them;
* hold at the fast corner is met by 2 ps at `A_DIN[17]` of the ingress 0
  table, which a flop drives directly, so the chip's flat timing should
  check that path;
* the sign-off command notes that it did not check density in DRC, and
  that the SRAM macros are black boxes to DRC and LVS. The release run
  leaves out the kit's extra DRC rules for a block of this size; they ran
  and passed in the sign-off run of `make signoff` on the same GDS.


## Use

The project's test command, which CI runs, is

    make test

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-test, the four-state reset
run, the cell-list and table-input tests, then synthesis, floorplan and
global placement with the scan chains, the early sign-off on the globally
placed database, the floorplan, capture-register and table-input checks,
the scan shift simulation, and the tests that show the capture-register
check and the scan shift simulation failing on copies with planted faults.
CI runs it as `make -j 4 test`, so that the function checks run beside the
flow and the checks on the placed database run side by side; its measured
time is in the targets table.

`make finish` builds the block to GDS through the stages synth, floorplan,
gplace, place, cts, route, eco and final, each with its database under
`build/mattole_fwd/STAGE`; a stage is redone when the content of its inputs
changes. `make views` writes the hand-off views (GDS, abstract LEF,
netlists with and without supplies, SPEF and timing models at the slow and
fast corners, SDC of both modes, pin order) into `build/mattole_fwd/views`,
as listed in the Mattole-FWD Integration Notes (`doc/integration.rst`).
`make signoff` builds to GDS, writes the views, and runs the whole sign-off
with the project's own checks; `SIGNOFF_FLAGS=--record` makes the run write
its figures to `runs/signoff.csv`. `make model` runs the Murphi models
(outside CI).

## Tools

* `signoff` (the machine's sign-off command); only its SIGNOFF PASS signs
  the design off
* OpenROAD, Yosys with read_slang, ABC, KLayout
* Verilator, Icarus Verilog
* Python 3
* rumur and a C compiler, for `make model`
* the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the OpenROAD flow
  platform for it (`$FLOW_HOME/platforms/ihp-sg13g2`), read in place

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | reset test, and test inputs in `tests/cases/` |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing, timing ECO, finish and view scripts |
| `scripts/` | approved-cell list, pin order and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
