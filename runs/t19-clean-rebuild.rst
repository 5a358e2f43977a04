Run t19: the whole flow again from a clean checkout
===================================================

Run t19 is ``make signoff FLOW_THREADS=14 THREADS=14 RECORD=1`` on a clean
checkout, on a new machine, from synthesis on. It takes what runs t16 to t18
left to change (``t16-final-signoff.rst``, ``t17-t18-gate-twins.rst``):

- the clock tree of 7c2b01f: clock gate twins over spread registers, and every
  gate balanced against the mean register clock;
- seven rows of cuts in every via stack from M5 to M8, in the core grid and
  over the macros (77f0ef1), against full stacks in the core and three rows
  over the macros in run t16;
- in the route stage, electrical repair with a 20% slew margin and 10% load
  margin, a second electrical repair after hold repair, and 15 ps of hold
  margin in place of 10 (77f0ef1).

Unlike run t16, whose placement came from run t11 with the grid swapped by a
script, every stage of t19 ran from ``make`` at fourteen threads.

Stage times::

    synthesis                      6 min
    floorplan to power grid        2 min
    global placement (3_1_gpl)    31 min, mostly the timing mode's
                                          single-thread repair_design
    scan stitch, repair, legalise 10 min
    clock tree (4_1_tree)         33 min
    tree repair (4_2_cts_repair)  23 min

Power grid
----------

A script of the run (not committed) listed the M6 and M7 shapes of every
supply via in ``2_6_pdn``: the M6 pads are 0.50 and 0.52 um tall (957 each),
under M6's maximum width of 0.64 um, where run t16's core stacks had pads as
tall as the 1.6 um M8 straps. The DRC deck has not run on the new grid.

Placement
---------

``3_place.rpt``: 93,878 cells without taps, cell area 13,276.7 um2, 57.9% of
the core with the macros, setup +2.5 ps at SS with ideal clocks. Scan: 16
chains of 848 or 847 flops. ``t19-place.png`` is its density map.

Clock tree and repair
---------------------

``4_1_tree_summary.rpt`` and ``4_cts_summary.rpt`` (placement parasitics),
against run t16's tree of the same stage::

    figure                          tree SS   tree FF   repaired SS  repaired FF  t16 repaired SS
    setup WNS (ps)                   -128.3     233.2          -0.8        233.2            -44.5
    setup TNS (ps)                -32,769.6       0.0          -1.6          0.0           -941.1
    hold WNS (ps)                     -75.3     -65.9         +23.0         +8.6            +11.2
    register clock min (ps)           357.7     226.0         358.1        226.3            369.8
    register clock max (ps)           464.6     297.0         464.6        297.0            544.8
    clock transition (ps)              89.5      78.3          89.5         78.3            164.5
    register clock spread (ps)        106.9      70.9         106.5         70.7            175.0

The 1,989 port registers lie from -16.7 to +38.3 ps of the mean register clock
at SS. The worst clock edge at SS is at the clock pin of a gate twin,
``clkgate_clone_27``.

Global route
------------

The stage split 24 clock drivers with slow edges and put 590 clock nets on the
trunk rule. The first global route ended without overflow in five minutes::

    M6              768008        149344           19.45%             0 /  0 /  0
    Total          3932650       1584663           40.30%             0 /  0 /  0

``5_1_grt_initial_summary.rpt`` (global-route estimates)::

    figure                               SS         FF
    setup WNS (ps)                    -66.6      246.5
    setup TNS (ps)                  -2877.3        0.0
    hold WNS (ps)                      -0.2       -7.7
    register clock spread (ps)        112.1       67.8
    clock transition (ps)             102.2       79.3

