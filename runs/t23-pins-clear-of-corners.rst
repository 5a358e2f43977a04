Run t23: AXI pins clear of the west corners
===========================================

Run t23 is run t21's synthesis (``1_synth`` of 32f02d6) taken from the
floorplan onwards at fourteen threads with the pin plan of c82bef6 (AXI pins
20 um short of both west core corners) and the route stage of a5841f4 (repairs
on placement estimates, trunk rule off the clock nets west of the command
column in the last route). Everything else is run t21's flow.

Placement and tree
------------------

==========================================  ==============  ==============
figure                                      t21             t23
==========================================  ==============  ==============
cells after placement (without taps)        93,878          93,559
cell area after placement (um2)             13,276.7        13,241.9
port registers from the mean at SS (ps)     -16.7 to +38.3  -24.9 to +28.2
``u_port3.u_w_skid`` sinks at SS (ps)       +36             +19
clock spread, ``4_cts`` SS/FF (ps)          106.5 / 70.7    69.4 / 53.8
clock transition, ``4_cts`` SS/FF (ps)      89.5 / 78.3     91.5 / 88.3
setup WNS / TNS, ``4_cts`` SS (ps)          -2.6 / -5.0     -39.8 / -45.2
hold WNS, ``4_cts`` FF (ps)                 +7.8            +9.6
hold buffers after the tree's repair        9,467           9,506
==========================================  ==============  ==============

The worst setup path after the tree's repair runs from
``u_tag_table.done_source[15]`` to ``u_urgency.pending_rise``, captured 73 ps
before the mean register clock; three endpoints fail. The route stage's setup
repair takes it on.

Hold buffers within 30 um of the west edge, by 20 um bands from the south
(scratch count on ``4_cts``):

==============  =====  =====
band (y, um)    t21    t23
==============  =====  =====
0 to 20         628    391
20 to 40        471    644
140 to 160      387    537
160 to 180      425    589
180 to 200      662    562
200 to 205      221    102
==============  =====  =====

The buffers follow the pins inwards, away from the two corners, where they
can spread both ways.

Route stage
-----------

==========================================  ==============  ==============
first route, estimates (5 passes)           t21b            t23
==========================================  ==============  ==============
overflow, first route (tracks)              18              0
overflow, after the electrical repair       197             26
==========================================  ==============  ==============

The 26 tracks after the electrical repair lie at x 10 to 20 um, y 150 to
190 um, beside the command column's north end. On the first route's
estimates setup read -75.6 ps at SS and hold -5.2 ps at FF. The electrical
repair found 1,911 slew misses (1,651 in run t21b) and inserted 1,425
buffers, setup repair ended at +0.1 ps on the estimates (511 endpoints), hold
repair inserted 2,693 buffers, and the second electrical repair 385 buffers
on 308 nets. The stage took 38 minutes.

The last route took the trunk rule off 236 of the 630 clock nets that carry
it (those with a pin west of x 26.03 um) and ran its 30 passes once, at the
stage's reserve, without a round of GRT-0273 after it::

    M2              488369        248560           50.90%             2 /  0 / 18
    M4              758526        285490           37.64%             3 /  0 / 44
    M6              768008        199787           26.01%             3 /  0 / 63
    Total          4123914       1870690           45.36%             8 /  1 / 128

The 111 tracks of its congestion report lie at x 10 to 20 um, y 150 to
190 um, by the column's north end. Drawn again with M2 at 0.30, M3 at 0.25,
M4-M5 at 0.08 and M7 at 0.10, it routed with no overflow (38.72% of the
capacity). The same stage on run t21b's database left 1,022 and then 96
tracks. No antenna violation.

``5_1_grt_summary.rpt`` (global-route estimates)::

    figure                               SS         FF
    setup WNS (ps)                    -33.5      267.7
    setup TNS (ps)                   -683.8        0.0
    hold WNS (ps)                      14.0       -4.3
    hold TNS (ps)                       0.0       -6.0
    clock transition (ps)              96.9       85.5
    register clock spread (ps)         84.3       53.0

The 20 failing setup endpoints run from ``u_port0.fill_slot`` to the write
buffer's east bank (``u_wbuf.u_bank1_mem0``), whose 50 ps setup rests on the
macro's typical-only model, so these paths are estimates.

Detailed route
--------------

``make route`` with ``QRB_DROUTE_END_ITER=2`` started at once on
``5_1_grt``, at fourteen threads. The cap stopped the router after its third
pass (passes 0 to 2), 67 minutes in::

    pass  violations  elapsed (min)
    0     56,196      19.6
    1     22,632      about 24
    2     21,807      20.7

against 43,912, 13,258 and 11,930 for run t19's first three passes. The
router's report after pass 2 (``5_2_route_drc.rpt``), binned by 20 um:

=======================================  =======
place (um)                               markers
=======================================  =======
west band, x 0 to 20, y 140 to 205       6,319
west band, x 0 to 20, rest               4,072
east band, x 120 to 137, y 120 to 205    6,443
x 80 to 100, y 20 to 60                  1,331
elsewhere                                3,642
=======================================  =======

So the router meets two crowded strips, not one corner. The west band's
markers sit by the command column's north end, where the last route needed
the smaller reserve. The east band holds the flit output buffers, whose bins
the hot-spot pass reported at 93 to 95% full, and its markers come out as
many as the west band's. Most markers are end-of-line keep-outs and shorts on
M2 and M3. The smaller reserve that the last route took everywhere leaves
the detailed router less room than run t19 had, which is one candidate cause
of the slower fall; the full east band is the other.

The session ended before the stage's antenna check, extraction and report, so
there is no ``5_2_route`` of this run.

Next: route the last global route at the stage's reserve everywhere but the
west band by the column's north end (a region adjustment there), thin the
east band's flit buffers before the route stage, and let the router run its
passes to the end.

Stage times
-----------

======================  ========
stage                   seconds
======================  ========
floorplan to grid       142
global placement        1,903
scan, resize, legalise  304
clock tree              1,769
tree repair             1,450
route stage repairs     2,308
last global route       1,102
detailed route, capped  about 4,300
======================  ========
