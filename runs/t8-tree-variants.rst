Run t8: placement of a52af9e and three clock-tree variants
============================================================

Commit a52af9e (RTL of 4be2651 with the flat carry lookahead in the request
checks) was synthesized and placed by the committed flow with eight threads.
Three variants of ``flow/cts.tcl`` were then built on that placement; the
second is the one committed (1a7c652, with its procedures moved to
``flow/backend.tcl`` in ea81071). The record keeps what each showed, since
each change in the script answers one of them.

Placement
---------

``3_place.rpt``::

    core 134.46 x 201.69 um, 27119.2 um2
    cells 91483 without taps, cell area 12820.1 um2, macros 2809.0 um2
    utilization 57.6% (cells and macros over the core)
    SLVT 443 of 91483 cells (0.5%)
    setup WNS 0.5 ps, TNS 0.0 ps at WC; worst hold -12.8 ps

Synthesis gave 76,963 cells (13,033.9 um2 before scan).

Tree variants
-------------

All three drive the small gated branches from their gates: 99 gates (the tag
table's entries) lost 493 buffers, so each entry's clock is a leaf net and no
longer takes the M6 and M7 trunk rule (run t7's overflow).

=================================== ============ ============ ============
figure                              t8a          t8b          t8c
=================================== ============ ============ ============
splits allowed                      any level    leaf level   leaf level
port-register gates aimed at        mean         mean         mean, inputs
                                                              25 ps ahead
tap reach for those gates           60 um        60 um        35 um
port registers against the mean     -0.3 to      -26.0 to     -27.4 to
at SS (ps, tree log)                +59.7 [#]_   +37.7        +85.3
setup WNS at SS before repair (ps)  -121.3       -154.7       not repaired
clock transition at SS (ps)         101.9        130.9        not reported
register clock spread at SS (ps)    119.1        109.7        not reported
=================================== ============ ============ ============

.. [#] against the mean before the macro drivers were hung; the later mean
   was 431.1 ps, not 406.5 ps, so the spread is about -25 to +35 ps.

Timing figures are from ``4_1_tree_summary.rpt`` (placement parasitics), which
the repair stage writes; t8c was stopped after its tree, since its port
registers came out 85 ps late with the shorter reach. t8b (1a7c652) is the tree
taken on to routing in run t9.

- t8a: with eight sizing passes the clock gates grew and splits climbed the
  tree. Five single-load BUFx24 twins stood between the port buffer and the
  register roots, and the port buffer (BUFx12, outside the size ladder) drove
  two far BUFx24 inputs at 101.9 ps. Hold repair stopped at -52.7 ps on the AXI
  input register ``u_port1.u_aw_skid.main_data[11]`` with its gate at the mean,
  since the same pins feed the request checks, which are setup-critical.
- t8b: splits only at the leaf level and BUFx12 in the ladder. Three
  port-register gates were hung on a level-2 trunk net up to 60 um away, whose
  edge slowed to 130.9 ps at ``clkbuf_leaf_7_clk/A``.
- t8c: port-register gates take taps within 35 um only, and the AXI input
  registers are aimed 25 ps ahead of the mean for their hold. Within 35 um no
  tap was early enough, so the gates landed 17 to 77 ps late; the variant was
  not committed. The slow edge of t8b is mended instead before global route
  (run t9).

Request checks
--------------

The flat carry lookahead of a52af9e did not reach the netlist as written: ABC
mapped the crossing check back to a chain of six MAJx2 cells, since it sees
1,176 ps for a path whose input arrives 470 ps into the cycle. On the t8b tree
``axi2_awaddr[2] -> u_port2.u_aw_skid.main_flags[0]`` reads -98.5 ps before
repair. The decode between the pins and the input register is the cause; the
plan's rule that every port goes straight to a flop is broken by it.

Port reference
--------------

The flow reads the SDC before it estimates wires, because OpenSTA crashes when
an SDC is read while parasitics exist (the OpenROAD session stopped on it once more in
this run). ``at_mean_arrival`` therefore picks its reference register without
wires: on the t8b tree it picked ``u_window1.slot_command[158]``, clocked at
441.6 ps at SS against a register mean of 408.0 ps, so the flow timed the
port paths against a reference 34 ps late. Reading the SDC after a placement
estimate, tried on the t8b tree, crashed OpenSTA. How far sign-off's own choice
lies from its mean is read from its run, not from this one.
