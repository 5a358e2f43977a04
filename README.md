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

![routed layout, run t16: M6 wires (blue, west to east) and M7 wires (pink) over the core; the command column and the two write-buffer banks are the three bands of dense M6](runs/t16-route.png)

The picture is the detailed-routed database of run t16
(`runs/t15-t16-m6-over-macros.rst`), the frozen RTL of 32f02d6 on the
committed floorplan, with its M6 and M7 wires and the clock nets.

## Results against targets

Figures come from the bench and sign-off's function checks at commit 32f02d6
(RTL freeze) and from run t16 (`runs/t15-t16-m6-over-macros.rst`): the
placement of run t11 (RTL of 32f02d6) on the macro grid of 0d91a22, its clock
tree, repair, global route and detailed route with the scripts of 25ed1b9.
Timing is the flow's own, on OpenROAD's extraction of the routed wires
(`5_2_route`), before the ECO stage; sign-off has not timed it. SRAM timing
rests on the macro's typical-only Liberty, so every path through a macro is an
estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s | 13.602 GB/s | bench `workload`, 32f02d6 |
| idle AR to flit | at most 10 cycles | 6 cycles | bench `credits,latency`, 32f02d6 |
| setup at SS, 850 MHz, end of life | slack at least 0 | -50.5 ps, TNS -517.5 ps | run t16, detailed route, flow extraction |
| hold at FF and SS | slack at least 0 | -12.2 ps at FF (TNS -48.8 ps), +11.3 ps at SS | run t16, detailed route, flow extraction |
| clock transition | at most 60 ps, every corner | 175.7 ps at SS (on a twin that global route added), 107.3 ps at FF | run t16, detailed route |
| register clock spread | under 40 ps (plan's aim) | 177.8 ps at SS, 120.3 ps at FF | run t16, detailed route |
| outline | height 1.5 x width | 136.08 x 204.12 um, 1.500 | run t16, `vt_hold` and `check_floorplan` |
| starting utilization | 52% | 51.98% | run t16, `vt_hold` |
| SLVT share | at most 32% | 3.33% of cells | run t16, `vt_hold` on `5_1_grt` |
| hold buffers | under 8% of cell area | 6.70% (10,301 buffers and delay cells) | run t16, `vt_hold` on `5_1_grt` |
| global route | no overflow | none, with no reserve on M6 | run t16 |
| detailed route | no violation | none after 8 passes; no antenna violation | run t16 |
| static IR drop | at most 3% per rail | estimate 3.9% on VDD at a command macro, with 4.7 mW a macro (the Liberty's) against the 2 mW counted; sign-off not run | run t16, flow analysis on `5_1_grt` |
| clock trunks on M6 and M7 | all non-leaf clock nets | not measured: no final database | |
| aging derates, 60 ps clock limit in the SDC | 1.11 late at SS, 1.09 clock at FF | 36 of 36 items measured as written | `make check-derates`, 1_synth of cfaed1c |
| size | about 50,000 instances | 79,313 synthesized cells and 10 macros | run t11 (synthesis of 32f02d6) |
| mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | signoff `mutants`, 32f02d6 |
| coverage | 90% lines and branches | 100% (1,073 lines) and 100% (305 branches) | signoff `coverage`, 32f02d6 |

## Status

The design is not signed off. Run t16 reached a detailed route without violations (`5_2_route`), but the ECO stage, the final database, GDS and hand-off views have not been made from it yet. No whole sign-off run
has been made, and `signoff/pending` lists every check that needs the final
database.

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
  (32f02d6);
- constraints by mode, with `signoff run --early` passing lock, sdc,
  constrained, exceptions and taps on the placed database (CI);
- the derate check (`make check-derates`);
- global and detailed route of the frozen RTL without overflow or violation
  (run t16), once the macro grid's via stacks no longer close M6 over the
  macro columns (0d91a22).

Open:
- the ECO stage, the final database, GDS, hand-off views, clock-layer report
  and the whole sign-off run (`make signoff`) on the routed database of run
  t16. Its flow timing misses setup by 50.5 ps at SS, on window slot commands
  launched by the latest register clocks, and hold by 12.2 ps at FF. The ECO
  stage was started on it and repaired setup to -9.1 ps on the unchanged
  nets' parasitics, but it had not routed its changes when the run ended;
- the scan shift (`make scan-shift`) failed on the routed database of run
  t16: its scan_en tree named 958 nets as their buffers, which Icarus rejects
  and which left those nets without parasitics in the flow's timing. The tree
  and the final netlist now name them apart (fe3a147); the check has not run
  again;
- the macro grid's via stacks: full stacks from M5 to M8 closed about 30% of
  the M6 tracks across each macro column, which the global router does not
  count, and the detailed route of run t10 stalled there. Since 0d91a22 the
  stacks over the macros have three rows of cuts. Run t16 took the new grid
  onto run t11's placement by a script that swapped the supply shapes, which
  matched the stage's own output shape for shape, so t16 does not repeat
  exactly from `make`. The flow's supply analysis puts the worst drop at a
  command macro, 3.9% with the Liberty's 4.7 mW a macro against 1.9% with full
  stacks; the requirement counts 2 mW, and sign-off's `ir` has not run;
- moving bank 1 to the east edge of the core, which widened the centre from 38
  to 60 um, made the trial route worse, not better (run t15), and was not
  kept;
- the timing ECO stage on the routed database (`make eco`, `flow/eco.tcl`)
  has not run on a routed database. It was tried only on the global-routed
  database of run t9 with that stage's own parasitics in place of extracted
  ones and without its router (setup -29.5 to +0.2 ps, hold at FF +5.1 ps;
  `runs/t10-route-stall.rst`);
- the clock tree of the frozen RTL: on the routed wires of run t16 one clock
  edge at 175.7 ps at SS, and register clocks spread over 177.8 ps at SS, with
  the window slot registers latest behind a buffer level under their gates.
  The ECO stage moves, upsizes or splits slow clock drivers, but the spread
  needs a change to the tree itself;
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
  of the whole block takes most of it.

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
