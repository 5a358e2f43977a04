Run t28: the bucket select from a register
==========================================

Run t28 takes the RTL of de44a61 through the flow of de7bab5 at eight threads,
from synthesis to the detailed route (``build/flow28``), then through the ECO
stage of 439d521, finish, GDS, views, the own checks and the whole sign-off run
(``make signoff`` with ``RECORD=1``, run stage by stage in the same folder).
Synthesis ran without the ``--no-implicit-memories`` setting of 63af55e, which
came later.

Cause and fix
-------------

Run t27 (f310bd1) ended its detailed route at -139.4 ps of setup at SS, on 311
endpoints. Every worst path started at ``u_window2.slot_command[129]``, slot
1's source bit, and spent 313 ps from the flop's output through the 5-to-32
bucket decode (three buffers and an OR5 at 58 ps of slew) before it reached
the bucket select, the level compare and ``u_arbiter.candidate``. The decode
depends only on the slot's command, which is written once at the fill.

Each window slot now keeps its bucket as a one-hot word of 32 bits beside the
command, decoded on the fill path and written at the same gated edge, and
``qrb_bucket`` selects with it directly. The fill path into the slot had 521 ps
or more of slack at SS on run t27's final database, so it can carry the
decode. The bench (lock, design, bench) passes on de44a61, and nothing else in
the RTL changed.

At the last global route the worst paths ran from the bucket registers
(``u_bucket.level[1][170]``, -44.1 ps) into ``u_arbiter.candidate``, whose
clock arrived 93 ps before the launching flop's on the derated paths (442.5
against 349.4 ps). The candidate registers launch paths with 132 ps to spare.
So the ECO stage first gives such registers a later clock (``useful_skew`` in
``flow/backend.tcl``): a register that misses setup as the capturing end,
launches with 45 ps more than it misses and has over 40 ps of hold at its data
pin at FF moves, with the others of its leaf net that qualify, behind a
BUFx4f of its own; each leaf keeps at least one register, so no clock net
climbs above the leaf level. On the last global route's estimates the step
took setup from -44.1 to -13.1 ps with 10 buffers. The same step ahead of the
route stage's setup repair (run t29) made things worse and was taken out of
that stage (cd0e886).

Stages
------

==================  ========  ========================  ========================
stage               time (s)  t28 (de44a61)             t27 (f310bd1)
==================  ========  ========================  ========================
global placement    863
placement repair    127       setup -0.2 ps (ideal)     +1.1 ps (ideal)
clock tree          1,069
tree repair         543       setup -2.5 ps (TNS        -29.0 ps (TNS -362.5),
                              -2.5), hold +27.8 SS and  hold +23.8 SS and +8.4
                              +9.9 FF                   FF
route stage         1,045     first route: -28.9 ps     -104.7 ps (TNS -8,514.7)
                              (TNS -1,783.0)
last global route   499       no overflow; setup        no overflow; setup -98.0
                              -44.1 ps (TNS -137.4),    ps (TNS -1,298.9), hold
                              hold +8.2 SS and -9.2 FF  -17.8 SS and -24.0 FF
detailed route      3,701     0 violations; setup       0 violations after 29
                              -41.7 ps (TNS -242.3),    passes; setup -139.4 ps
                              hold +4.9 SS and -11.5 FF
ECO (439d521)       4,558     0 violations; setup       not finished
                              -6.6 ps (TNS -6.6), hold
                              +24.5 SS and +4.5 FF
finish              about 360 setup -6.6 ps, hold +4.5  -139.4 ps, hold -16.0 FF
                              FF
==================  ========  ========================  ========================

Figures are the flow's reports (``reports/*_summary.rpt``), on global-route
estimates up to the last global route and on extracted wires from the
detailed route on, setup at SS and hold at FF. At ``6_final`` the register
clock spread is 89.6 ps at SS and 60.5 ps at FF (73.9 and 53.7 before the
ECO, whose useful skew adds to it), and the clock transition 98.2 ps at SS.

The ECO stage: useful skew judged 24 failing endpoints and added 11 buffers,
then 3 more; the electrical repair inserted 64 buffers and resized 20 cells;
setup repair resized 11 cells and ended at +0.4 ps on its estimates; hold
repair inserted 13 buffers. 543 nets changed, and the whole block was routed
again along its guides (about 60 minutes, 0 violations).

