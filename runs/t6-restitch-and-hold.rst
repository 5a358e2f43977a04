Run t6: chains in clock order and hold repair with delay cells
==============================================================

Run t6 continues from the tree of run t5 (commit 8c812bb). The chains were
restitched in clock order with the procedure that ``flow/cts.tcl`` now ends
with, run on the saved tree by a scratch script, and the result was taken
through ``flow/cts_repair.tcl`` as committed with this record: setup repair
capped at 100 passes, a database saved after it (``4_2_setup``), then hold
repair with the HB delay cells freed. It took 19 minutes and the database was
legal.

Chains
------

Each chain keeps its strip of flops and runs through them in bands of 10 ps
of clock arrival at SS, latest first. On the unrepaired tree this took the
failing scan inputs from 3,603 to 2,407 and the worst hold from -86.0 to
-58.1 ps at FF and from -112.0 to -67.3 ps at SS. Most of the scan misses left
are steps between leaf nets. With about six flops a leaf net, every few
stages step to another branch, where the late derate of the capture clock and
the early derate of the launch clock leave 25 to 35 ps that common-path
credit does not cover.

Repair
------

=============================== ====================== =======================
item                            t5                     t6
=============================== ====================== =======================
setup WNS at SS after repair    -81.6 ps (150 passes)  -171.0 ps (100 passes)
setup TNS at SS                 -1,246 ps              -1,162 ps
hold endpoints before repair    9,718                  8,614
hold buffers                    19,876                 8,940
hold-buffer share of cell area  8.6%                   6.12% (``vt_hold``)
hold WNS after repair           not saved              +12.9 ps SS, +8.2 ps FF
legalization                    failed (DPL-0036)      legal
SLVT share of cells             0.4% at placement      1.98%
=============================== ====================== =======================

Figures of ``4_cts_summary.rpt`` (placement parasitics)::

    figure                               SS         FF
    setup WNS (ps)                   -171.0      234.9
    setup TNS (ps)                  -1162.5        0.0
    hold WNS (ps)                      12.9        8.2
    register clock spread (ps)        108.7       72.1
    macro clock min (ps)              357.0      236.4
    macro clock max (ps)              438.2      269.4
    clock transition (ps)              62.1       57.5

Worst setup paths at SS::

    axi0_araddr[3] -> u_port0.u_ar_skid.main_flags                -171.0
    axi0_awlen[0]  -> u_port0.u_aw_skid.main_flags[1]              -87.4
    u_port3.u_aw_skid.main_data[0] -> clone of u_spare_gate ENA     -84.6
    axi3_awaddr[2] -> u_port3.u_aw_skid.main_flags[0]              -78.0
    u_window1.slot_command[143] -> u_arbiter.in_weight[1]           -32.1

The worst are the flags that the input registers decode from the AXI pins
(the legality checks of address, length and size). Their registers sit
behind the input registers' clock gates, whose branch arrives earlier than
the mean that the port budgets count from, and the decode fills the rest of
the cycle after 470 ps outside. The spare-gate enables are gone in the RTL
of fcb6f38. The clock transition stayed at 62.1 ps on estimated wires.

Not checked here
----------------

Global routing of this database did not converge (run t7). Nothing was
routed, and no sign-off run was made.
