Run t32: the layout of 1b3240b again, and a detailed route held by two shorts
=============================================================================

Run t32 is the RTL of 1b3240b from an empty build folder, synthesized at two
threads and laid out at ten, the same settings as run t31, whose databases
were lost with the build folder. It repeats run t31 exactly up to the last
global route, and its detailed route had not finished when this record was
written, so the RTL at the head still has no routed database, ECO, views or
sign-off run.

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
58 took about an hour and a half without removing them, and at 04:45 the router
was still in a stubborn-tiles pass on a single worker, with no database
written.

The route stage now bounds the router at 30 passes (``QRB_DROUTE_END_ITER``,
``flow/backend.mk``), so that a run whose last violations stop falling
reaches a database and the ECO stage, which takes every wire off and routes
the whole block again along its guides. The ECO's route takes the same
bound. Run t28 reached 0 violations within the bound, so the bound does not
change it.

Not done
--------

No routed timing, ECO, finish, GDS, views, own checks of the layout or
sign-off run exist for run t32. The routed and sign-off figures of the
README stay run t28's, of the RTL of de44a61.
