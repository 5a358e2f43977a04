# qrb: QoS regulator bridge

`qrb` is the die-to-die QoS regulator bridge for one memory partition of an
automotive compute chiplet, in ASAP7 at 850 MHz. It takes AXI4 read and write
requests from four fabric ports, queues them by class of service in four SRAM
command queues, and sends one 256-bit flit per cycle (a command and a write
beat) to the die-to-die adapter on a credit interface. Per-source token buckets,
windowed class weights and latency-driven source urgency decide the order. A
288-bit fabric ring segment passes through the block in two pipeline stages.

The specification is `doc/plan.rst` (structure, floorplan, clocking and
budgets) and `doc/interface.rst` (ports, registers, ordering). The review of the
plan is `doc/design_review.rst`, and runs are recorded in `runs/`.

![placed layout, run t8: cell density over the core, the command column on the left and the two write-buffer banks on the right](runs/t8-place.png)

The picture is the placement density of run t8 (`runs/t8-tree-variants.rst`),
the placement that run t9 routes.

## Results against targets

Figures come from the bench and sign-off's function checks at commit
c782c28 (RTL of a52af9e), from run t8 (placement and tree of a52af9e) and
from run t9 (its repair and global route with the scripts of 9b4fbbb). Timing
after the tree is on placement parasitics, and at global route on its
estimates; nothing has been extracted from routed wires yet. SRAM timing
rests on the macro's typical-only Liberty, so every path through a macro is
an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s | 13.605 GB/s | bench `workload` |
| idle AR to flit | at most 10 cycles | 5 cycles | bench `credits,latency` |
| setup at SS, 850 MHz, end of life | slack at least 0 | -17.6 ps, TNS -34.9 ps, worst on the AXI request checks | run t9, global route |
| hold at FF and SS | slack at least 0 | +0.6 ps at FF, +13.0 ps at SS | run t9, global route |
| clock transition | at most 60 ps, every corner | 163.9 ps at SS, 162.5 ps at FF, on one leaf net across bank 0 | run t9, global route |
| register clock spread | under 40 ps (plan's aim) | 134.2 ps at SS, 78.2 ps at FF | run t9, global route |
| outline | height 1.5 x width | 134.46 x 201.69 um, 1.500 | run t8, `vt_hold` |
| starting utilization | 52% | 51.75% | run t8, `vt_hold` |
| SLVT share | at most 32% | 3.55% of cells | run t9, `vt_hold` |
| hold buffers | under 8% of cell area | 6.32% (9,533 buffers and delay cells) | run t9, `vt_hold` |
| global route | no overflow | none; trunk rule kept on 537 of 563 nets | run t9 |
| static IR drop | at most 3% per rail | not run | |
| clock trunks on M6 and M7 | all non-leaf clock nets | not measured: detailed route did not finish | run t9 |
| aging derates, 60 ps clock limit in the SDC | 1.11 late at SS, 1.09 clock at FF | 36 of 36 items measured as written | `make check-derates`, 1_synth of cfaed1c |
| size | about 50,000 instances | 76,963 synthesized cells and 10 macros | run t8 |
| mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | signoff `mutants` |
| coverage | 90% lines and branches | 100% and 100% | signoff `coverage` |

## Status

The design is not signed off. No whole sign-off run has been made yet, so
`signoff/pending` lists every check that needs the routed database.

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`) and review table
  (`doc/design_review.rst`, R1 to R21);
- the two Rumur models (`make model`), each failing on a broken rule;
- RTL of every unit at full size with NUM_TAGS 96, and the bench of twelve runs
  with its reference model: `make bench` (sign-off's lock, design, bench,
  mutants and coverage) passes 15 of 15 bench items with both figures, and
  coverage reaches 100% of lines and branches;
- constraints by mode, with `signoff run --early` passing lock, sdc,
  constrained, exceptions and taps on the placed database (CI);
- the derate check (`make check-derates`);
- the flow from synthesis to detailed routing on the RTL of a52af9e: the clock
  tree of run t8b with every gated branch of up to 32 registers driven by its
  gate, global route with no overflow, and hold met at both corners on
  global-route parasitics (run t9);
- hold-buffer share (6.32% of cell area), SLVT share (3.55% of cells),
  outline aspect (1.500) and starting utilization (51.75%), from
  `make vt-hold` on the global-routed database of run t9.

Open:
- detailed route of run t9 was stopped in its fourth pass, so there
  is no routed database, GDS, hand-off views, clock-layer report or whole
  sign-off run yet (`make signoff`); every check that needs them stands in
  `signoff/pending`;
- setup at the AXI input registers: the request checks decode the pins in
  front of the input register, which breaks the plan's rule that every port
  goes straight to a flop. The flat carry lookahead of a52af9e is mapped back
  to a MAJ chain by ABC, which does not see the 470 ps input budget. The fix
  is in the RTL: register the pins first. The same pins make the input
  registers' hold hard to repair (run t8a);
- the clock tree: one leaf net across bank 0 at 163.9 ps (global-route
  estimate), register clocks spread over 134 ps at SS, and 26 clock nets
  without the double width and spacing after global route (run t9);
- the flow's port reference: the SDC is read before wires are estimated,
  since OpenSTA crashes when it is read with parasitics present, so the flow
  picks its reference register without wires, 34 ps from the mean on the t8b
  tree (`runs/t8-tree-variants.rst`);
- one surviving mutant that no test can reach by reasoning: `u_cfg.load`
  stuck at 1 as the condition of `answer_take` in `rtl/qrb_cfg.sv` only lets
  a channel drop its answer flag early, while its busy flag keeps it closed
  and the sideband still loads the answer from the channel's register. The
  command's proof did not finish on it, so it stays a survivor;
- the size: 76,963 synthesized cells against about 50,000 planned
  (`instance_count` in `signoff/pending`);
- RTL freeze is not declared, since run t9 calls for the change to the AXI
  request checks above;
- the 60 ps clock transition is not checked by the sign-off command, since
  OpenSTA holds a clock-path slew limit only on ideal clocks; the clock-layer
  report (`make clock-layers`) measures it on the layout instead;
- CI took 53 minutes on a clean checkout of ea81071, against an aim of 20,
  because timing-driven global placement of the whole block takes most of it.


## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`:

    make ci

It runs `signoff run signoff/qrb.toml --only lock,design,bench,mutants,coverage`, the
own checks on their bad inputs (`checks-selftest`), the flow through global
placement with scan stitched, `signoff run --early` on that database, the
floorplan and scan check `scripts/check_floorplan.tcl`, and the flow's stops on
their bad inputs (`flow-selftest`).

Other targets:

| target | what it does |
| --- | --- |
| `make model` | the two Rumur protocol models (outside CI, needs Debian's `rumur`) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, databases in `build/flow/` |
| `make checks-selftest` | each own check on its bad input in `tests/cases/` |
| `make flow-selftest` | each stop of the flow, and the floorplan check, on a bad input |
| `make scan-shift`, `make reset-x`, `make vt-hold`, `make check-derates` | the own checks on the design |
| `make cts`, `make groute`, `make route`, `make finish`, `make gds`, `make views` | the back-end stages and the hand-off views, in `build/flow/` and `build/views/` |
| `make clock-layers`, `make clock-layers-selftest` | the clock-layer and clock-transition report on the final database, and the same on its bad input |
| `make signoff` | GDS, views, the routed layout picture (`route.png`), the own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, and Rumur for the models. `build/` holds every generated file
and is never committed.