The electrical repair with its margin found 2,049 slew misses and inserted
2,194 buffers in 1,216 nets and resized 1,146 cells; setup then read -102.6 ps.
Setup repair brought it to -30.7 ps (3 endpoints, on the arbiter's candidates
and a write-buffer macro's data), and hold repair at a 15 ps margin left
+10.8 ps. The second electrical repair ended, but the incremental global route
after it was still in FastRoute's maze passes (``mazeRouteMSMD`` under
``updateDirtyRoutes``) 30 minutes later, and the stage was stopped. f180cc1
routes the whole design again after each repair in place of the incremental
route, in this stage and in the ECO stage, and the stage was started again
from ``4_cts``.

Second try of the route stage
-----------------------------

The stage started again from ``4_cts`` with f180cc1. Its first global route
and electrical repair repeated the first try's figures exactly (same setup,
hold, spread and the same 2,049 slew misses, 2,194 buffers). The full global
route after the repair was then still running after 15 minutes, against five
for the first route. Four stack samples of the router, taken minutes apart,
all stood in ``CalculatePartialSlack`` inside FastRoute's maze passes, that is
in OpenSTA's required times for the slack of the timing-critical nets, and the
log filled with EST-0026 (missing route to a pin), which the parasitic
estimate prints for the partly routed nets. The routes after a repair are now
not timing-driven (``-critical_nets_percentage 0``, in the route and ECO
stages); that form has not run yet. The run was stopped with the second try
still in that route, so run t19 has no global-routed database.

Third try of the route stage
----------------------------

The stage started again from ``4_cts`` with a151b65, whose routes after a
repair are not timing-driven, and ran 109 minutes (6,546 s) at fourteen
threads. The first route and the first electrical repair repeated the earlier
figures. Where the time went:

- the first electrical repair (2,049 slew misses, 2,194 buffers) took about 32
  minutes; stack samples found it in FastRoute's runs under
  ``updateDirtyRoutes``, the incremental update of the global-route
  parasitics after each repaired net;
- the full route after it ended in 3 minutes 18 seconds (GRT-0303) with no
  overflow: 41.65% of the capacity in use, 1,136,889 um of wire;
- on that route setup read -299.8 ps at SS (351 endpoints), against -102.6 ps
  on the first try's timing-driven incremental route: the arbiter's candidate
  paths lost their short routes. Setup repair (939 threshold swaps, 37
  upsizes, 17 buffers removed and 7 inserted) left -23.4 ps on 3 endpoints
  (``u_arbiter.candidate[1]``), against -30.7 ps on the first try;
- hold repair at a 15 ps margin (2,549 endpoints under it) added 1.0% of area
  and left +10.8 ps, again in FastRoute's incremental updates, about 30
  minutes;
- the second electrical repair found 693 slew misses and inserted 510 buffers
  in 370 nets;
- the last full route then overflowed by one track in 17 gcells (M2 7, M4 1,
  M6 8, M7 1; 43.26% in use, 1,176,627 um), the router advised less reserve
  (GRT-0704) and stopped the stage (GRT-0116). Every one of the 17 gcells lies
  within x 6.3 to 10.3 um and y 0 to 19.4 um, at the west edge beside
  ``u_port3``'s write skid buffer and the ``axi3`` write-data pins.

Nothing of that stage was saved. 1f73820 splits the stage: ``grt_repair.tcl``
does the trunk rule, the routes and the repairs and saves ``5_1_repair``
before the last route; ``global_route.tcl`` draws that route and repairs
antennas. If the last route overflows at the stage's capacities it is drawn
once more with 0.40 of reserve on M2 and 0.16 on M4 and M5, in place of 0.45
and 0.2; overflow after that stops the stage.

Fourth try of the route stage
-----------------------------

``make groute`` with 1f73820, from ``4_cts`` at fourteen threads. The first
route and the first electrical repair repeated the third try's figures, but
the route after that repair did not: 1,638,377 of capacity in use and
1,137,627 um of wire, against 1,637,962 and 1,136,889 um, and setup before
the setup repair read -313.8 ps on 342 endpoints, against -299.8 ps on 351.
The stages before this one repeated exactly at fourteen threads; this route
did not, so the stage's later figures are its own.

