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
checks and sign-off run in five `--only` groups (no verdict). Rows not named
t19 keep run t16's figures. SRAM timing and the supply drop rest on the macro's typical-only
Liberty, so every path through a macro and the IR figure are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s | 13.602 GB/s | bench `workload`, 32f02d6 |
| idle AR to flit | at most 10 cycles | 6 cycles | bench `credits,latency`, 32f02d6 |
| setup at SS, 850 MHz, end of life | slack at least 0 | -60.4 ps in func, 29 endpoints, TNS -381 ps | run t19 final, sign-off `slack` (group run) |
| hold at FF and SS | slack at least 0 | -3.7 ps at FF in func and shift, 3 endpoints | run t19 final, sign-off `slack` (group run) |
| data slew | SDC's 90 ps | 800 pins over it at SS (268.4 ps), 167 at TT, 71 at FF | run t19 final, sign-off `electrical` (group run) |
| clock transition | at most 60 ps, every corner | 117.9 ps at SS (95 pins over), 126.4 ps at FF (43 pins) | run t19 final, clock-layer report |
| register clock spread | under 40 ps (plan's aim) | 138.5 ps at SS, 93.4 ps at FF | run t19 final, flow report |
| clock trunks on M6 and M7 | all non-leaf clock nets | 50 nets with wire off M6 and M7 beyond pin access | run t19 final, clock-layer report |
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
| size | about 50,000 instances | 79,313 synthesized cells and 10 macros | run t11 (synthesis of 32f02d6) |
| mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 100% (20 of 20) | signoff `mutants`, 32f02d6 |
| coverage | 90% lines and branches | 100% (1,073 lines) and 100% (305 branches) | signoff `coverage`, 32f02d6 |

## Status

The design is not signed off, and no whole sign-off run has reached its
verdict. Run t16 was taken to a final database, GDS and hand-off views without
its ECO stage; its own checks and most of sign-off's checks ran on it, and the
run was cut off during the timing audits (`runs/t16-final-signoff.rst`).
`signoff/pending` lists every miss measured there with its figure. The
machine that held run t16's databases was replaced, so `make signoff` was
started again from a clean checkout as run t19, with the fixes below.
Run t19 (`runs/t19-clean-rebuild.rst`) reached the clock tree and its repair
with setup -0.8 ps and hold +23.0 ps at SS and +8.6 ps at FF on placement
parasitics, and register clocks spread over 106.5 ps at SS. Its route stage
ran four times: twice its routes after a repair stalled in the router's
timing-driven maze passes, and once its last route overflowed. The stage is
now in two (1f73820): `5_1_repair` (routes and repairs, 107 minutes) and
`5_1_grt` (the last route, drawn a second time with less reserve on M2 and
M4-M5 when it overflows, and antenna repair, 22 minutes). On its fourth try
the last route overflowed by 139 tracks, all in the core's south-west corner,
where the tree's hold repair had put 566 buffers beside `u_port3`'s skid
buffers, and routed with no overflow at the second draw. Setup on its
estimates is -65.1 ps at SS and hold -7.7 ps at FF, left to the ECO stage.
Its first detailed route was stopped in its sixth pass, 110 minutes in, with
3,030 violations after the fifth (10 in run t16, which was clean after its
eighth). The second, capped at fourteen passes, repeated those counts and
fell to 1,101 violations after its twelfth pass; from the fifth pass on a
few of the router's workers held each pass (22.6 minutes for the twelfth,
with 1.3 threads busy of fourteen). It ended after its fourteenth pass with 917
violations, 780 markers in its final report, 736 of them in the core's
south-west corner, and no antenna violation; `5_2_route` is saved. On the flow's extraction
of it, setup is -60.4 ps at SS (TNS -381.0 ps) and hold -6.6 ps at FF,
register clocks spread over 138.5 ps at SS, and the slowest clock edge
(126.4 ps at FF) is on a leaf buffer of `u_port3.u_w_skid` in the same
corner. Of the 1,214 markers after its tenth pass, 1,069 lie in one patch
of 8 by 17 um at the core's south-west corner, where the tree's hold repair
crowded the `axi3` port's registers, and 70 in a patch by the north-west
corner, and 75 over the rest of the die. Run t19's routed database was then finished without the ECO stage, to GDS
and views, and sign-off ran on it in five `--only` groups, since no time was
left for one whole run: routing (the router's markers) and traced LVS (75
shorts) fail, DRC leaves one V1.S.2 marker, setup is -60.4 ps at SS, hold
-3.7 ps at FF, 800 pins exceed the 90 ps slew at SS, one port register's
clock is 64.0 ps from the mean (limit 58.8), and the supply drop is within
3%; the rest passed (`runs/t19-clean-rebuild.rst`). The clock-layer report
fails (50 nets off M6 and M7, 126.4 ps clock transition) and its self-test
could not build its bad case (STA-1670). The function checks of
sign-off (`lock`, `design`, `bench`, `coverage`, `mutants`) passed again with
signoff 1.6d on the frozen RTL.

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
  macro columns (0d91a22);
