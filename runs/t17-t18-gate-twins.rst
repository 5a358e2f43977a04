Runs t17 and t18: clock gate twins and gates balanced against the mean
=======================================================================

Run t16 routed with register clocks spread over 177.8 ps at SS, and its worst
setup paths start at the latest of them, the window slot registers. Runs t17
and t18 change the clock tree stage (``flow/cts.tcl``) and take run t16's
placement (``3_place.odb``, the placement of run t11 on the macro grid of
0d91a22) through the tree and its repair only. Neither was routed. Figures are
the flow's own, on placement parasitics, at SS unless marked FF.

Where the spread came from
--------------------------

A script of the run (not committed) grouped every register of run t16's
``4_1_tree`` by the clock gate above it and took each group's clock arrivals:

- The 5,967 registers behind no gate arrived from 433.2 to 477.7 ps (mean
  449.5 ps), against 455.5 ps for all 13,567.
- The tag table's gates, which the stage lets drive their registers directly
  (``collapse_gated_branches``), hang wherever the tree builder's clustering
  put them: their groups' means ran from 372.2 to 471.2 ps.
- The gated branches with buffers below the gate ran up to 541.4 ps on
  average, and inside one branch the arrivals spread by up to 82 ps. The
  branch of ``u_window3.g_slot[2]`` clocks 78 registers that lie from
  (44, 151) to (118, 37) um. Its buffers stand near the gate at (60, 122), and
  the far leaves are reached over about 100 um of wire, with a 164 ps edge at
  their buffers and registers clocked at up to 544.8 ps. The write skids of
  the AXI ports (``u_portK.u_aw_skid``) had the same form.

Changes
-------

Run t17 (work tree of fea6fe4):

- Before the tree, a clock gate whose registers span more than 60 um (half
  perimeter) gets a twin on the same clock, enable and test enable for the far
  half of them, and each half again, until every gate's registers lie within
  60 um (``clone_spread_gates``, using the twin of ``split_driver``). 286
  twins were made, no gate was left whole.
- After the tree, every gate, not only those that clock port registers, is
  moved to the tap that brings its registers nearest the mean register clock
  (434 gates besides the 25 port gates), by the same retap as before.

Run t18 adds:

- The retap asks more of a move in each round (5 ps more than staying, plus 3
  ps a round), and runs five rounds. In run t17 it moved 376, 359 and 303
  gates in its three rounds; in run t18 the last of five moved 56.
- The retap runs again after the transition pass, and may keep a gate on a
  net that is no tap (a twin that the pass split off).
- A gate whose registers still arrive more than 15 ps before the target gets
  a BUFx4f of its own ahead of its clock pin, up to two in a row; 15 gates got
  one.

Results
-------

``4_1_tree`` is the tree before repair, ``4_cts`` after setup and hold
repair (``flow/cts_repair.tcl``, unchanged).

.. list-table::
   :header-rows: 1

   * - figure
     - t16
     - t17
     - t18
   * - register clock min / max (ps)
     - 369.7 / 544.8
     - 356.7 / 472.0
     - 364.4 / 461.8
   * - register clock spread, SS / FF (ps)
     - 175.1 / 128.0
     - 115.3 / 85.7
     - 97.4 / 67.9
   * - mean register clock (ps)
     - 455.5
     - 421.9
     - 423.2
   * - worst clock transition (ps)
     - 164.5
     - 111.7
     - 86.1
   * - port registers against the mean (ps)
     - -30.6 to +20.8
     - -28.1 to +48.3
     - -19.6 to +37.3
   * - ``4_1_tree`` setup WNS / TNS (ps)
     - -267.7 / -75,197.8
     - -173.1 / -48,320.7
     - -179.6 / -38,614.3
   * - ``4_cts`` setup WNS / TNS (ps)
     - -44.5 / -941.1
     - -22.2 / -122.4
     - -21.3 / -181.3
   * - ``4_cts`` hold WNS, SS / FF (ps)
     - +11.2 / +3.4
     - +18.6 / +9.0
     - +21.8 / +9.0
   * - area added by hold repair
     - 5.8%
     - 5.6%
     - 5.5%
   * - stage times, tree / repair (s)
     - about 1,080 / 1,680 (14 threads)
     - 1,165 (2) / 2,379 (1)
     - 2,579 (1) / 3,132 (1)

What is left in run t18's tree, from the same grouping on its ``4_1_tree``:
registers behind no gate arrive from 406.9 to 449.7 ps; two tag-table twins
that the last transition pass split off after the delay step arrive at 364.4
and 377.8 ps; the write skids of ports 3 and 0 (``u_port3.u_w_skid``,
``u_port0.u_w_skid``) arrive at 461.8 and 442.5 ps at most, since no earlier
tap lies within 60 um of their gates below the cap of 16 loads. Without those
four groups the registers arrive within about 50 ps.

Neither run went on to global route. The twins add 286 gates and their enable
wires, so the next run must be judged at global route before it is routed in
detail. The stage's tree of run t18 is committed; the final database, GDS and
sign-off figures of the README still come from run t16, whose tree was built
by the stage as of 25ed1b9.
