Run t22: the last global route by the west corners
==================================================

Run t21b's repaired database (``5_1_repair``, route stage of 249f39f) had no
last global route: FastRoute ran its 30 passes round after round and was
stopped. Run t22 drew that route again from the same database in four ways,
each in a folder of its own, to find what holds it back.

The routes
----------

A, the stage as committed in 5a1f3ae (reserve on M2 at 0.40 and on M4-M5 at
0.16, trunk rule kept, 30 passes, congestion written every 10 passes). Each
round of 30 passes ended with overflow, took the trunk rule off one clock net
and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clknet_clone_6
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_port0.u_ar_skid.spare_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_81__leaf_clk_regs

The mid-route overflow (the router's two-dimensional count) stayed between
1,367 and 4,335 tracks over seven rounds (194 passes in 40 minutes), and the
run was stopped.

X, the same reserve with the trunk rule off every clock net (590 nets), 30
passes with the overflow accepted, so that one round shows where it stands.
It ended in 4 minutes::

    M2              487924        244318           50.07%             4 /  0 / 113
    M4              758526        272193           35.88%             4 /  0 / 182
    M6              768008        189788           24.71%             5 /  0 / 323
    Total          4123469       1793951           43.51%            14 / 10 / 1012

Y, as X with less reserve (M2 0.30, M3 0.25, M4-M5 0.08, M7 0.10)::

    M2              580010        267803           46.17%             2 /  0 / 27
    M6              768008        147609           19.22%             2 /  0 / 47
    Total          4602464       1750383           38.03%             6 /  2 / 100

Where the overflow lies, by the gcells of each congestion report (tracks; the
report counts 990 and 83 where the layer table counts 1,012 and 100):

==========================  =====  =====
gcells                      X      Y
==========================  =====  =====
x 0 to 20, y 160 to 205     899    81
x 0 to 20, y 0 to 30        91     2
elsewhere                   0      0
==========================  =====  =====

Cause
-----

The overflow sits in the west band by the north-west corner, not by the
south-west one as in run t19. The command column (``u_cmdq0`` to
``u_cmdq3``) stands at x 26.0 to 34.4 um from y 36.2 to 170.6 um, and its
macros block M1 to M4. So every horizontal wire that leaves the west band on
M2 or M4 must pass round the column's ends, and the AXI pins ran right down to
both core corners, with about four hold buffers beside each input. Port 0's
pins and logic fill the band above the column, where the detour and the hold
buffers meet. The trunk rule of the clock nets that cross it, three tracks
wide on M6 and M7, takes the rest, and FastRoute gives it up one net per 30
passes.

Fixes for the next run
----------------------

- The AXI pins stop 20 um short of both west core corners (``flow/pins.tcl``,
  ``doc/pins/pins_west.csv`` regenerated). At global placement without the
  timing mode the corner patches (13 um from the west edge, 23 um from the
  south or north edge) held 62 and 81 registers fed straight from AXI inputs,
  against 128 and 125 with the old plan, and 141.3 and 145.8 um2 of cells
  against 151.0 and 156.3.
- The trunk rule stays off every clock net with a pin west of the command
  column (220 of the 590 nets that carry it on run t21b's database), so that
  FastRoute has no rule to give up one net per round where the column leaves
  only M6 to cross. A first form of this stage routed five passes first and
  took the rule off the clock nets that its congestion report named (41), but
  the probe route itself gave up the rule 61 times, one round of five passes
  each, and the last route went on doing so. It was stopped.
- The last route is drawn once more with Y's reserve if overflow is left.

Not run
-------

No detailed route. The pin plan was judged at global placement only; its
effect on the tree's hold repair is run t23's to show.
