Runs t15 and t16: M6 over the macro columns
===========================================

Run t10 stalled in detailed route with 512 of its 672 violations on M6 over the
macro columns (``t10-route-stall.rst``). Runs t11 to t14 read that as too many
nets crossing bank 0, because the centre's logic spills east of it. Run t15
tried more room for the centre; run t16 takes a second cause, which t15's data
showed: the supply via stacks over the macros.

Run t15: bank 1 at the east edge of the core
--------------------------------------------

Run t15 placed the synthesis and floorplan of run t11 (RTL of 32f02d6) with
bank 1 flush with the east edge of the core and bank 0 moved east with it, so
that the centre between the command column and bank 0 grew from 38 to 60 um.
The ``d2d_*`` pins went north and south of bank 1. Global placement ran with
twelve threads. The flow of that trial was not committed.

Placement (``3_place.rpt``): 93,380 cells, 13,164.8 um2, 57.5%, setup +0.8 ps
at SS with ideal clocks, hold -14.2 ps.

The trial global route on the stitched placement (``make congestion
CONGESTION_STAGE=3_2_scan``), against run t11 at the same stage::

    t15, bank 1 at the east edge
    M6              582971         74328           12.75%             3 /  0 / 134
    Total          3743205       1308443           34.96%             3 /  0 / 134
    flow: 113 congested gcells over a macro column

    t11, committed floorplan
    M6              583350         93518           16.03%             2 /  0 / 73
    Total          3748313       1328023           35.43%             2 /  0 / 73
    flow: 65 congested gcells over a macro column

Wire length fell from 934 to 922 mm, and the nets that cross bank 0 with
every pin within its height fell from 572 to 396. Yet the congested gcells
over bank 0 rose from 12 to 57, and over the command column from 47 to 56.
So the count of crossing nets alone does not explain where the router
overflows. The moved banks were not kept.

The congestion report of t15 shows gcells over the macros with an M6 capacity
of 0 or 1, at x 99.75 to 100.32 um over bank 0 and 27.36 to 27.93 um over the
command column. Those are the x positions of the macro grid's M5 straps. At
each crossing of an M5 strap and an M8 strap of the same net, ``pdngen`` stacks
vias from M5 to M8. With the full overlap of the 0.12 um strap and the 1.6 um
M8 strap, each stack has 20 rows of cuts and blocks M6 over 1.6 um of height.
The M8 straps of both nets take 3.2 um of every 10.8 um, so across each
column about 30% of the M6 tracks meet a stack.

The global router does not see them. Deleting the 354 stacks over the macros
from the stitched placements of t11 and t15 left M6's resource exactly as it
was (583,350 and 582,971), and the three-iteration trial overflows moved by
noise only (138 and 171). The global route of run t9 filled M6 over bank 0
with no reserve (``t9-route.rst``) on tracks that the detailed router then
found blocked.

Run t16: stacks of three rows over the macros
---------------------------------------------

0d91a22 gives the macro grid's connection from M5 to M8 ``-max_rows 3``. Each
stack over a macro is then 0.21 um tall, and closes 0.42 um of every 10.8 um of
M6. Each macro draws 2 mW, about 2.9 mA, through six such stacks on each net.
The core grid keeps its full stacks, since the standard cells' current flows
through them and M2 and M4 carry the signals there.

Run t16 continues run t11's placement on the new grid. ``flow/pdn.tcl`` of
0d91a22 was run on t11's ``2_5_taps``; a script then swapped the supply
shapes over the macros in t11's placed databases for those of the new grid.
The special wires of the swapped ``2_6_pdn`` and of the stage's own output
matched shape for shape (79,090 shapes). Global placement was not run again:
the placer's routability model takes its capacities from the same router,
which does not count the stacks. Run t11's global placement ran with three
threads, so t16 does not repeat exactly from ``make`` at eight.

The back end of run t16 ran ``make route`` with fourteen threads
(``FLOW_THREADS=14``) and ``QRB_DROUTE_END_ITER=20``.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

``4_1_tree_summary.rpt`` and ``4_cts_summary.rpt`` (placement parasitics)::

    figure                          tree, SS    tree, FF    repaired, SS  repaired, FF
    setup WNS (ps)                    -267.7       235.4         -44.5        235.4
    setup TNS (ps)                 -75,197.8         0.0        -941.1          0.0
    hold WNS (ps)                     -108.5       -92.0         +11.2         +3.4
    register clock min (ps)            369.7       227.9         369.8        227.9
    register clock max (ps)            544.8       355.8         544.8        355.9
    macro clock min (ps)               420.7       256.1         420.7        256.1
    macro clock max (ps)               446.8       280.3         446.8        280.3
    clock transition (ps)              164.5       174.2         164.5        174.2
    register clock spread (ps)         175.1       128.0         175.0        127.9

The tree of the frozen RTL is worse than run t8b's on a52af9e (spread 109.7 ps,
setup -154.7 ps before repair, ``t8-tree-variants.rst``). The latest registers
are those of the window slots behind their slot gates, which get a buffer
level below the gate (``u_window3.g_slot[2].stamp[2]`` at 544.8 ps), and the
worst edge is on such a buffer, ``clkbuf_4_4_0_u_window2.g_slot[2]``. The
1,989 port registers lie from -30.6 to +20.8 ps of the mean register clock at
SS. The stages took 18 and 28 minutes.

Global route
~~~~~~~~~~~~

