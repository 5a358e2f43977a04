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

![routed layout of run t27: signal and clock wires of M2 to M7, with the ten macros highlighted over them](runs/t27-route.png)

The picture is run t27's final database (`runs/t27-write-lift.rst`): the RTL
of f310bd1 through the flow of 5411985, with the signal and clock wires of M2
to M7 (M6 blue, M7 pink, M5 red, M3 and M4 green and yellow) and the ten macros
highlighted over them: the command column at the west and the write buffer's
two banks.

## Status

**The block is not signed off.** The whole sign-off run on run t27's final
database (`make signoff FINISH_FROM=5_2_route`, `signoff run
signoff/qrb.toml`, both modes, every corner, signoff 1.6d,
`runs/signoff.csv`) ends

    SIGNOFF FAIL qrb (not signed off): 25 passed; failed: rtl, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

`record` fails because `runs/signoff.csv` still holds run t26's figures: the
run was not made with `RECORD=1`, and a second run to renew the file did not
fit before this landed. `rtl` is open (see Open).

RTL freeze was declared at 32f02d6. Since then the RTL has changed twice, each
time to mend a failing bench run: the write buffer of 576a9b0 (review row
R22) and the write lift of f310bd1 (rows R23 and R24), which keeps a write
beat in every flit under full write loads of one-beat and mixed-length writes,
sources on any ports. The first form of the lift (8ec4b98) raised a waiting
AW's whole class, reads included, and was replaced before layout. A third
change (de44a61) keeps each window slot's token bucket as a one-hot word
beside the command, so the grant loop's bucket select starts at a register
instead of a decode; it mends run t27's worst paths and changes no behaviour.

**The RTL at the head of this tree (de44a61) has not been through a finished
layout.** Every layout and sign-off figure below is run t27's, on the RTL of
f310bd1. Run t28 took de44a61 from synthesis to the route stage's last global
route (`runs/t28-bucket-select.rst`): no overflow, setup -44.1 ps at SS on
estimates (TNS -137.4 ps, against -98.0 ps and -1,298.9 ps for run t27 at the
same stage), hold +8.2 ps at SS and -9.2 ps at FF. Its detailed route was not
run, so no routed or signed-off figure exists for de44a61.

Run t27 is the first run of the lift, from an empty flow folder through
synthesis, placement, the tree, the route stage, the detailed route (0
violations), finish, GDS, views, the own checks and the whole sign-off run.
Its detailed route ends at -139.4 ps of setup at SS in the flow's report,
against -29.3 ps on run t26: every failing path starts at one source bit of
window 2's slot 1 and runs through the bucket selection and its adder into the
arbiter's candidate registers, over long wires (see Open). The ECO stage
(`flow/eco.tcl`) now routes the whole block again after its repairs; on run
t27 its repairs took setup to -34.5 ps on estimates, and its detailed route had
not finished when this was written, so the final database is the detailed
route finished.

## Results against targets