Supply drop of the seven-row stacks, flow estimate
--------------------------------------------------

A scratch script (not committed) ran the flow's ``analyze_power_grid`` on
``4_cts`` at the slow corner, with placement parasitics and the power of the
flow's default activity, as ``flow/finish.tcl`` does on the final database:
VDD 2.35% (14.8 mV), VSS 2.29% (14.4 mV). On run t16's three-row macro stacks
the same analysis of the final database read 3.93% and 2.76%, and sign-off
read 4.53% and 3.16%. Sign-off has not read the new grid.

The repair stage (``5_1_repair``) took 107 minutes (6,439 s). Setup repair
(986 threshold swaps, 31 upsizes, 20 buffers removed, 12 inserted, one clone)
left -12.2 ps on 5 endpoints (``u_arbiter.candidate[3]``); hold repair at the
15 ps margin (2,529 endpoints under it) added 1.0% of area and left +5.5 ps
within the margin; the second electrical repair found 702 slew misses and
inserted 538 buffers in 390 nets.

``global_route.tcl`` took 22 minutes (1,349 s). Its route at the stage's
capacities overflowed by 139 tracks in 97 gcells (M2 39, M4 26, M6 74), every
one within x 6.3 to 12.5 um and y 0 to 22.2 um of the core's south-west corner,
as on the third try. Drawn again with 0.40 of reserve on M2 and 0.16 on M4 and
M5, it routed in 2 minutes 36 seconds with no overflow::

    M2              488012        266545           54.62%             0 /  0 /  0
    M3              738078        514682           69.73%             0 /  0 /  0
    M4              758526        235942           31.11%             0 /  0 /  0
    M5              768973        389678           50.68%             0 /  0 /  0
    M6              768008        150846           19.64%             0 /  0 /  0
    M7              601960        122863           20.41%             0 /  0 /  0
    Total          4123557       1680556           40.76%             0 /  0 /  0

1,165,329 um of wire; antenna check clean. ``5_1_grt_summary.rpt``
(global-route estimates)::

    figure                               SS         FF
    setup WNS (ps)                    -65.1      248.7
    setup TNS (ps)                   -343.0        0.0
    hold WNS (ps)                      -1.1       -7.7
    hold TNS (ps)                      -1.1      -18.1
    register clock spread (ps)        111.8       67.4
    clock transition (ps)             102.3       52.5

Setup lost 53 ps from the repair's -12.2 ps to the last route: that route is
drawn afresh and not timing-driven, so the nets that the repair judged on the
route before it took other ways. The worst path runs from
``u_flit_out.credit_in`` through 36 cells, three of them buffers that the
electrical repair put on long wires, to ``u_arbiter.candidate[1]``. Hold at
FF is -7.7 ps on the estimates. The ECO stage repairs both on the extracted
wires.

The south-west corner is where the ``axi3`` port's pins enter on M4 and the
south edge's sideband pins on M5, beside ``u_port3``'s skid buffers; the route
before the hold and second electrical repairs had no overflow there, so the
repairs of this stage add to a corner that was already full. A scratch
script (not committed) summed the cells whose origin lies within 13 um of the
west edge and 23 um of the south edge (299 um2 with the strip outside the
core): 175.5 um2 in ``3_place``, 259.6 um2 in ``4_cts`` and 263.5 um2 in
``5_1_grt``. The tree's repair put 566 hold buffers there, which drive
``u_port3.u_w_skid.main_data`` data inputs (133 loads), the scan inputs of
``u_w_skid.spare_data`` and ``main_data`` (68 and 41), ``u_aw_skid`` and the
input buffers of the ``axi3`` pins. Less reserve on M2 and M4 gives the detailed router less room there; whether
it routes clean is the detailed route's answer.

Detailed route
--------------

