Run t19 whole sign-off, and run t20: a feed for late port gates
================================================================

Whole sign-off run on run t19's final database
----------------------------------------------

``make signoff-run RECORD=1`` ran the whole command (``signoff run
signoff/qrb.toml``, both modes, every corner) on run t19's final database
(``5_2_route`` finished without the ECO stage, flow of 1f73820, frozen RTL of
32f02d6) with signoff 1.6d. The first whole run, at fourteen jobs, took 55
minutes (``clocks``, ``exceptions``, ``constrained`` and ``sdc`` ended after
3,322 s). Its verdict::

    SIGNOFF FAIL qrb (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

``record`` failed because the pending row ``qrb:record`` (no whole run, no
``runs/signoff.csv``) had nothing left under it. The row was removed and the
whole run repeated at eight jobs, which gave::

    SIGNOFF OPEN qrb (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss of the run lies under a row of ``signoff/pending``, and
``runs/signoff.csv`` is that run's record. Its figures are those of the group
runs on the same database (``t19-clean-rebuild.rst``):

=============  =========================================================================
check          result
=============  =========================================================================
slack          setup -60.41 ps at SS in func, 29 of 28,346 endpoints, -381 ps in all,
               ``u_flit_out.d2d_flit_valid`` to ``u_arbiter.candidate[1]``; hold -3.74 ps
               at FF in func and shift, 3 endpoints, ``axi1_awaddr[33]`` to
               ``u_port1.u_aw_skid.load_data[52]``
clocks         port skew 64.0 ps at SS against 58.8 ps,
               ``u_port3.u_w_skid.spare_data[1]`` at 433 ps against a mean of 368.9 ps
electrical     slew over 90 ps on 800 pins at SS (268.4 ps at ``_122601_/A2``), 167 at
               TT, 71 at FF, in both modes
routing        27 of 31 rule items fail (the detailed route's 780 markers)
lvs (traced)   75 shorts
drc            one V1.S.2 marker at (19.71, 138.07) um
=============  =========================================================================

The worst setup path shows where the 60 ps go: its launch register is clocked
at 425.9 ps and its capture register at 346 ps (1,521.9 ps less the period),
so the tree's spread costs 80 ps on a path of 30 stages. A tree that brings
the arbiter's candidate registers nearer the mean, or the ECO stage, is
the fix; neither ran.

Run t20: a feed for late port gates
-----------------------------------

Cause. In run t19 the two gates of ``u_port3.u_w_skid`` came 45 ps after the
mean register clock at SS when the tree was built (457.9 and 457.4 ps against
412.6 ps). A scratch probe of run t19's ``4_1_tree`` (not committed) listed the
ungated tree's taps: the gates stand at (5, 17) and (7, 21) um, in the
core's south-west corner, and hang on ``clknet_leaf_4_clk`` at (10.3, 70.3) um,
whose arrival is 293.9 ps at SS; no tap within the retap's 60 um reach is
earlier. The gates' own tree is centred on the die at ``clknet_0_clk``
(69.3, 111.9) um, so the corner is its far end, while the trunk from the
clock pin passes 65 um to the east at 102 to 167 ps (``clknet_port``,
``delaynet_101_clk``, ``delaynet_102_clk``).

Change (aa4ebec). After the retap, a port gate still more than 15 ps late
gets a buffer (BUFx12f) beside it, fed from the tap within 100 um whose
arrival, plus 0.2 ps a micron and 20 ps for the buffer, lands nearest the
mean, with lateness counted twice and up to 30 ps of earliness left to the
existing delay pass.

Run. From run t19's ``3_place`` in its own folder at six threads, through
the tree (30 minutes), its repair (21), the route stage's repairs (96) and
last global route (25). The feed went to four gates::

    backend: u_port3.u_aw_skid.g_pin.u_pin_gate.u_icg, 19.0 ps late, fed by clkbuf_feed54690 from clknet_5_1_0_clk at 255.0 ps
    backend: u_port3.u_w_skid.u_main_gate.u_icg, 20.4 ps late, fed by clkbuf_feed54691 from delaynet_102_clk at 166.7 ps
    backend: clkgate_clone_139, 16.8 ps late, fed by clkbuf_feed54692 from clknet_2_3_0_clk_regs at 303.0 ps
    backend: clkgate_clone_285, 16.2 ps late, fed by clkbuf_feed54693 from delaynet_78_clk at 301.0 ps

At the time of the feed the main gate was 20.4 ps late, not 45 ps, and the
spare gate under 15 ps; both grew later in the steps after it. The main gate
ended 30 ps early (382.6 ps against 412.6 ps) after the delay pass, and the
spare gate, never fed, 37.9 ps late (450.5 ps)::

    backend: 1989 port registers from -53.2 to 41.5 ps of the mean at SS

against -16.7 to +38.3 ps in run t19. Against run t19 (placement parasitics
for the tree, global-route estimates for the route stage; the first route's
figures are from ``5_1_grt_initial_summary.rpt``):

==================================  ==========  ==========
figure                              t19         t20
==================================  ==========  ==========
``4_cts`` setup WNS at SS (ps)      -0.8        +1.2
``4_cts`` hold WNS at FF (ps)       +8.6        +7.4
``4_cts`` register spread SS (ps)   106.5       123.7
``5_1_grt`` setup WNS at SS (ps)    -65.1       -84.5
``5_1_grt`` hold WNS at FF (ps)     -7.7        -13.7
first route, register spread SS     112.1       136.6
last global route overflow          139, then 0 0 in the log's last table
cells in the south-west corner      259.6 um2   275.7 um2 (``4_cts``)
hold buffers there (tree's repair)  566         452
==================================  ==========  ==========

The corner figure sums the cells whose origin lies within 13 um of the west
edge and 23 um of the south edge of the core (scratch script, not committed).
Fewer hold buffers went into the corner, but the feeds, the delay buffers and
the early main branch added cells there, the spread grew by 17 ps, and setup
after the route stage is 19 ps worse. The run was not taken to detailed
route, and the change was reverted; its databases are not kept in the record.

What the next tree needs: the lateness of a gate measured after the
transition and delay passes, not before them, with the feed and delay chosen
together on the final tree, or the gates of ``u_port3``'s skid buffers on a
branch of the trunk that passes the corner, built before the gates' own tree.

Clock-layer report and its self-test
------------------------------------

The self-test's bad case (``tests/cases/clock_layers_bad.tcl``) could not be
extracted: its M4 wire neither started on a pin shape nor reached the loads,
and OpenSTA stopped on the SPEF (STA-1670, an empty ``*CONN`` section). The
case now climbs from each pin's M1 shape through VIA12, VIA23 and VIA34 to an
M4 star, and names the net and its loads in ``clock_layers_bad.case``. With it
extracted, the report found the driver's slow edge (worst 120.6 ps at SS on
``clkbuf_0_clk/A``, a load of the case's net) but passed the net's 87.3 um of
M4 as pin access, since both ends of each straight segment lay near a pin.
The pin-access rule now takes only a wire of at most 5 um with one end within
5 um of a pin, and the self-test asks the report to name the case's net on M4
and to put the worst SS clock transition on one of its loads.
