Run t32: the layout of 1b3240b again, and a detailed route held by two shorts
=============================================================================

Run t32 is the RTL of 1b3240b from an empty build folder, synthesized at two
threads and laid out at ten, the same settings as run t31, whose databases
were lost with the build folder. It repeats run t31 exactly up to the last
global route. Its detailed route ended with two shorts, and that database was
finished without the ECO stage and taken through the whole sign-off run.

Repeat of run t31
-----------------

Every figure up to ``5_1_grt`` equals run t31's:

=============================== ============== ==============
figure                          run t31        run t32
=============================== ============== ==============
synthesized area (um2)          13,704.1       13,704.1
utilization at the floorplan    52.8%          52.8%
setup after resize repair       +0.6 ps        +0.6 ps
``4_cts`` setup WNS at SS       -1.4 ps        -1.4 ps
``4_cts`` hold at FF            +8.1 ps        +8.1 ps
``5_1_grt`` setup WNS / TNS     -13.9 / -62.7  -13.9 / -62.7
``5_1_grt`` hold at FF          -6.6 ps        -6.6 ps
``5_1_grt`` spread at SS        86.6 ps        86.6 ps
``5_1_grt`` overflow            0              0
=============================== ============== ==============

Stage times at ten threads: global placement 1,136 s, placement repair 160 s,
tree 1,043 s, tree repair 535 s, route-stage repair 1,485 s, last global
route 544 s.

Detailed route
--------------

The router started at 01:16 and fell from 31,981 violations after its first
pass to 27 after pass 6 and 3 by pass 20. From pass 30 on, two shorts on M4
stayed, both at the west pin edge of the write buffer's macro
``u_wbuf.u_bank0_mem2``::

    violation type: Short
        srcs: inst:u_wbuf.u_bank0_mem2.u_macro net:delaynet_93_clk
        bbox = (85.4770, 75.6480) - (86.3980, 75.6720) on Layer M4
    violation type: Short
        srcs: net:VSS net:delaynet_93_clk
        bbox = (85.4770, 75.6480) - (86.4500, 75.6720) on Layer M4

``delaynet_93_clk`` is a clock net of the tree's delay buffers, whose wire
runs into the macro's M4 obstruction and the supply beside it. Passes 30 to
60 took about two hours without removing them, much of it in stubborn-tiles
passes on a single worker, and the database was written at 04:47 with the two
shorts.

The route stage now bounds the router at 30 passes (``QRB_DROUTE_END_ITER``,
``flow/backend.mk``), so that a run whose last violations stop falling
reaches a database and the ECO stage, which takes every wire off and routes
the whole block again along its guides. The ECO's route takes the same
bound. Run t28 reached 0 violations within the bound, so the bound does not
change it.

Routed database and sign-off
----------------------------

On extracted wires the routed database read (flow report, ``5_2_route``):

=============================== ============== ==============
figure                          SS             FF
=============================== ============== ==============
setup WNS / TNS                 -24.0 / -254.9 +207.4 / 0
hold WNS / TNS                  +12.6 / 0      -11.9 / -15.9
register clock spread           93.1 ps        61.7 ps
clock transition                95.1 ps        78.7 ps
=============================== ============== ==============

The ECO stage would have taken until after this record had to be written, so
the database was finished without it (``FINISH_FROM=5_2_route`` in
``build/flow32r``, twelve threads), streamed to GDS, and taken through the
whole sign-off run (``make signoff-run RECORD=1``, fourteen jobs). The run
was stopped after 39 minutes, before its sdc, constrained, exceptions and clocks checks had finished, so it has no verdict line: 18 passed; failed: routing, lvs, drc (only on the stale ``qrb:drc`` row); open: slack, electrical. ``runs/signoff.csv`` was not written.

================ ============================================================
check            result
================ ============================================================
slack            setup -24.0 ps at SS in func, 30 of 29,691 endpoints, TNS
                 -254.9 ps, worst ``u_bucket.level[494]`` to
                 ``u_arbiter.candidate[4]``; hold -1.9 ps at FF on 2 scan
                 inputs of the tag table
electrical       948 pins over 90 ps at SS (worst 344.7 ps), 279 at TT, 185
                 at FF
routing, lvs     the two M4 shorts of ``delaynet_93_clk``
drc              no judged marker on the 59 sampled windows
rtl              passes, the first netlist synthesized with
                 ``--no-implicit-memories`` to reach it
gatesim, equiv   pass
ir, power        pass (typical-only macro view, estimates)
sdc, clocks,     not finished when the run was stopped
constrained,
exceptions
================ ============================================================

Run t28 after the ECO stage read -6.6 ps and 44 slew pins; its routed
database before the ECO read -41.7 ps. The grant loop's bucket select is
again the worst path, as at run t28's route, which the ECO stage's useful skew
mended there.

Not done
--------

The ECO stage, the views, the own checks of the layout (scan shift, clock
layers, hold buffers, derates, scan enable, liberty-compare) and the layout
picture's successor after the ECO were not run on run t32. The routed
database ``build/flow32/5_2_route`` is kept for the ECO stage.
