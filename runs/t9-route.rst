Run t9: routing of the t8b tree
================================

The tree of run t8b (placement of a52af9e, ``flow/cts.tcl`` of 1a7c652) was
repaired by ``flow/cts_repair.tcl`` (repair_design first, then setup and hold)
and routed by the scripts of 9b4fbbb: global route and its repairs with eight
threads, detailed route with fourteen.

Repair after the tree
---------------------

``4_cts_summary.rpt`` (placement parasitics)::

    figure                               SS         FF
    setup WNS (ps)                    -81.7      253.3
    setup TNS (ps)                   -455.9        0.0
    hold WNS (ps)                      -3.3       -0.7
    register clock spread (ps)        109.8       84.4
    clock transition (ps)             130.9      134.0

The worst setup paths all end at the flags of the AXI input registers
(``axi0_awlen[1] -> u_port0.u_aw_skid.main_flags[1]`` -81.7 ps). The rest of
the block was within 10 ps.

Global route
------------

``flow/global_route.tcl`` first gave 33 clock buffers with slow edges a twin,
then put 563 clock nets above the leaf level on the trunk rule (753 in run t7).

A three-iteration trial global route of the repaired tree, with the committed
layer reserves of the time (M6 at 0.2), left 282 overflows: 196 on M6 and 72
on M7, all in gcells over bank 0 (x 76.5 to 84.9 um), where the macros block
M2 and M4 and every net crossing the column west to east takes M6. M6 was 22%
used over the block. With no reserve on M6 the same trial left 67, and the
committed stage (9b4fbbb) ended with no overflow after 30 extra iterations, in
which the router took the trunk rule off 26 clock nets (window slot and port
list gates, five leaf buffers, six of the new twins). Those 26 nets keep the
M6 and M7 range but not the double width and spacing.

Figures of ``5_1_grt`` (global-route parasitics)::

    figure                               SS         FF
    setup WNS (ps)                    -17.6      282.7
    setup TNS (ps)                    -34.9        0.0
    hold WNS (ps)                      13.0        0.6
    register clock min (ps)           342.6      202.3
    register clock max (ps)           476.8      280.6
    macro clock min (ps)              324.7      191.5
    macro clock max (ps)              425.9      252.0
    clock transition (ps)             163.9      162.5
    register clock spread (ps)        134.2       78.2

Before its repairs the stage read -87.2 ps setup and -84.4 ps hold at SS.
Hold repair reported -44.8 ps on the AXI input register
``u_port2.u_aw_skid.main_data[64]`` as its worst for several hundred passes;
the stage's final report, on the estimates after the incremental route, shows
hold met at both corners. Which of the two sign-off agrees with is not known
until it runs on extracted wires. Antenna check: no violation. The stage took
63 minutes.

The worst clock edge (163.9 ps) is the leaf net
``clknet_4_8__leaf_u_window2.g_slot[3].u_slot_gate.gclk``: a BUFx24 that
clocks five window registers from x 39.7 to 87.3 um, across bank 0, since the
placer put some of the slot's command bits beside the flit register east of
the bank. The tree's clusters are 40 um wide at most, but this one's sinks are
48 um apart.

Detailed route
--------------

``flow/detail_route.tcl`` of 9b4fbbb started on ``5_1_grt`` with fourteen
threads. Pin access took 10.7 minutes. The router's passes, as its log
printed them:

=========== ========================= ========================
pass        violations at its end     elapsed (minutes)
=========== ========================= ========================
0           32,125                    about 25
1           8,532                     34.8
2           6,488                     28.2
3           still running
=========== ========================= ========================

The run was stopped while pass 3 ran, so no routed
database, DRC report, antenna repair or extracted timing exists yet. The
violations fell by only a quarter in pass 2, which points at a crowded
region; the router writes its first DRC report at pass 10, so where they lie
was not seen. At this pace the route needs several more hours, so the next run should
judge the crowding from ``5_1_grt``'s congestion map before it starts. The next
run starts again from ``5_1_grt``, which the flow rebuilds from the committed
scripts.