``make route`` started from ``5_1_grt`` with fourteen threads. Pin access took
10.3 minutes. The router's passes, against run t16's::

    pass  t19 violations  t16 violations  t19 elapsed (min)
    0     43,912          37,770          23.2
    1     13,258           7,018          27.2
    2     11,930           5,317          24.1
    3      4,146             238          15.2
    4      3,030              10           8.8

After pass 2 (``5_2_route.log``)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    369      0    354      0     62      0     65      0
    EOL                  0    409      0    235      0    352      0     97      0     27      0      8
    Metal Spacing      161    197      0    997      0    278      0     80      0    278      0     46
    Recheck             15    255      0    160      0     22      0      6      0      1      0      0
    Rect Only            0      0      0      0      0      0      0      0      0     84      0     62
    Short                0    637     38    395      5    657     19    129      2    161      5     14
    eolKeepOut           0   2016      0    764      0   1778      0    510      0    150      0     30

The route was stopped in pass 5, 110 minutes in, so run t19 has no
detailed-routed database. Its passes fell more slowly than run t16's, which
was clean after pass 7: after pass 2 it had more than twice the violations, most of them end-of-line
keep-outs and shorts on M2 and M4, with 146 "Rect Only" markers on M6 and M7,
where only the clock trunks' wider wires run. Where the violations stand has
not been mapped: no DRC report had been written when the route was stopped.
The less reserve on M2 and M4 that the last global route took is one
candidate cause, the south-west corner another.

Detailed route, second try
--------------------------

``make route`` again from the same ``5_1_grt``, at fourteen threads, with
``QRB_DROUTE_END_ITER=14`` so that the router stops after its fourteenth pass
whatever is left. Its first five passes repeated the first try's counts
exactly. The passes, with each pass's elapsed time and the threads that the
router kept busy (its CPU time over elapsed time)::

    pass  violations  elapsed (min)  busy threads
    0     43,912      17.9           12.5
    1     13,258      26.1           12.6
    2     11,930      28.2           11.6
    3      4,146      19.8           10.7
    4      3,030      12.0            6.7
    5      2,685      11.2            4.7
    6      2,178       8.9            4.7
    7      1,983      11.1            3.5
    8      1,837      15.6            2.7
    9      1,679      17.9            2.1
    10     1,214      17.9            1.6
    11     1,101      22.6            1.3
    12       938      26.0            1.3
    13       917      34.1            1.2

After the fourteenth pass (``5_2_route.log``)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     42      0     27      0      3      0      3      0
    EOL                 29      0     22      0     35      0      8      0      2      0      1
    Metal Spacing       26      0     33      0     16      0      5      0      4      0      2
    Rect Only            0      0      0      0      0      0      0      0      0      0      8
    Short               91      6     48      0     62      1     11      1      7      0      0
    eolKeepOut          93      0     81      0    189      0     42      0     16      0      3

Where the violations stand
~~~~~~~~~~~~~~~~~~~~~~~~~~

The router wrote its report after the tenth pass (``-drc_report_iter_step
10``). A scratch script (not committed) binned its 1,214 markers by place:
1,069 of them lie in one patch of 8 by 17 um, x 5.3 to 13.4 um and y 3.2 to
19.9 um from the core's south-west corner, and 70 more in a patch of 3.3 by
2.4 um at x 6.6 to 9.9 um, y 185.3 to 187.7 um, by the north-west corner; the
other 75 are spread over the die. The south-west patch is where the last
global route overflowed at the stage's capacities and where the tree's hold
repair had put 566 buffers beside ``u_port3``'s skid buffers and the ``axi3``
pins (above). That is also why the later passes took longer while their counts
fell: each pass waits for the few workers whose boxes cover the patch, so from
the eighth pass on fewer than three of the fourteen threads were busy.

The router's final report (``5_2_route_drc.rpt``, written after its
post-processing) holds 780 markers: 736 in the south-west patch (x 2.8 to
13.9 um, y 3.2 to 20.3 um), 29 in the north-west one and 15 elsewhere. The
antenna check found no violation, and the stage saved ``5_2_route`` 5 hours
8 minutes after it started.

