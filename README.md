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

![routed layout, run t19: M6 wires (blue, west to east) and M7 wires (pink) over the core](runs/t19-route.png)

The picture is the final database of run t19 (`runs/t19-clean-rebuild.rst`),
the frozen RTL of 32f02d6 routed by the flow of 1f73820, with its M6 and M7
wires.

## Results against targets

Figures come from the bench and sign-off's function checks at commit 32f02d6
(RTL freeze), and from the final database of run t19
(`runs/t19-clean-rebuild.rst`, flow of 1f73820): its detailed route, capped at
14 passes, taken to fill, GDS and views without the ECO stage, with the own
checks and the whole sign-off run (`SIGNOFF OPEN`, `runs/signoff.csv`,
`runs/t20-late-port-gates.rst`). Rows not named
t19 keep run t16's figures. SRAM timing and the supply drop rest on the macro's typical-only
Liberty, so every path through a macro and the IR figure are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s | 13.602 GB/s | bench `workload`, 32f02d6 |
| idle AR to flit | at most 10 cycles | 6 cycles | bench `credits,latency`, 32f02d6 |
| setup at SS, 850 MHz, end of life | slack at least 0 | -60.4 ps in func, 29 endpoints, TNS -381 ps | run t19 final, sign-off `slack` (whole run) |
| hold at FF and SS | slack at least 0 | -3.7 ps at FF in func and shift, 3 endpoints | run t19 final, sign-off `slack` (whole run) |
| data slew | SDC's 90 ps | 800 pins over it at SS (268.4 ps), 167 at TT, 71 at FF | run t19 final, sign-off `electrical` (whole run) |
| clock transition | at most 60 ps, every corner | 117.9 ps at SS (95 pins over), 126.4 ps at FF (43 pins) | run t19 final, clock-layer report |
| register clock spread | under 40 ps (plan's aim) | 138.5 ps at SS, 93.4 ps at FF | run t19 final, flow report |
| clock trunks on M6 and M7 | all non-leaf clock nets | 46 wires on 28 nets off M6 and M7 beyond pin access (5 um rule); 91 nets with no routed wire, not yet traced | run t19 final, clock-layer report |
| static IR drop | at most 3% per rail | within 3% (sign-off `ir`); flow analysis 2.67% VDD, 2.56% VSS (estimate, typical-only macro model) | run t19 final |
| DRC | no violation | 1 V1.S.2 marker; routing check: 780 router markers, LVS (traced) 75 shorts, nearly all in the south-west corner | run t19 final, sign-off `drc`, `routing`, `lvs` |
| outline | height 1.5 x width | 136.08 x 204.12 um, 1.500 | run t16 final, `vt_hold` |
| starting utilization | 52% | 51.98% | run t16 final, `vt_hold` |
| SLVT share | at most 32% | 3.00% of cells | run t19 final, `vt_hold` |
| hold buffers | under 8% of cell area | 7.18% | run t19 final, `vt_hold` |
| global route | no overflow | none, with no reserve on M6 | run t16 |
| detailed route | no violation | 780 markers after 14 passes (capped); no antenna violation | run t19 |
| scan | 16 equal chains that shift | 16 chains of 847 or 848 flops, shift passes | run t19 final, `scan_shift` |
| aging derates, 60 ps clock limit in the SDC | 1.11 late at SS, 1.09 clock at FF | 36 of 36 items measured as written | `make check-derates` |
| size | 80,000 instances planned at NUM_TAGS 96 (`doc/plan.rst`, Instance count and NUM_TAGS) | 79,313 synthesized cells with the 10 macros | runs t11 and t21 (synthesis of 32f02d6) |
| mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | signoff `mutants`, 32f02d6 |
| coverage | 90% lines and branches | 100% (1,073 lines) and 100% (305 branches) | signoff `coverage`, 32f02d6 |

## Status

The design is not signed off. The whole sign-off run on run t19's final
database (flow of 1f73820, RTL of 32f02d6), in both modes at every corner,
ends `SIGNOFF OPEN qrb (not signed off): 22 passed; open: routing, drc, lvs,
slack, clocks, electrical`, and every miss lies under a row of
`signoff/pending` (`runs/t20-late-port-gates.rst`; `runs/signoff.csv` is its
record). The misses: setup -60.4 ps at SS (29 endpoints), hold -3.7 ps at FF
(3 endpoints), 800 pins over the 90 ps slew at SS, one port register 64.0 ps
from the mean clock (limit 58.8), the detailed route's 780 markers (routing)
and 75 traced shorts (LVS), nearly all in the core's south-west corner, and
one V1.S.2 DRC marker. The own checks pass except the clock-layer report
(`clock_layers`, `clock_transition`). Run t19's history, from a clean
checkout through the clock tree, four tries of the route stage and a detailed
route capped at fourteen passes, is in `runs/t19-clean-rebuild.rst`.

Runs t20 and t21 tried to thin the south-west corner from the clock tree
(an earlier feed for the late port gates, `runs/t20-late-port-gates.rst`)
and from legalisation (padding the repairs' hold buffers in full bins,
`runs/t21-hot-spots.rst`). Neither did: the corner kept about 570 to 600 hold
buffers after the tree's repair. Run t21b, with the route stage's repairs on
placement estimates, reached a repaired database in 35 minutes against 107,
and those estimates are now the default.

Run t22 found why the last global route would not converge
(`runs/t22-west-corners.rst`). The command column blocks M1 to M4 from y 36
to 171 um, so the west band leaves it only on M6 or round the column's
ends, and the AXI pins ran down to both core corners with about four hold
buffers beside each input. With the trunk rule off every clock net, 30
passes left 1,012 tracks of overflow, 899 of them by the north-west corner.
FastRoute had been giving up the trunk rule one clock net per round of 30
passes and never finished. The AXI pins now stop 20 um short of both west
corners, and the last route keeps the trunk rule off the clock nets west of
the column and, if overflow is left, routes again with less reserve.

Run t23 took run t21's synthesis from the floorplan through the route
stage's last global route with both changes (`runs/t23-pins-clear-of-corners.rst`).
After the tree's repair the west band (30 um wide) held 391 hold buffers in
its southmost 20 um and 664 in its northmost 25 um, against 628 and 883, the register clocks spread 69.4 ps
at SS against 106.5, and `u_port3.u_w_skid` came 19 ps after the mean against
36. The route stage's first route had no overflow (18 in run t21b), and its
last route, drawn again with less reserve, none (128 tracks at the stage's
reserve, by the column's north end). On that route's estimates setup reads
-33.5 ps at SS (20 endpoints, from `u_port0.fill_slot` to the write buffer's
east bank) and hold -4.3 ps at FF. Its detailed route, capped at three
passes to map where the violations lie, left 21,807 markers after pass 2
(run t19: 11,930): 10,391 in the west band, most by the column's north end,
and 6,443 in the east band among the flit output buffers, whose bins are
93 to 95% full. The run ended there, with no routed database. The smaller
reserve that its last route needed over the whole die is one candidate cause
of the slower fall, the full east band the other.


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
- pin orders for the ring neighbours, the adapter and the fabric in
  `doc/pins/` (`make pin-orders`, generated from the placed pins), and
  `make views` holds the final database's pins to them;
- the views' read-back: `make views` reads the LEF, both Liberty files, both
  netlists, each corner's SPEF and SDC (OpenROAD) and the GDS (KLayout), and
  fails on any warning or error about a view. On views written by hand from
  run t21's placed database, the LEF, Liberty, netlist and GDS readers passed
  them and failed on copies cut short; the SPEF and SDC readers and the make
  targets themselves (`make views`, `make views-readback-selftest`) have not
  run, since this machine holds no final database yet;
- the integration notes (`doc/integration.rst`);
- the planned size, 80,000 instances at NUM_TAGS 96, with the split by unit
  (`doc/plan.rst`, Instance count and NUM_TAGS; `make synth-units`);
- CI in 16 minutes (983 s on 1320bc4, the last landed commit);
- global and detailed route of the frozen RTL without overflow or violation
  (run t16), once the macro grid's via stacks no longer close M6 over the
  macro columns (0d91a22);
- fill, GDS, hand-off views and the scan shift on a final database (run t16):
  16 chains of 847 or 848 flops shift end to end once the RTL's tie cells on
  the `scan_out` ports are removed (749b96b), and sign-off's `structure`,
  `equiv`, `gatesim`, `crossings`, `placement`, `macros`, `grid`, `routing`,
  `antenna`, `lvs` (traced), `parasitics`, `corners`, `power` and `rtl`
  checks found nothing on it.

Open (figures of run t16's final database unless a run is named):
- release 1.0 is not declared: no run of this machine has a detailed-routed
  and finished database yet (run t23 reached its last global route), so
  `make views`, its read-back, `make liberty-compare`, the ECO stage and the
  whole `make signoff` from a clean checkout have not run on one;
- run t23's capped detailed route: 21,807 markers after three passes, in the
  west band by the command column's north end and in the east band among the
  flit output buffers;
- the west band by the command column's north end: after run t23's repairs
  the last route overflowed 128 tracks there at the stage's reserve and
  routed only with less (M2 0.30, M3 0.25, M4-M5 0.08, M7 0.10), and the
  trunk rule is off the 236 clock nets west of the column
  (`runs/t23-pins-clear-of-corners.rst`);
- setup -50.5 ps at SS in func (28 endpoints), window slot commands to the
  arbiter's candidates, launched by the latest register clocks; hold -9.0 ps
  at FF on six scan inputs. The clock tree of 7c2b01f (gate twins, every gate
  balanced against the mean) cut the spread after the tree from 175.1 to
  97.4 ps on run t16's placement (runs t17 and t18), and is in run t19;
- the ECO stage: on run t16 its repairs reached -9.1 ps of setup, but its
  incremental global route of 7,803 nets did not finish in 2.5 hours. Most
  of those nets came from the repair of 974 slow data pins, which the route
  stage now repairs with a 20% slew margin before the wires are drawn
  (77f0ef1), so that the ECO stage has less to do;
- data slews over the SDC's 90 ps (974 pins at SS);
- clock transition over 60 ps (175.7 ps at SS) and 69 non-leaf clock nets with
  wire off M6 and M7 (`clock_transition`, `clock_layers` in `signoff/pending`);
- DRC: the core grid's full via stacks from M5 to M8 under the 1.6 um M8
  straps drew 1.6 um tall M6 pads against a 0.64 um maximum width (M6.W.2,
  205 markers) and 41 V7.M7.EN.1 markers. Since 77f0ef1 every such stack
  has seven rows of cuts (M6 pads 0.50 and 0.52 um tall in run t19's grid);
  the deck has not run on it;
- IR drop: within 3% on run t19's final database (sign-off `ir`, whole run);
  run t16's figure was 4.53% on VDD at a command macro, over 3% (estimate with the
  Liberty's 4.7 mW a macro; the requirement counts 2 mW). The macro stacks
  have seven rows of cuts in place of three since 77f0ef1; the flow's own
  analysis of run t19's `4_cts` (placement parasitics) reads 2.35% on VDD and
  2.29% on VSS, where the same analysis read 3.93% and 2.76% on run t16's
  final database. Sign-off has not read the new grid;
- the detailed route of run t19: 917 violations after fourteen passes
  (capped), nearly all in the core's south-west corner beside `u_port3`'s
  skid buffers, where the tree's hold repair put 566 buffers; the next route
  needs that corner thinned before the tree's repair, by clocking the `axi3`
  input registers no later than the port's reference clock or by keeping the
  repair's buffers out of the patch (`runs/t19-clean-rebuild.rst`); run t20's
  feed for late gates did not do it (`runs/t20-late-port-gates.rst`);
- the worst setup path of run t19 launches at 425.9 ps and captures at 346 ps
  (SS): the tree's spread, not the logic alone, costs the 60 ps;
- the clock-layer report lists 91 non-leaf clock nets of run t19's final
  database with no routed wire; they are not yet traced;
- the flow's port reference: the SDC is read before wires are estimated,
  since OpenSTA crashes when it is read with parasitics present, so the flow
  picks its reference register without wires, 34 ps from the mean on the t8b
  tree (`runs/t8-tree-variants.rst`);
- one surviving mutant that changes no output: `u_cfg.load` stuck at 1 as
  the condition of `answer_take` in `rtl/qrb_cfg.sv`. It clears the answer
  flag of the channel on offer early, in the cycles in which the sideband
  register cannot load it (`sb_valid` high or `cpl_drained` not yet seen).
  The configuration unit reads that flag only when it picks again, at a load
  or with nothing on offer, and the flags agree in those cycles. The port
  reads it only as the write channel's `answer_free`, which matters only for
  a refused or register write at the head of its list, and there is none
  while the busy flag of the answer on offer holds the AW channel. The answer
  registers keep their values until the next move, so the sideband loads the
  same answer. `scripts/answer_take.sh` compares every output cycle by cycle
  on all bench runs and on a test that holds answers behind `sb_ready` and
  `cpl_drained`, and none differs (its failing case, a copy with
  `waiting = answer_valid`, was seen to differ once by hand and is not
  scripted). The command's proof did not finish on it, so it stays a
  survivor;
- write throughput is 13.602 GB/s at the bench's seed, 0.002 GB/s above the
  requirement, so the margin rests on the run's random class mix;
- the 60 ps clock transition is measured by the clock-layer report
  (`make clock-layers`) on the layout, since OpenSTA holds a clock-path slew
  limit only on ideal clocks;
- a whole `make signoff` from a clean checkout takes about eight hours: run
  t19 spent 31 minutes in timing-driven global placement, 56 in the clock
  tree and its repair and 129 in the route stage (107 of them in repairs whose
  parasitics follow each change through the global router), run t16's
  detailed route took 130 (run t19's capped route 308), and the whole sign-off
  run takes 55 minutes at fourteen jobs. Run t21 repeated the times up to the
  tree (32 minutes of global placement, 33 of tree, 21 of its repair);
- CI places its database without the placer's timing mode (in `build/ci`),
  so its placement is not the flow's own; the checks that it makes on it (the
  early sign-off groups and `check_floorplan`) read nothing that the timing
  mode sets. CI took 1,083 s (18 minutes) on a clean clone of 070b81a with
  an empty HOME, beside a flow run of the same machine, against 46 to 52
  minutes before;

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`:

    make ci

It runs, four jobs at a time, `signoff run signoff/qrb.toml --only
lock,design,bench,mutants,coverage`, the own checks on their bad inputs
(`checks-selftest`), and the flow through global placement with scan stitched
(in `build/ci`, without the placer's timing mode); then `signoff run --early`
on that database, the floorplan and scan check `scripts/check_floorplan.tcl`,
and the flow's stops on their bad inputs (`flow-selftest`).

Other targets:

| target | what it does |
| --- | --- |
| `make model` | the two Rumur protocol models (outside CI, needs Debian's `rumur`) |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, databases in `build/flow/` |
| `make checks-selftest` | each own check on its bad input in `tests/cases/` |
| `make synth-units`, `make unit-cells-selftest` | cells and area of each unit from a hierarchical synthesis in `build/synth_units/` (table in `unit_cells.rst`), and the split on a stat report cut short, which must fail |
| `make flow-selftest` | each stop of the flow, and the floorplan check, on a bad input |
| `make scan-shift`, `make reset-x`, `make vt-hold`, `make check-derates` | the own checks on the design |
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | the back-end stages and the hand-off views, in `build/flow/` and `build/views/` |
| `make clock-layers`, `make clock-layers-selftest` | the clock-layer and clock-transition report on the final database, and the same on its bad input |
| `make pin-orders` | the committed pin orders of each edge (`doc/pins/`), from the placed pins |
| `make views-readback-selftest` | the views' read-back on a copy cut short, which must fail |
| `make signoff` | GDS, views, the routed layout picture (`route.png`), the own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, and Rumur for the models. `build/` holds every generated file
and is never committed.