The stage gave 51 clock drivers with slow edges a twin and put 571 clock nets
on the trunk rule. The route, with no reserve on M6 as committed, ended
without overflow::

    M6              755301        146377           19.38%             0 /  0 /  0
    Total          3919111       1630268           41.60%             0 /  0 /  0

``5_1_grt_summary.rpt`` (global-route estimates)::

    figure                               SS         FF
    setup WNS (ps)                    -36.5      258.9
    setup TNS (ps)                   -288.3        0.0
    hold WNS (ps)                     +10.6       +9.9
    register clock spread (ps)        181.0      101.7
    clock transition (ps)             186.4       92.0

Before its repairs the stage read -79.1 ps of setup and -50.1 ps of hold at SS.
Its repairs inserted 454 hold buffers. The worst clock edge at SS is on
``clkbuf_edge_39``, one of the twins that the stage itself added. The stage
took 55 minutes.

Detailed route
~~~~~~~~~~~~~~

``flow/detail_route.tcl`` started on ``5_1_grt`` with fourteen threads. Pin
access took 11.6 minutes. The router's passes, against those of run t10 on the
full stacks:

===== ================== ================== ===================
pass  t16 violations     t10 violations     t16 elapsed (min)
===== ================== ================== ===================
0     37,770             39,980             27.6
1     7,018              9,004              34.2
2     5,317              6,752              26.6
3     238                1,114              13.0
4     10                 819                3.1
5     2                  740                4.4
6     2                  704                0.1
7     0                  672                1.7
===== ================== ================== ===================

After pass 3 only 17 of the 238 violations were on M6 (16 spacing, one short),
against 512 of 672 in t10 at pass 7. The route ended clean in pass 7, well
within the bound of 20 passes. The antenna check found no violation, so no
repair round ran. Wire length 936.4 mm, 1,218,509 vias. The stage, with its
extraction and report, took 130 minutes.

Timing on the extracted wires (``5_2_route_summary.rpt``)::

    figure                               SS         FF
    setup WNS (ps)                    -50.5      260.7
    setup TNS (ps)                   -517.5        0.0
    hold WNS (ps)                     +11.3      -12.2
    hold TNS (ps)                       0.0      -48.8
    register clock min (ps)           351.0      214.0
    register clock max (ps)           528.8      334.3
    macro clock min (ps)              384.9      234.7
    macro clock max (ps)              427.4      259.8
    clock transition (ps)             175.7      107.3
    register clock spread (ps)        177.8      120.3

Setup came out 14 ps worse than the global-route estimate, and hold at FF
22 ps worse. These are the flow's figures from OpenROAD's own extraction, not
sign-off's.

Supply drop on the short stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three-row stacks add resistance between each macro's M5 straps and M8. The
flow's supply analysis (``analyze_power_grid`` at SS, placement parasitics,
every M9 strap a source, as ``flow/finish.tcl`` runs it) was run on
``5_1_grt`` of t16 and on a copy with the full stacks swapped back by the same
script. The macros draw 4.7 mW each in that analysis, from their
typical-only Liberty at the default activity, against the 2 mW a macro that
the requirements count, so these are estimates::

    VDD at 0.63 V                    three rows     full stacks
    worst drop                       24.8 mV 3.9%   12.2 mV 1.9%
    worst node                       u_cmdq1 pins   a standard cell
    worst macro node                 24.8 mV        8.1 mV
    worst standard cell              12.2 mV        12.2 mV

So the short stacks triple the drop inside the macro grid. At the 2 mW that
the requirements count, the macro's share would scale to about 10 mV (1.7%),
below the cells' 1.9%, but that is a scaling, not a measurement. Sign-off's
``ir`` check, with its own power, decides; it has not run.

Net names
~~~~~~~~~

``make scan-shift SCAN_DB=build/flow/5_2_route.odb`` failed: Icarus rejected
the netlist written from the routed database, since the scan_en tree of
``flow/resize.tcl`` gave each of its nets the name of the buffer that drives
it (``scan_en_tree_0_0`` is both). The same clash made the extraction's SPEF
name those nets' nodes as pins of the buffers, and OpenSTA could not place
them (``STA-1652`` in ``5_2_route.log``), so the scan_en tree's wires carry no
parasitics in the figures above. ``flow/resize.tcl`` now names the nets
apart, and ``flow/finish.tcl`` renames any net that shares an instance's name
before it writes the netlist. On ``5_2_route`` of t16 that rename covers 958
nets. The scan shift has not run on a routed netlist yet.

ECO stage, started
~~~~~~~~~~~~~~~~~~

``make eco`` (``flow/eco.tcl``) started on ``5_2_route`` with fourteen threads
and its extracted SPEF. Its log, as far as it went before this record was
written:

- clock edges: three passes moved 3 buffers, upsized 24, 12 and 4 drivers,
  and split 17;
- ``repair_design``: 343 slew violations, 216 cells resized and 193 buffers
  inserted on 341 nets;
- setup repair on the extracted parasitics of the unchanged nets: 28
  endpoints, from -50.5 ps to -9.1 ps at SS (TNS -23.6 ps), 293 cells resized;
- the incremental global route then took the trunk rule off some clock nets
  to ease congestion (``GRT-0273``, for example
  ``u_port3.u_w_skid.spare_clk``).

The stage then destroyed the wires of 7,803 nets whose pins had changed or
moved, for the router to route again. It had not finished that detailed route
when the run ended, so there is
no ``5_3_eco`` database and none of these figures has been routed or
extracted.
