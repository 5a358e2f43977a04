Run t5: placement, clock tree and repair of 8c812bb
===================================================

Commit 8c812bb (writes queued after their beats, starved slots, sideband hold)
was taken through ``make place THREADS=8`` and then the back-end stages of
8dc3c20 and 975be73 in the same work tree: ``flow/cts.tcl`` (variant e of run
t4) and ``flow/cts_repair.tcl``. The repair stage stopped in legalization, so
nothing past the tree was saved.

Figures
-------

==================================== ====================== ====================
item                                 t3 (8c48829)           t5 (8c812bb)
==================================== ====================== ====================
synthesized cells                    73,285                 77,008 (ORFS synth)
core                                 130.68 x 196.02 um     134.46 x 201.69 um
utilization at floorplan             51.7%                  51.9%
cells after placement repair         88,224                 91,931
cell area, no macros                 12,048 um2             12,867 um2
chains                               16 of 711 to 712       16 of 808 to 809
WNS at placement, ideal clocks       +0.1 ps                -0.9 ps
worst hold at placement, FF          -16.6 ps               -15.4 ps
==================================== ====================== ====================

After the tree, before repair (placement parasitics, SDC read again with the
built tree)::

    figure                               SS         FF
    setup WNS (ps)                   -191.9      272.4
    setup TNS (ps)                 -17209.2        0.0
    hold WNS (ps)                    -112.0      -86.0
    register clock min (ps)           404.1      247.1
    register clock max (ps)           513.9      321.4
    macro clock min (ps)              386.1      242.0
    macro clock max (ps)              450.4      272.5
    clock transition (ps)              62.1       57.5

The tree has 2,714 buffers for 13,104 sinks under 163 roots (the clock gates
count as roots). Each macro has its own BUFx16f driver 3.0 to 3.4 um from its
clock pins.

Setup repair on the tree, capped at 150 passes, ended at WNS -81.6 ps and TNS
-1,246 ps at SS with 42 failing endpoints. The worst is the enable of a clone
of ``u_port3.u_aw_skid.u_spare_gate``, which fcb6f38 takes off the late path,
as 4be2651 does for the accepted-write list gates (46 to 78 ps of slack at
placement here, against about 190 ps that a gate loses in the tree).

Hold repair found 9,718 failing endpoints over both corners and inserted
19,876 buffers (+8.6% area). Detailed placement then failed (DPL-0036) on
flops of the tag table, where the buffers had filled the rows, and the stage
ended without a database. Of the hold misses on the tree before repair,
3,603 were scan inputs (``SI``), 1,968 functional ``D`` pins and about 230
macro inputs.

Causes and next steps
---------------------

The register clocks spread over 110 ps at SS. The chains were stitched by
place before the tree, so a chain often steps between branches of different
clock gates, and each such step is a hold path with the full spread against
one flop's clock to output. Restitching the chains after the tree, in order
of leaf driver, takes most of the ``SI`` misses away without a buffer. The
functional misses need a tighter tree between the gated branches, which
variant e left at 110 ps. The hold-buffer share (8.6% of cell area) already
exceeds the 8% target, so hold repair must not be the answer to either.

Not checked here
----------------

No global or detailed route, no extraction and no sign-off run. The RTL of
fcb6f38 and 4be2651 (clock-gate enables from flops) has not been placed.
