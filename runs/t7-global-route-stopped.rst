Run t7: global route of run t6, stopped
=======================================

``flow/global_route.tcl`` of e082c55 was started on the repaired tree of run
t6 (8c812bb) with ten threads. It puts every clock net above the leaf level on
the clock trunk rule (753 nets, M6 and M7 at three times the minimum width and
twice the spacing), sets the layer reserves (M2 0.45, M3 0.35, M4 to M7 0.2)
and routes with 30 congestion iterations.

Resources after the reserves and blockages::

    Layer     Direction    Original    Derated   Reduction
    M2        Horizontal     852502     437346      48.70%
    M3        Vertical      1162105     719326      38.10%
    M4        Horizontal     889143     668739      24.79%
    M5        Vertical       907919     675460      25.60%
    M6        Horizontal     734686     569315      22.51%
    M7        Vertical       757346     586822      22.52%

The router did not remove the overflow in its 30 extra iterations. It then
took the non-default rule off 86 clock nets, 81 of them under the per-entry
clock gates of the tag table (the others on the main tree and two window slot
gates), and started again. After 64 extra
iterations in all and 28 minutes the run was stopped, and no database was
saved.

Cause
-----

The tag table holds 96 entries, each behind its own clock gate, in one
region of the core. The tree gives each gate a small subtree whose first net
carries the trunk rule, and hold repair of run t6 put a large share of its
8,940 delay cells among the same flops. The congestion map was not written,
because the stage ended before its report, so the cause is inferred from the
nets that the router relaxed. The next run should judge the tag table's
density and the trunk rule on gated subtrees at global placement and
congestion, before hold repair adds cells there.

Not checked here
----------------

No congestion map, no routed timing, no detailed route.