Timing on the flow's extraction of ``5_2_route`` (``5_2_route_summary.rpt``;
the router's shorts are extracted as drawn)::

    figure                               SS         FF
    setup WNS (ps)                    -60.4      260.5
    setup TNS (ps)                   -381.0        0.0
    hold WNS (ps)                       5.8       -6.6
    hold TNS (ps)                       0.0      -15.4
    register clock spread (ps)        138.5       93.4
    clock transition (ps)             117.9      126.4

The worst setup path runs from ``u_flit_out.d2d_flit_valid`` to
``u_arbiter.candidate[1]``, as on the global-route estimates (-65.1 ps). The
slowest clock edge at both corners is on
``clkbuf_5_8__f_u_port3.u_w_skid.spare_clk``, a leaf buffer of the same
south-west corner.

So the route does not fail for lack of tracks over the die, but for cells
crowded into one corner. The next route needs that corner thinned before the
tree's repair fills it: the AXI inputs' hold there comes from registers that the
tree clocks later than the port's reference clock, and from scan inputs of
registers that sit side by side with their chain neighbours.

Finish, views and sign-off by groups
------------------------------------

``make finish gds views FINISH_FROM=5_2_route`` took ``5_2_route`` to fill,
``6_final``, the GDS and the hand-off views without the ECO stage (finish 548
s, GDS 27 s). The flow's drop analysis of ``6_final`` reads 16.8 mV on VDD
(2.67% of 0.63 V) and 16.1 mV on VSS (2.56%). The layout picture is
``t19-route.png`` (``flow/image.tcl``, reduced to 16 colours with ImageMagick).

There was no time left for one whole sign-off run, so ``signoff run`` ran in
five ``--only`` groups side by side, each with its own ``--out``, on this
database; no verdict and no ``runs/signoff.csv`` came of them::

    lock design bench coverage mutants    PASS (29 of 30 and 20 of 20 mutants)
    size structure crossings equiv
    gatesim rtl                           PASS; frozen N/A
    placement grid macros power           PASS; antenna N/A (the kit has no
                                          antenna rules)
    ir                                    the pending row qrb:ir has nothing
                                          under it: the drop is within 3%
    routing                               FAIL, 27 of 31 items: the router's
                                          markers (Cut Short, CutSpacingTable,
                                          EolKeepOut, SpacingEndOfLine ...),
                                          nearly all at x 6 to 14, y 7 to 23 um
    lvs (traced)                          FAIL: 75 shorts, the router's
    drc                                   1 marker, V1.S.2 at (19.71, 138.07);
                                          M6.W.2 and V7.M7.EN.1 gone
    corners parasitics sdc constrained
    exceptions                            PASS
    slack                                 setup -60.4 ps func SS (29 of 28,346
                                          endpoints, -381 ps), hold -3.7 ps FF
                                          func and shift (3 endpoints, axi1_awaddr)
    clocks                                port skew 64.0 ps at SS against
                                          58.8 (u_port3.u_w_skid.spare_data[1]),
                                          1 of 2,018 port registers
    electrical                            slew over 90 ps: 800 pins at SS
                                          (268.4 ps), 167 at TT, 71 at FF

Own checks on ``6_final``: ``scan_shift`` PASS (16 chains, 847 to 848 flops),
``reset_x`` PASS (22 outputs), ``vt_hold`` PASS (hold buffers 7.18% of cell
area, SLVT 3.00% of cells, aspect 1.500, utilization 51.98%),
``check-derates`` PASS (36 of 36). ``clock-layers`` FAIL: 142 clock faults,
50 nets with wire off M6 and M7 beyond pin access, clock transition 117.9 ps
at SS (95 pins over 60 ps) and 126.4 ps at FF (43 pins).
``clock-layers-selftest`` FAIL: building its bad case stopped on a SPEF
syntax error (STA-1670) in the case's own extraction, so the report's
failure on a bad input was not seen on this database; not yet looked into.
