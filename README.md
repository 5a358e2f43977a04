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

![placed layout, run t5: cell density over the core, the command column on the left and the two write-buffer banks on the right](runs/t5-place.png)

The picture is the placement density of run t5 (`runs/t5-tree-and-repair.rst`).

## Results against targets

Figures come from the bench at commit 11f9205 (RTL of 4be2651) and from runs
t5 and t6 (`runs/`) of commit 8c812bb, placed, taken through the clock tree
and repaired with the back-end scripts of e082c55. The RTL of fcb6f38 and
4be2651, which moves three kinds of clock-gate enable onto flops, has not been
placed. Timing after the tree is on placement parasitics. SRAM timing rests on the
macro's typical-only Liberty, so every path through a macro is an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s | 13.605 GB/s | bench `workload`, 11f9205 |
| idle AR to flit | at most 10 cycles | 5 cycles | bench `credits,latency`, 11f9205 |
| setup at SS, 850 MHz, end of life | slack at least 0 | -0.9 ps at placement (ideal clocks); -171.0 ps, TNS -1,162 ps after the tree and capped repair | runs t5, t6 |
| hold at FF and SS | slack at least 0 | +8.2 ps at FF, +12.9 ps at SS after hold repair | run t6 |
| clock transition | at most 60 ps, every corner | 62.1 ps at SS, 57.5 ps at FF | run t6 |
| outline | height 1.5 x width | 134.46 x 201.69 um, 1.500 | run t5, `check_floorplan` |
| starting utilization | 52% | 51.9% | run t5 |
| SLVT share | at most 32% | 1.98% of cells after the tree | run t6, `vt_hold` |
| hold buffers | under 8% of cell area | 6.12% (8,940 buffers and delay cells) | run t6, `vt_hold` |
| static IR drop | at most 3% per rail | not run | |
| clock trunks on M6 and M7 | all non-leaf clock nets | not routed yet | |
| aging derates, 60 ps clock limit in the SDC | 1.11 late at SS, 1.09 clock at FF | 36 of 36 items measured as written | `make check-derates`, 1_synth of cfaed1c |
| signal layers | M1 to M7, M8 and M9 power | flow settings M2 to M7; grid on M1, M2, M5, M8, M9 | `check_floorplan` |
| size | about 50,000 instances | 77,008 synthesized cells and 10 macros | run t5 |
| mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% of 20 | signoff `mutants`, 11f9205 |
| coverage | 90% lines and branches | 100% and 100% | signoff `coverage`, 8c812bb |

## Status

The design is not signed off. No whole sign-off run has been made yet, so
`signoff/pending` lists every check that needs the routed database.

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`) and review table
  (`doc/design_review.rst`, R1 to R21);
- the two Rumur models (`make model`), each failing on a broken rule;
- RTL of every unit at full size with NUM_TAGS 96, and the bench of twelve runs
  with its reference model, including the directed cases of R16 to R21 and the
  cross-port write order: `signoff run --only lock,design,bench,mutants` passes
  15 of 15 bench items with both figures;
- constraints by mode, with `signoff run --early` passing lock, sdc,
  constrained, exceptions and taps on the placed database;
- the derate check (`make check-derates`), which measures the end-of-life
  derates of both mode SDCs at both corner roles;
- the flow through detailed placement, with setup within 1 ps at SS with ideal
  clocks (run t5);
- hold after the clock tree, met at both corners with 6.12% of the cell area in
  hold cells once the chains are restitched in clock order (run t6).

Open:
- setup after the tree: -171 ps at SS, worst on the flags that the AXI input
  registers decode from the pins, whose gated branch is clocked before the mean
  arrival that the port budgets count from (run t6);
- the clock tree: the register clocks spread over 109 ps at SS, and the worst
  clock edge is 62.1 ps against 60 on estimated wires (run t6);
- routing, GDS, hand-off views, the clock-layer report on routed wires and a
  whole sign-off run in both modes (`make signoff`): the scripts are in
  `flow/backend.mk`, and global routing of run t6 did not remove its overflow,
  around the tag table's gated clock nets, and was stopped (run t7);
- one surviving mutant, `u_cfg.load` stuck at 1 in the register-answer logic
  of `rtl/qrb_cfg.sv`, which needs a better test;
- placement of fcb6f38 and 4be2651;
- the size: 77,008 synthesized cells against about 50,000 planned
  (`instance_count` in `signoff/pending`);
- CI took 46 minutes on a clean checkout of 975be73 (on a loaded machine),
  against an aim of 20, because timing-driven global placement of the whole
  block takes most of it;
- the 60 ps clock transition is not checked by the sign-off command, since
  OpenSTA holds a clock-path slew limit only on ideal clocks; the clock-layer
  report (`make clock-layers`) measures it on the layout instead;
- RTL freeze is not declared.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`:

    make ci

It runs `signoff run signoff/qrb.toml --only lock,design,bench,mutants`, the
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
| `make signoff` | GDS, views, the own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, and Rumur for the models. `build/` holds every generated file
and is never committed.
