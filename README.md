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

Run t20 tried a feed from an earlier tap for the port gates that the tree
leaves late, since `u_port3.u_w_skid`'s gates, at the far end of the gates'
tree in the south-west corner, came 45 ps after the mean and drew the
tree's hold repair into that corner. Through the route stage it put fewer
hold buffers there (452 against 566) but more cells in all, spread the
register clocks 17 ps wider and left setup 19 ps worse (-84.5 ps at SS), so
the change (aa4ebec) was reverted and the run not routed
(`runs/t20-late-port-gates.rst`). The clock-layer report's self-test now
builds and extracts its bad case; on it the report's pin-access rule passed
87 um of M4, so the rule now takes only wires of at most 5 um.

Run t21 rebuilt everything on a new machine, since run t19's databases did
not survive the move; synthesis, placement and the clock tree repeated run
t19 exactly (`runs/t21-hot-spots.rst`). It tried three ways to keep the
repairs' buffers out of full bins. Padding every cell of a full bin either
left cells unplaced or cost 110 ps of setup on the arbiter's candidate
paths, so only hold buffers are padded now; that kept setup at -2.6 ps after
the tree's repair but did not thin the south-west corner (270.8 um2 and 599
hold buffers within 13 by 23 um). A tree pass that hung the port gates'
leaf buffers on the gates made the corner's registers later, not earlier,
and was not kept. The route stage's own routes now only serve the repairs'
estimates (five congestion passes, not timing-driven, overflow accepted):
the timing-driven first route of run t21 took 40 minutes and stopped the
stage on 2 tracks of overflow in the same corner. Run t21b, with the
electrical and hold repairs on placement estimates, saved its repaired
database in 35 minutes against 107 and ended setup repair at +0.6 ps on its
estimates, but its last global route did not converge in the same corner
(three rounds of 30 congestion passes in 60 minutes) and was stopped. No run
of this machine has reached detailed routing, so the routed figures above are
still run t19's.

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
- CI in 18 minutes (1,083 s on a clean clone of 070b81a);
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
- release 1.0 is not declared: this machine holds no routed database (run
  t21 reached the route stage's last global route), so `make views`, its
  read-back, `make liberty-compare` and the whole `make signoff` from a clean
  checkout have not run on it;
- the south-west corner is not yet thinned: run t21's padding of hold
  buffers left 270.8 um2 and 599 hold buffers within 13 by 23 um of the
  corner after the tree's repair, and the corner's port gates stay late
  because the nearest tap of the ungated tree is a leaf at 293.9 ps
  (`runs/t21-hot-spots.rst`);
- the route stage's repairs on placement estimates
  (`QRB_REPAIR_ESTIMATE=placement`) took 35 minutes against run t19's 107
  and ended setup repair at +0.6 ps on the estimates (run t21b); they are not
  yet the default, since no run has taken them through detailed routing;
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
  `cpl_drained`, and none differs. The command's proof did not finish on it,
  so it stays a survivor;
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
- the core's south-west corner, where the `axi3` pins enter: the tree's hold
  repair puts 566 hold buffers there (on `u_port3.u_w_skid`'s data and scan
  inputs and the pins' input buffers), which took its cell area within 13 um
  of the west edge and 23 um of the south from 175.5 to 259.6 um2, and the
  route stage's last route overflowed there until drawn with less reserve on
  M2 and M4-M5 (run t19).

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
