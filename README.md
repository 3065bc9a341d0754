# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_final.png)

The final database of run 05 (commit ee10698), cells and macros shown
without wires: nine SRAM macros in the west and east columns and at the
north edge of the street, logic in the street and the south band above the
link pins.

**Status: not signed off.** The first whole `signoff` run of the routed
full-size block (run 05, commit ee10698, `runs/05_first_signoff.rst`)
ended with SIGNOFF FAIL: 24 checks passed, slack and electrical stood
open on the pending list, and gate-level simulation, power and IR failed;
their rows, traced to the simulator after the run, were added to the
pending list afterwards. It passed lock, design, bench, coverage, mutants,
equivalence, structure, crossings, RTL, placement, macros, grid, routing,
antenna, LVS, DRC (no violation; the command did not check density),
corners, parasitics, clocks, constraints, exceptions and
the SDC check. Its misses stand in `signoff/pending`: hold at SRAM data
inputs (-0.07 ns at the fast corner), slew at seven SRAM pins, load at
three drivers, clock fanout of 32 under five gated clocks, and a gate-level
simulation in which the first APB access never completes (a simulator
fault, see below), so that power and IR drop could not be measured. The RTL is frozen at commit 2149190.

## Targets

The targets of the specification are listed below with the figure measured
so far, the run that gave it and its commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns | met: sign-off setup slack +0.070 ns (`func`, slow corner), setup met in both modes at all three corners | run 05, ee10698 |
| Hold, all corners | >= 0 | missed: -0.07 ns fast, -0.05 ns typical, -0.02 ns slow at SRAM data inputs (17, 5, 3 of 15,937 endpoints) | run 05, ee10698 |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 (RTL bench) | bench `workload`, run 02, 136c19c |
| Latency, uncontended | <= 14 cycles | 12 (plan: 12) | bench `latency`, run 02, 136c19c |
| Utilization | 52% after clock tree and hold repair | 51.6% routed (`scripts/check_floorplan.tcl`) | run 05, ee10698 |
| Outline | 1.6:1 | core 2,407.20 x 1,504.44 um, 1.6:1 | run 05, ee10698 |
| Cells | about 32,000 (estimate) | 48,692 logic cells synthesized, 65,836 placed | run 02, 136c19c |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, the rest west | run 05, ee10698 |
| Layers | Metal1 to TopMetal1 | sign-off routing check passed | run 05, ee10698 |
| Static IR drop | 3% per rail | not measured: the workload run on the final netlist fails | open |
| Hold buffers | < 8% of cell area | 1.91% (3,038 cells, `scripts/check_hold_buffers.tcl`) | run 05, ee10698 |
| Approved list | no instance off the list | 230,760 instances of the final netlist, fill and ties included, all on the list | run 05, ee10698 |
| Coverage | 90% lines and branches | passed | run 05, ee10698 |
| Mutants | 26 of 30, 14 of 20 control | passed, one survivor (fwd_apb kept, see below) | run 05, ee10698 |
| Electrical limits | Liberty and SDC slew, load, fanout | missed: 7 slew, 3 load, 5 clock fanout pins | run 05, ee10698 |
| Gate-level simulation | bench passes on the netlists | missed on the final netlist; the synthesized one has split bus ports | run 05, ee10698 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model, the Murphi models, the full RTL (frozen at 2149190), the
self-checking testbench with all eleven runs passing, coverage and mutants,
the four-state reset run, the constraints of both modes, the approved-cell
list and its check, the flow from synthesis through scan, placement, clock
tree, routing, a timing ECO, fill and GDS, the hand-off views
(`make views`), LVS, and the project's own checks on the final database.

Open, each with its figure in `signoff/pending`:

* hold at the SRAM data inputs after one ECO round: the ECO times the nets
  that it splits on estimated wires, about 0.1 ns slower than routed, so
  its fixes there vanish after routing;
* slew at seven SRAM address and data pins (worst 0.725 ns against
  0.595 ns) and load at three drivers (worst 345 fF against 300 fF): no
  slew or load repair runs after routing;
* clock fanout: the clock buffers at the root of five gated egress-slot
  clocks drive 32 registers, against the limit of 8; this needs a new clock
  tree;
* gate-level simulation of the final netlist (pending as a fault of the
  simulator): every run stops at its first APB access (0x100), which never
  completes. The bench drives the APB pins from a task that a class method
  calls, and Verilator 5.046 does not evaluate the netlist's logic behind
  such a write again; the RTL runs are not affected. No own check stands
  in yet; a bench that drives the APB pins from a module-scope process is
  the next step. Power and IR drop are taken from that workload run and
  are therefore not measured;
* the synthesized netlist has its bus ports split into bits, so it cannot
  be simulated against the bench; the final database names them back;
* the cell count: the built design is about 1.5 times the specification's
  estimate of 32,000 cells, which the core size follows;
* mutants inside `fwd_apb` are not judged: the simulator in use
  (Verilator 5.046) mis-builds the Yosys netlist of that module with its DFG
  peephole optimization, so it is simulated as written in the mutant runs;
  one mutant survives in `fwd_lookup` (`lookup_sampled` stuck at 1);
* CI takes about 27 minutes, above the aim of 20.

## Use

The project's test command, which CI runs, is

    make test

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-test, the four-state reset
run, the cell-list and table-input tests, then synthesis, floorplan and
placement, the early sign-off on the placed database, the floorplan,
capture-register and table-input checks, and the scan shift simulation.

`make finish` builds the block to GDS through the stages synth, floorplan,
place, cts, route, eco and final, each with its database under
`build/mattole_fwd/STAGE`; a stage is redone when the content of its inputs
changes. `make views` writes the hand-off views (abstract LEF, timing models
at the slow and fast corners, SPEF, SDC of both modes, netlists, GDS) into
`build/mattole_fwd/views`, as listed in `doc/plan.rst` section 13.
`make signoff` builds to GDS, writes the views, and runs the whole sign-off
with the project's own checks. `make model` runs the Murphi models (outside
CI).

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
| `tests/` | reset, scan and check test inputs |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing, timing ECO, finish and view scripts |
| `scripts/` | approved-cell list, pin order and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
