Run t16 final database: finish, GDS, own checks and sign-off checks
===================================================================

Run t16's detailed route (``5_2_route``, ``t15-t16-m6-over-macros.rst``) was
taken to a final database without its ECO stage: the routed database was
copied as ``5_3_eco``, and ``flow/finish.tcl`` of 749b96b (fill in both
threshold flavours, dead port drivers removed) made ``6_final``, the GDS, the
hand-off views and the layout picture. The own checks and ``signoff run`` were
run on it with the configuration of 2ee7ebe. The run was cut off while the
whole sign-off run was in its timing audits, so no verdict, ``report.json`` or
``runs/signoff.csv`` came of it; the figures below are from the checks that
had finished, and from earlier ``--only`` runs of the same database. The
machine that held the databases was then replaced, so none of them is kept.

The ECO stage
-------------

``make eco`` on ``5_2_route`` repaired timing on the extracted wires (setup
-9.1 ps at SS on the unchanged nets' parasitics) and left 7,803 nets to route
again. Its incremental global route, in an OpenROAD session that had not routed
globally itself, was still in its maze passes after 80 minutes; a second try
capped at 10 congestion passes (4aaf72b) then took the trunk rule off clock
nets one at a time (GRT-0273, 13 times) and was stopped after 2.5 hours. Most
of the 7,803 nets came from the electrical repair of 974 slow data pins, so
the route stage now repairs slews with a margin before the wires are drawn
(77f0ef1), which should leave the ECO stage a much smaller footprint.

Finish
------

The first final database (no dead-driver removal) failed sign-off's
``structure`` check with 16 nets of two drivers: the RTL ties each
``scan_out`` port low, and the stitched chain's last flop drives the same
port, so the scan shift read X at every chain's output. ``flow/finish.tcl``
now removes a driver and its tie cell where a net bears a port's name, is not
on that port, and has no loads (16 nets, 32 cells). Fillers of only the LVT
flavour left gaps that the placer could not fill (DPL-0050); fill now uses the
L and SL decaps and fillers.

Checks that passed
------------------

Sign-off's ``lock``, ``size``, ``design``, ``bench`` (15 of 15), ``coverage``,
``mutants`` (one survivor, ``u_cfg.load``) and ``structure`` (on the second
final database) passed. ``antenna``, ``placement``, ``grid``, ``macros``,
``crossings``, ``equiv``, ``lvs`` (traced; the kit has no LVS deck),
``parasitics``, ``corners``, ``power``, ``gatesim``, ``routing`` and ``rtl``
failed only on pending rows that named them as not yet run, which is their
passing outcome once the rows are taken out.

Own checks on the final database: ``scan_shift`` passed (16 chains of 847 or
848 flops, 13,567 in all), ``reset_x`` passed (22 control outputs), ``vt_hold``
passed (hold buffers 6.70% of cell area, SLVT 3.33% of cells, aspect 1.500,
utilization 51.98%), and ``check-derates`` passed 36 of 36.

Misses
------

::

    check / report          figure
    slack, setup, func SS   -50.5 ps, 28 of 28,134 endpoints, TNS -517.5 ps
                            u_window1.slot_command[194] to u_arbiter.candidate[13]
    slack, hold, FF         -9.0 ps in func and shift, 6 endpoints, -27.4 ps in all
                            u_cmdq3.held[57] to u_port3.u_aw_skid.spare_data[3] SI
    electrical              data slew over 90 ps: 974 pins at SS (206.6 ps at
                            _130931_/A, behind hold62359), 113 at TT, 64 at FF
    ir                      VDD 4.53% (31.7 mV) at u_cmdq1, VSS 3.16% (22.2 mV)
                            at u_cmdq2, limit 3%; macros at the Liberty's 4.7 mW
                            (typical-only model, estimate)
    drc (59 of 294 windows) M6.W.2, 205 markers: the core grid's M5-M8 stacks
                            under the 1.6 um M8 straps have M6 pads 1.6 um tall,
                            against M6's maximum width of 0.64 um;
                            V7.M7.EN.1, 41 markers at the same stacks' V7 cuts
    clock-layers (own)      69 of 570 non-leaf clock nets off M6 and M7 beyond
                            pin access (116 layer entries, worst 7.58 um of M4
                            on clknet_1_0_0_clk)
    clock transition (own)  175.7 ps at SS (223 pins over 60 ps), 107.3 ps at FF
                            (109 pins)

The flow's own report of ``6_final`` read setup -50.5 ps at SS, hold +11.3 ps
at SS and -12.2 ps at FF, register clock spread 177.8 ps at SS and 120.3 ps at
FF, and a supply drop of 3.93% on VDD and 2.76% on VSS.

Not run: the timing audits of the whole run (``clocks``, ``sdc``,
``constrained``, ``exceptions``) and ``record``, since the run was cut off
during them.

What the next run takes
-----------------------

- The power grid's M5-M8 stacks have seven rows of cuts in the core and over
  the macros (77f0ef1): M6 pads 0.52 um tall, under the 0.64 um limit, and
  stacks over the macros with 3/7 of the three-row stacks' resistance.
- The clock tree of 7c2b01f (runs t17 and t18: spread 97.4 ps at SS after the
  tree, against 175.1 ps).
- The route stage's slew margin and second electrical repair, and 15 ps of
  hold margin in place of 10.