- fill, GDS, hand-off views and the scan shift on a final database (run t16):
  16 chains of 847 or 848 flops shift end to end once the RTL's tie cells on
  the `scan_out` ports are removed (749b96b), and sign-off's `structure`,
  `equiv`, `gatesim`, `crossings`, `placement`, `macros`, `grid`, `routing`,
  `antenna`, `lvs` (traced), `parasitics`, `corners`, `power` and `rtl`
  checks found nothing on it.

Open (figures of run t16's final database unless a run is named):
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
- IR drop: within 3% on run t19's final database (sign-off `ir`, group run);
  run t16's figure was 4.53% on VDD at a command macro, over 3% (estimate with the
  Liberty's 4.7 mW a macro; the requirement counts 2 mW). The macro stacks
  have seven rows of cuts in place of three since 77f0ef1; the flow's own
  analysis of run t19's `4_cts` (placement parasitics) reads 2.35% on VDD and
  2.29% on VSS, where the same analysis read 3.93% and 2.76% on run t16's
  final database. Sign-off has not read the new grid;
- the whole sign-off run, its timing audits and `runs/signoff.csv`;
- the detailed route of run t19: 917 violations after fourteen passes
  (capped), nearly all in the core's south-west corner beside `u_port3`'s
  skid buffers, where the tree's hold repair put 566 buffers; the next route
  needs that corner thinned before the tree's repair, by clocking the `axi3`
  input registers no later than the port's reference clock or by keeping the
  repair's buffers out of the patch (`runs/t19-clean-rebuild.rst`);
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
- the 60 ps clock transition is measured by the clock-layer report
  (`make clock-layers`) on the layout, since OpenSTA holds a clock-path slew
  limit only on ideal clocks;
- a whole `make signoff` from a clean checkout takes about eight hours: run
  t19 spent 31 minutes in timing-driven global placement, 56 in the clock
  tree and its repair and 129 in the route stage (107 of them in repairs whose
  parasitics follow each change through the global router), run t16's
  detailed route took 130, and the whole sign-off run of run t16 had not ended after 45
  minutes in its timing audits;
- CI took 52 minutes on a clean clone of 1f73820 (with run t19's route stage
  on the same machine), against an aim of 20, because timing-driven global
  placement of the whole block takes most of it;
- the core's south-west corner, where the `axi3` pins enter: the tree's hold
  repair puts 566 hold buffers there (on `u_port3.u_w_skid`'s data and scan
  inputs and the pins' input buffers), which took its cell area within 13 um
  of the west edge and 23 um of the south from 175.5 to 259.6 um2, and the
  route stage's last route overflowed there until drawn with less reserve on
  M2 and M4-M5 (run t19).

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
