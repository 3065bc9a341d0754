# Mattole-FWD

Mattole-FWD is the stream forwarding switch of a camera and display SerDes
hub: three ingress and three egress ports of 128-bit flits under credit flow
control, with a CRC-32 check, a 256-entry stream table and a 256-flit FIFO on
every ingress, a 3x3 crossbar that replicates multicast packets, and
rewriters that replace the stream ID, decrement the hop count and regenerate
the CRC. It is one flat block, `mattole_fwd`, in IHP SG13G2 with nine SRAM
macros, on an approved subset of the kit's cells, at 133 MHz.

![Routed layout](runs/layout_route.png)

The routed database of run 04 (commit d538e3a), cells and macros shown
without wires: nine SRAM macros in the west and east columns and at the
north edge of the street, logic in the street and the south band above the
link pins.

**Status: not signed off.** The full-size design is routed with no router
or antenna violation and streamed to GDS. The whole sign-off run has not
been made on it yet (see below).

## Targets

The targets of the specification are listed below with the figure measured
so far, the run that gave it and its commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.5 ns | routed, the flow's extraction: WNS +0.02 ns, TNS 0 (not the sign-off timing) | run 04, d538e3a |
| Hold, fast corner | >= 0 | routed, the flow's extraction: +0.01 ns | run 04, d538e3a |
| Throughput, slowest egress port | >= 495 flits / 1,000 cycles | 500 | bench `workload`, run 02, 136c19c |
| Latency, uncontended | <= 14 cycles | 12 (plan: 12) | bench `latency`, run 02, 136c19c |
| Utilization | 52% after clock tree and hold repair | 51.4% routed (`scripts/check_floorplan.tcl`) | run 04, d538e3a |
| Outline | 1.6:1 | core 2,407.20 x 1,504.44 um, 1.6:1 | run 03, d538e3a |
| Cells | about 32,000 (estimate) | 48,692 logic cells synthesized, 65,836 placed | run 02, 136c19c |
| Pins | data and credit south in bus order, the rest west | 828 south pins in order, the rest west (`scripts/check_floorplan.tcl`) | run 02, 136c19c |
| Layers | Metal1 to TopMetal1 | routed and filled on Metal1 to TopMetal1; sign-off's routing check not run | run 04, d538e3a |
| Static IR drop | 3% per rail | not measured: the sign-off run that gives it has not been made | open |
| Hold buffers | < 8% of cell area | 1.66% (2,639 cells, `scripts/check_hold_buffers.tcl`) | run 04, d538e3a |
| Approved list | no instance off the list | 230,371 instances of the final netlist, fill and ties included, all on the list | run 04, d538e3a |
| Coverage | 90% lines and branches | passed | run 02, 136c19c |
| Mutants | 26 of 30, 14 of 20 control | passed, one survivor (fwd_apb kept, see below) | run 02, 136c19c |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model, the Murphi models, the full RTL, the self-checking
testbench with all eleven runs passing, coverage and mutants, the
four-state reset run, the constraints of both modes, the approved-cell list
and its check, and the flow from synthesis through scan, placement, clock
tree, routing, fill and GDS.

Open:

* the whole `signoff` run on the routed database, with its gate-level
  simulation, equivalence, crossings, timing in both modes with its own
  extraction, power, IR drop, DRC and LVS, and the pending list that follows
  from it;
* the scan shift simulation on the final netlist (it passes on the placed
  one), and the freeze of the RTL;
* the hand-off views (LEF, Liberty, SPEF) and the hold-buffer, IR and
  final approved-list figures;
* the cell count: the built design is about 1.65 times the specification's
  estimate of 32,000 cells, which the core size follows;
* mutants inside `fwd_apb` are not judged: the simulator in use
  (Verilator 5.046) mis-builds the Yosys netlist of that module with its DFG
  peephole optimization, so it is simulated as written in the mutant runs.

## Use

The project's test command, which CI runs, is

    make test

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's self-test, the four-state reset
run, the cell-list and table-input tests, then synthesis, floorplan and
placement, the early sign-off on the placed database, the floorplan,
capture-register and table-input checks, and the scan shift simulation.

`make signoff` builds to GDS and runs the whole sign-off with the project's
own checks. `make model` runs the Murphi models (outside CI).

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
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock, routing and finish scripts |
| `scripts/` | approved-cell list, pin order and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