Figures come from the bench and sign-off's function checks on the RTL of
f310bd1 (bench of 73dba1a) and from run t27 with the whole sign-off run on its
final database (`build/flowR`, `5_2_route` finished without the ECO stage).
SRAM timing and the supply drop rest on the macro's typical-only Liberty, so
every path through a macro and the IR figure are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| write throughput | at least 13.6 GB/s at 850 MHz | 13.600 GB/s, every flit carries a beat (the figure is bytes a cycle times 0.85 GHz) | bench `workload`, sign-off figure `bench_write_gbps` |
| beat in every flit under full write load | no flit without a beat in steady state (`doc/plan.rst`, Throughput) | none lost: every full write load at seed 2 and one-beat and 1-to-16-beat writes at seeds 2 to 9 in the sign-off bench, every load at seeds 1 to 8 in `make beat-stream` (40 of 40 loads), 13.600 GB/s | bench `beat_stream`, `make beat-stream` on run t27 |
| lift leaves the weights alone | a slow writer does not lift its class's reads | class 0 gets 15,203 of 20,000 grants beside a slow class 3 writer (76 with the first form of 8ec4b98) | bench `slow_writer` |
| idle AR to flit | at most 10 cycles | 6 cycles | bench `credits,latency` |
| setup at SS, 850 MHz, end of life | slack at least 0 | -139.4 ps in func, 311 of 28,589 endpoints, TNS -6,506 ps, from window 2's slot source bit through the bucket selection to the arbiter's candidates | run t27, sign-off `slack` |
| setup at SS, RTL of de44a61 | slack at least 0 | -44.1 ps on global-route estimates (TNS -137.4 ps), bucket registers to the arbiter's candidates with the capture clock 93 ps early; not routed | run t28 `5_1_grt`, flow report |
| hold at FF and SS | slack at least 0 | -11.8 ps at SS (3 endpoints) and -8.0 ps at FF (4), AXI port 1 inputs to its skid registers, func and shift | run t27, sign-off `slack` |
| data slew | SDC's 90 ps | 1,162 pins over it at SS (202 ps), 251 at TT, 175 at FF | run t27, sign-off `electrical` |
| clock transition | at most 60 ps, every corner | 127.5 ps at SS (115 pins over) and 133.8 ps at FF (60 pins) in the clock-layer report | run t27 |
| register clock spread | under 40 ps (plan's aim) | 85.2 ps at SS, 72.5 ps at FF | run t27 `6_final`, flow report |
| clock trunks on M6 and M7 | all non-leaf clock nets | 44 faults in the clock-layer report (trunk wire off M6 and M7, and transition) | run t27, clock-layer report |
| static IR drop | at most 3% per rail | within 3% (sign-off `ir`, estimate) | run t27 |
| power | estimate | 98.2 mW (sign-off `power`, typical-only SRAM view) | run t27 |
| DRC | no violation | no failing rule (on 59 of the die's 294 windows) | run t27, sign-off `drc` |
| detailed route | no violation | 0 violations after 29 passes (80 minutes at eight threads); traced LVS clean | run t27, `routing`, `lvs` |
| global route | no overflow | none | run t27 |
| outline | height 1.5 x width | die 137.70 x 206.55 um, 1.500 (28,441.9 um2, within the frozen 28,520) | run t27, `vt_hold`, `check_floorplan` |
| starting utilization | 52% | 52.58% (target 52 +- 1%) | run t27, `vt_hold` |
| SLVT share | at most 32% | 3.79% of cells | run t27, `vt_hold` |
| hold buffers | under 8% of cell area | 3.83% (6,390 buffers) | run t27, `vt_hold` |
| scan | 16 equal chains that shift | 16 chains of 853 or 854 flops, shift passes | run t27, `scan_shift` |
| scan enable timed | setup and hold in every mode | 13,654 flop and 543 clock-gate SE pins timed from `scan_en` at both corners in the shift mode | run t27, `scan_enable` |
| size | 80,000 instances planned at NUM_TAGS 96 | 81,863 synthesized cells with the 10 macros | run t27, sign-off `size` |
| mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught; survivor `u_cfg.load` (see Open) | `signoff run --only lock,design,bench,mutants,coverage` on the bench of 153b2c1 |
| coverage | 90% lines and branches | passes | run t27's whole run |

## Closed and open

Closed:
- specification (`doc/plan.rst`, `doc/interface.rst`) and review table
  (`doc/design_review.rst`, R1 to R24; R25 is open);
- the two Rumur models (`make model`), each failing on a broken rule;
- RTL of every unit at full size with NUM_TAGS 96, and the bench of twelve
  entries with its reference model, which pass sign-off's design, bench,
  coverage, mutants, gatesim, equiv, structure and crossings checks on run t27;
- the write throughput of 13.6 GB/s at 850 MHz with a write beat in every
  flit under full write loads of every length and class mix, sources on any
  ports (the write lift of f310bd1; loads (a) and (b) at eight seeds in the
  sign-off bench, seen failing on 576a9b0, and `slow_writer` and `lift_chain`
  for the lift's narrowness and reach);
- a die of exactly 1.5, measured on the die by `check_floorplan` and
  `vt_hold` (each seen failing on the old margins, `make flow-selftest`);
- `scan_en` timed in the shift mode, and the own check `scan_enable`;
- run t27 from an empty flow folder: detailed route with no violation, DRC,
  traced LVS, routing, IR, power, clocks (port skew and clock slew), sdc,
  constrained and exceptions passing in the whole sign-off run;
- constraints by mode, with `signoff run --early` passing lock, sdc,
  constrained, exceptions and taps on the placed database (CI);
- CI (`make ci`) passed in 610 s on a clean clone of 2531ce7 with an empty
  HOME; later commits change documents only. The platform's synthesis now
  runs as a serial make, since its rule with two targets ran yosys twice at
  once in one folder under `make ci`'s four jobs and stopped one CI run on a
  half-written `mem.json`;
- the bench's `lift_ring` run, which catches the source-compare mutant of
  `u_enqueue.waits_on` that `lift_chain` let live (the mutant sits on port
  2's spare entry against port 3's head, a pair that `lift_chain` never uses).

Open:
- setup, hold and data slew on run t27 (`qrb:slack`, `qrb:electrical`):
  -139.4 ps on 311 endpoints at SS, against -29.3 ps on run t26. Every worst
  path starts at one source bit of window 2's slot 1 and runs through the
  bucket selection and its carry chain into the arbiter's candidate registers,
  over long wires (eight buffers on the way); that logic did not change with
  the lift, and the placer put it further apart than in run t26. Hold misses
  -11.8 ps at SS and -8.0 ps at FF on AXI port 1 inputs; 1,162 slew pins at SS.
  The ECO stage (`flow/eco.tcl`, `make eco`) now routes the whole block again
  after its repairs, since the detailed router drops the wires of nets that it
  does not route (run t26's trial). On run t27 its repairs took setup to
  -34.5 ps on estimates (12 endpoints); its detailed route stood at 11,477
  violations after its third pass when it was stopped to land this, so it
  has no database and is not signed off. The grant loop's timing target (keep it met) is not shown on this run.
  The bucket select of de44a61 takes the decode off the loop; on run t28's
  global route the worst path is -44.1 ps, bucket registers to the arbiter's
  candidates, with the candidates' clock 93 ps ahead of the launching flop's.
  Routing, ECO and sign-off of de44a61 are still to run;
- sign-off's `rtl` check fails on run t27's final netlist: 374 RTL registers
  and 346 netlist registers find no partner, so one output (`d2d_ready`),
  409 register next states and 48 macro inputs are reported as differing.
  `equiv` (RTL against the synthesized netlist) and the gate-level bench pass.
  Cause: yosys made memories of `u_bucket.level` and `u_urgency.sum`, merged
  their entries into wide words and named the flops by word, so
  `u_bucket.level[1][0..17]` in the netlist is bucket 16 and the urgency sums
  were split into four words of 68 bits (one of 272 on run t26, whose netlist
  matched). Those 69 registers were paired with other entries of the RTL's
  arrays, and the rest failed through their cones. Synthesis now reads the RTL
  with `--no-implicit-memories` (63af55e), so no array becomes a memory; a
  synthesis of de44a61 with it names the flops `u_bucket.level[0..575]` and
  `u_urgency.sum[0..271]`. The `rtl` check has not run on a final netlist
  made with the setting. Run alone on the synthesized netlist of de44a61 with
  it (as the netlist under test), it is still open but closer: 4 of 6 items
  pass (macro inputs now among them), 177 next states and `d2d_ready` differ,
  and 184 RTL and 154 netlist registers find no partner (90 bits of
  `u_bucket.level`, `bucket_write`, `u_enqueue.older`, `u_cfg.target_write`,
  `u_cfg.pick` and others). Synthesis without the FSM pass (`-nofsm`) was
  tried as well and left 417 and 381 without a partner, so it was not kept;
- the clock tree: register spread 85.2 ps at SS against the plan's 40 ps, a
  clock transition of 127.5 ps at SS and 133.8 ps at FF against 60 ps, and 44
  faults in the clock-layer report (`clock_layers`, `clock_transition`);
- review row R25: a listed write needs room for itself and the held entry in
  its class queue, an AR head only a free entry, so reads arriving every cycle
  keep complete writes of their class out of the queue for good. Found in the
  review of the lift, no fix and no bench run yet;
- one surviving mutant, `u_cfg.load` stuck at 1 (changes no output;
  `scripts/answer_take.sh` finds no difference). The command's proof did not
  finish, so it stays a survivor;
- `make liberty-compare` was not run on run t27's views (it failed on run
  t26's: `scan_en` timed on the flat side only, model against flat slack not
  explained);
- the starting utilization is 52.58%, against the 52% that sized the frozen
  core, since the lift added 186.6 um2 of cells (13,668.3 against 13,481.7);
- DRC ran on 59 of the die's 294 windows, as the command samples them;
- the whole sign-off run of this record ran as `make signoff` on a copy of the
  flow folder at a fixed commit, not from a clean checkout;
- CI places its database without the placer's timing mode (in `build/ci`),
  so its placement is not the flow's own.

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
| `make scan-shift`, `make reset-x`, `make vt-hold`, `make check-derates`, `make scan-enable` | the own checks on the design |
| `make beat-stream` | every full write load of the bench's `beat_stream` test at seeds 1 to 8; fails on any flit without a write beat |
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | the back-end stages and the hand-off views, in `build/flow/` and `build/views/` |
| `make clock-layers`, `make clock-layers-selftest` | the clock-layer and clock-transition report on the final database, and the same on its bad input |
| `make pin-orders` | the committed pin orders of each edge (`doc/pins/`), from the placed pins |
| `make views-readback-selftest` | the views' read-back on a copy cut short, which must fail |
| `make liberty-compare` | each port's worst slack on the Liberty view against flat timing of the routed block, by interface and corner |
| `make signoff` | GDS, views, the routed layout picture (`route.png`), the own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |

Tools: the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, and Rumur for the models. `build/` holds every generated file
and is never committed.