The grant loop after the ECO: the worst path into ``u_arbiter.candidate`` has
+4.5 ps at SS on the final database's extracted wires (flow timing, from
``u_bucket.level[0][207]``); none of sign-off's five worst setup paths at any
corner ends there (``t28-timing-excerpt.rst``).

Whole sign-off run
------------------

``signoff run signoff/qrb.toml`` (signoff 1.6d, both modes, every corner,
``--record``) on ``6_final``:

    SIGNOFF FAIL qrb (not signed off): 23 passed; failed: rtl, drc, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -6.6 ps at SS in func on 3 of 29,634 endpoints (-7.9 ps in
  all), worst ``u_port0.u_w_skid.spare_valid`` to the write buffer's macro
  ``u_wbuf.u_bank1_mem2`` (typical-only macro model, an estimate); the next is
  -1.3 ps, ``axi1_wvalid`` to port 1's W skid. Hold passes at every corner
  (+5.3 ps at worst).
- electrical: 44 pins over the 90 ps data slew at SS (worst 107.8 ps), in func
  and shift; TT and FF pass.
- rtl: the one failing item is the pending row ``qrb:rtl``, under which nothing
  failed any more: the netlist and the RTL now match. The row was removed
  after this run.
- drc: one V1.S.2 marker at (118.97, 44.38) um, in the 59 of 294 windows that
  the deck sampled.
- clocks: clock slew 73.4 ps at TT at ``u_tag_table.entry[1756]/CLK``, 7 of
  14,166 clock pins over 60 ps; port skew passes.
- record: ``runs/signoff.csv`` written from this run.
- passed: lock, placement, size, structure, design, grid, equiv, macros, lvs,
  crossings, power (98.4 mW, estimate), bench, parasitics, corners, ir,
  coverage, gatesim, routing, mutants (29 of 30; ``u_cfg.load`` survives),
  constrained, sdc, exceptions, goals.

The pending rows ``qrb:drc`` and ``qrb:clocks`` were added after the run for
the drc and clocks misses.

Own checks on ``6_final``: ``scan_shift``, ``reset_x``, ``vt_hold`` (hold
buffers 3.94% of cell area, SLVT 2.11% of cells, die 1.5, utilization 52.78%),
``check_derates``, ``scan_enable`` and ``beat_stream`` (40 of 40 loads, every
cycle with a write beat) pass. ``clock_layers`` fails with 38 faults (trunk
wire beyond pin access off M6 and M7, and the clock transition: 98.2 ps at SS,
56 pins over 60 ps; 70.5 ps at FF, 15 pins). Its self-test fails on this
database: the bad case's damaged net is not where the worst SS transition lies
(``clkbuf_edge_26/A``), so the self-test's third condition is not met; the
report itself still failed the bad case.

Views and Liberty comparison
----------------------------

``make views`` wrote and read back every view. ``make liberty-compare`` fails:
with ``scan_en`` held at 0 on both sides (6d18ef8), no port is timed on one
side only, but the model's port slack differs from flat timing on every
interface, at SS by up to +470 ps (outputs, setup; ``d2d_ready`` +469.6),
about -216 ps (outputs, hold), -234 ps (inputs, setup) and +437 ps (inputs,
hold). The target stops at the first corner that fails, so FF was not compared
on these views; on the views of the detailed route before the ECO, finished
at four threads in a folder of its own, FF read about +275, -150, -155 and
+265 ps. The differences are of the order of the clock's insertion delay, but
the cause is not traced.

Second ECO round
----------------

The ECO stage ran once more with the first round's ``5_3_eco`` as its input
(``build/flow28e2``, whose ``5_2_route`` links to it): useful skew added 1
buffer, hold repair 5, 112 nets changed, 0 violations after the route, and the
flow's report reads setup -1.1 ps and hold +5.2 ps at FF (4,036 s). It was
not finished or signed off.

Not run or not met
------------------

- Setup (-6.6 ps, 3 endpoints), 44 slew pins at SS, one DRC marker and the
  clock slew at TT (sign-off), and the clock transition and trunk faults of
  the clock-layer report, are open.
- The liberty comparison fails, as above.
- ``runs/t28-route.png`` shows the final database; ``runs/t28-place.png`` the
  placement density of ``3_place``.
