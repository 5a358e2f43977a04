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

![placed layout, run t11: cell density over the core, the command column on the left and the two write-buffer banks on the right](runs/t11-place.png)

The picture is the placement density of run t11 (`runs/t11-t14-macro-columns.rst`),
the frozen RTL of 32f02d6 on the committed floorplan.

## Results against targets

Figures come from the bench and sign-off's function checks at commit 32f02d6
(RTL freeze), from run t9 (placement, tree and global route of the RTL of
a52af9e with the scripts of 9b4fbbb), from run t10 (its detailed route,
stopped) and from run t11 (placement of 32f02d6, with ideal clocks). Timing
after the tree is on placement parasitics, and at global route on its
estimates; nothing has been extracted from routed wires yet. SRAM timing rests on the
macro's typical-only Liberty, so every path through a macro is an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s | 13.602 GB/s | bench `workload`, 32f02d6 |
| idle AR to flit | at most 10 cycles | 6 cycles | bench `credits,latency`, 32f02d6 |
| setup at SS, 850 MHz, end of life | slack at least 0 | -17.6 ps, TNS -34.9 ps, on the AXI request checks, which 32f02d6 removed; +2.0 ps on the frozen RTL with ideal clocks | run t9, global route; run t11, placement |
| hold at FF and SS | slack at least 0 | +0.6 ps at FF, +13.0 ps at SS | run t9, global route |
| clock transition | at most 60 ps, every corner | 163.9 ps at SS, 162.5 ps at FF, on one leaf net across bank 0 | run t9, global route |
| register clock spread | under 40 ps (plan's aim) | 134.2 ps at SS, 78.2 ps at FF | run t9, global route |
| outline | height 1.5 x width | 136.08 x 204.12 um, 1.500 | run t11, `check_floorplan` in CI |
| starting utilization | 52% | 52.0% | run t11, `check_floorplan` in CI |
| SLVT share | at most 32% | 3.55% of cells | run t9, `vt_hold` |
| hold buffers | under 8% of cell area | 6.32% (9,533 buffers and delay cells) | run t9, `vt_hold` |
| global route | no overflow | none with no reserve on M6 (run t9); the trial route of the frozen RTL with 0.2 on M6 leaves 146 on M6 | run t9; run t11, `make congestion` |
| detailed route | no violation | 672 violations after 8 passes, 512 on M6, then stopped | run t10 |
| static IR drop | at most 3% per rail | not run | |
| clock trunks on M6 and M7 | all non-leaf clock nets | not measured: no routed database | |
| aging derates, 60 ps clock limit in the SDC | 1.11 late at SS, 1.09 clock at FF | 36 of 36 items measured as written | `make check-derates`, 1_synth of cfaed1c |
| size | about 50,000 instances | 79,313 synthesized cells and 10 macros | run t11 (synthesis of 32f02d6) |
| mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | signoff `mutants`, 32f02d6 |
| coverage | 90% lines and branches | 100% (1,073 lines) and 100% (305 branches) | signoff `coverage`, 32f02d6 |

## Status

The design is not signed off. No routed database exists yet, so no whole
sign-off run has been made, and `signoff/pending` lists every check that needs
it.

RTL freeze is declared at 32f02d6. Later RTL changes need a reason from a
report, a review or a failing test.

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`) and review table
  (`doc/design_review.rst`, R1 to R21);
- the two Rumur models (`make model`), each failing on a broken rule;
- RTL of every unit at full size with NUM_TAGS 96, and the bench of twelve runs
  with its reference model: `make bench` (sign-off's lock, design, bench,
  mutants and coverage) passes 15 of 15 bench items with both figures, and
  coverage reaches 100% of lines and branches;
- every AXI input pin goes straight into a flop: AR and AW land in a pin
  register, and the request checks decode it into the input register
  (32f02d6). This removed the setup miss of the request checks (-29.5 ps at
  global route in run t9) and adds one cycle of idle latency;
- constraints by mode, with `signoff run --early` passing lock, sdc,
  constrained, exceptions and taps on the placed database (CI);
- the derate check (`make check-derates`).

Open:
- detailed route: the abutted macro columns leave M6 as the only horizontal
  layer across them, and the detailed route of run t10 stalled there at 672
  violations (512 on M6) and was stopped. So there is no routed database,
  GDS, hand-off views, clock-layer report or whole sign-off run
  (`make signoff`); every check that needs them stands in `signoff/pending`.
  Gaps between the macros made the trial route worse (run t13), since the
  centre's logic spills east of bank 0 and its nets cross the bank; that
  spill is the next thing to fix (`runs/t11-t14-macro-columns.rst`);
- the timing ECO stage on the routed database (`make eco`, `flow/eco.tcl`)
  has not run on a routed database. It was tried only on the global-routed
  database of run t9 with that stage's own parasitics in place of extracted
  ones and without its router (setup -29.5 to +0.2 ps, hold at FF +5.1 ps;
  `runs/t10-route-stall.rst`);
- the clock tree: on run t9's global route one leaf net at 163.9 ps, register
  clocks spread over 134 ps at SS, and 26 clock nets without the double width
  and spacing. The ECO stage moves, upsizes or splits slow clock drivers, and
  the split now moves a driver to its own half of the loads;
- the flow's port reference: the SDC is read before wires are estimated,
  since OpenSTA crashes when it is read with parasitics present, so the flow
  picks its reference register without wires, 34 ps from the mean on the t8b
  tree (`runs/t8-tree-variants.rst`);
- one surviving mutant that no test can reach by reasoning: `u_cfg.load`
  stuck at 1 as the condition of `answer_take` in `rtl/qrb_cfg.sv` only lets
  a channel drop its answer flag early, while its busy flag keeps it closed
  and the sideband still loads the answer from the channel's register. The
  command's proof did not finish on it, so it stays a survivor;
- the size: 79,313 synthesized cells against about 50,000 planned
  (`instance_count` in `signoff/pending`);
- write throughput is 13.602 GB/s at the bench's seed, 0.002 GB/s above the
  requirement, so the margin rests on the run's random class mix;
- the 60 ps clock transition is not checked by the sign-off command, since
  OpenSTA holds a clock-path slew limit only on ideal clocks; the clock-layer
  report (`make clock-layers`) measures it on the layout instead;
- CI took 58 minutes on a clean checkout of 02705ba (with other runs on the
  same machine), against an aim of 20, because timing-driven global placement
  of the whole block takes most of it. The later commits change the back-end
  target `congestion`, documents and run records, which CI does not run.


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
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | the back-end stages and the hand-off views, in `build/flow/` and `build/views/` |
| `make clock-layers`, `make clock-layers-selftest` | the clock-layer and clock-transition report on the final database, and the same on its bad input |
| `make signoff` | GDS, views, the routed layout picture (`route.png`), the own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, and Rumur for the models. `build/` holds every generated file
and is never committed.
