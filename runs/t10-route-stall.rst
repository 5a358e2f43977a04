Run t10: detailed route of t9 again, and the ECO stage
=====================================================

Run t10 started ``flow/detail_route.tcl`` of 9b4fbbb once more on the
global-routed database of run t9 (RTL of a52af9e), this time with twelve
threads and no limit on the router's passes, to reach a routed database for a
first whole sign-off run.

Detailed route
--------------

Pin access took 11.6 minutes. The passes, as the router's log printed them:

===== ===================== ===================
pass  violations at its end elapsed (minutes)
===== ===================== ===================
0     39,980                29.6
1     9,004                 37.1
2     6,752                 29.6
3     1,114                 15.0
4     819                   7.4
5     740                   6.7
6     704                   7.9
7     672                   7.3
===== ===================== ===================

From pass 4 on the count fell by about 5% a pass. At pass 7, 512 of the 672
violations were on M6::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      3      0      1      0     36      0      5      0
    EOL                  1      2      0      6      0      7      0     16      0      0
    Metal Spacing        1      6      0     12      0      7      0    136      0      1
    Rect Only            0      0      0      0      0      0      0     20      0      0
    Short                7      2      0      6      0      8      3    246      0      2
    eolKeepOut           3      6      0      5      0     30      0     94      0      0

This is the capacity that run t9 had already shown at global route. Each write
buffer bank is a column of three abutted macros, 100.8 um tall, and the macros
block M1 to M4. Every net that crosses a bank west to east, and every trunk of
the window clocks, must take M6 over it. Global route passed only with no
reserve on M6, so the detailed router has no spare M6 track there. At the rate
above, the router's 64 passes of about 7 minutes would have ended after this
session, with violations left, so the run was stopped in pass 8. There is still
no routed database.

Gaps between the macros of each column, through which M2 and M4 could cross as
well, were tried next (``runs/t11-t14-macro-columns.rst``).

ECO stage, tried at global route
--------------------------------

``flow/eco.tcl`` (8ccd114) is the scripted timing ECO on the routed database:
it reads the extracted parasitics, moves clock buffers that sit over 20 um from
all their loads, steps slow clock drivers up their size ladder, repairs slew,
setup and hold, and routes again only the nets whose pins changed. With no
routed database it was tried on t9's ``5_1_grt``, with that stage's own
global-route parasitics written out as SPEF in place of extracted ones and the
router left out:

=============================== ============= =============
figure                          before        after
=============================== ============= =============
setup WNS at SS (ps)            -29.5         +0.2
setup TNS at SS (ps)            -104.1        0.0
hold WNS at FF (ps)             +0.2          +5.1
clock drivers moved             0             20
clock drivers upsized           0             28
nets to route again             0             2,530
=============================== ============= =============

The clock transition reported after the ECO still reads 162.8 ps, since a moved
buffer keeps its old parasitics until it is routed and extracted again. The
worst net, ``clknet_4_8__leaf_u_window2.g_slot[3].u_slot_gate.gclk``, had its
BUFx24 at x 88.0 um while all five registers lie between x 39.7 and 49.9 um.
That comes from ``split_driver``, which gave the twin the upper half of the
loads by position and left the original buffer at the far end; it now moves
the original to its own half when that lies over 20 um away. The same trial
showed 24 clock nets over 55 ps, among them the AXI input-register gates still
at ICGx1 (133.7 ps), which the ECO upsizes.
