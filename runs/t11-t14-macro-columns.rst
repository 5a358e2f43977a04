Runs t11, t13 and t14: the frozen RTL, and gaps in the macro columns
====================================================================

Run t11 places the RTL of 32f02d6 (RTL freeze, AR and AW pin registers) on the
committed floorplan, with abutted macro columns. Run t13 places the same
synthesis with 8.64 um between the macros of every column, the gaps blocked
for placement and their rows cut (5135516 and 19ceef4). Run t14 keeps the gaps
but lets cells into them. None of them has a clock tree yet. Runs t11 and t13
placed with the flow of their commits; t11's global placement ran with three
threads and t13's with twelve, so neither repeats exactly at the Makefile's
eight.

Synthesis and placement
-----------------------

The pin registers and the larger age matrices add 2,350 cells: 79,313
synthesized cells against 76,963 for a52af9e. At 52% starting utilization the
core grew to 136.08 x 204.12 um.

=============================== ================= =================
figure (``3_place.rpt``)        t11, abutted      t13, gaps blocked
=============================== ================= =================
cells without taps              93,898            94,375
cell area (um2)                 13,278.9          13,344.9
utilization                     57.9%             58.2%
setup before repair at SS (ps)  -125.9            -155.2
setup after placement (ps)      +2.0              +0.7
worst hold, ideal clocks (ps)   -16.7             -16.5
=============================== ================= =================

On the placement of t11 the AXI inputs now reach their first flops with
+338 ps of slack at SS (ideal clocks, placement parasitics), and the request
checks' flags are flop to flop with +386 ps. On the placement of t8, with the
checks on the pins, the same flags had +8.6 ps.

The first try of t13 blocked the gaps only. The tap inserter then put 65 taps
inside the blockages, and the legalization after global placement stopped on
its placed-in-rows check (DPL-0033). Cutting the rows across the gaps as well
left 2,272 rows, none shorter than 18 um, and no tap in a gap.

Trial global route
------------------

``make congestion`` routes the placed database globally for three iterations,
with the routing stage's reserves but 0.2 on M6, and lets overflow stand::

    t11, abutted columns
    M6              583350         93636           16.05%             3 /  0 / 146
    Total          3748777       1337825           35.69%             3 /  0 / 146
    flow: 119 congested gcells over a macro column

    t13, gaps blocked
    M4              687156        198717           28.92%             1 /  0 / 37
    M6              583662         88613           15.18%             6 /  0 / 405
    Total          3753061       1419492           37.82%             8 /  1 / 445
    flow: 232 congested gcells over a macro column

On t11 all congested gcells lie over the macro columns, 65 over the command
column and 54 over the banks. The gaps of t13 eased the command column (25)
but bank 0 got much worse (160), and the wire length grew from 940 to 991 mm.

We counted the nets that cross bank 0 west to east within its height, by the
registers at their ends. Of 1,216 such nets on t13, most join the centre's
logic on the west (bucket levels, window slot commands, rate and depth
registers) to registers that the placer put east of the bank: the urgency
sums, the configuration's latency targets, the tag table and the arbiter's
over-weight flags. The centre between the command column and bank 0 is 38 um
wide, and its logic spills into the channel and the east band. The blocked
gaps took about 750 um2 from placement, so more of it spilled, and the gaps'
new tracks did not make up for the extra crossings.

So the gaps are not kept: 02705ba puts the abutted columns back. The cause to
work on is the spill of the centre's logic across bank 0, for example with a
region that keeps those registers west of it, or with the banks further east.

Run t14 kept the gaps of t13 but neither blocked them nor cut their rows, so
that no placement area was lost (its global placement ran with six threads).
The same trial route, run on the stitched placement before repair of t14 and
of t11 for a like comparison (``make congestion CONGESTION_STAGE=3_2_scan``)::

    t14, gaps open to cells
    M6              583201         81651           14.00%             6 /  0 / 264
    Total          3749196       1383373           36.90%             7 /  0 / 266
    flow: 125 congested gcells over a macro column

    t11, abutted columns
    M6              583350         93518           16.03%             2 /  0 / 73
    Total          3748313       1328023           35.43%             2 /  0 / 73
    flow: 65 congested gcells over a macro column

Open gaps were worse too, with 968 mm of wire against 934. Run t14 was stopped
during its repair, since the trial had answered the question.

What was not run
----------------

No clock tree, global route with repair or detailed route on any of the
three. The trial route ignores the clock tree and its trunk rule, which run
t9 showed take M6 over the banks too.
