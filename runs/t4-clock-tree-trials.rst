Run t4: clock-tree trials on the placement of cfaed1c
=====================================================

The RTL of cfaed1c was placed with ``make place THREADS=8`` in the work tree of
9ca2732 (1_synth 73,003 cells, 86,442 placed cells without taps, 57.7%
utilization). With ideal clocks setup closed at SS (WNS +2.0 ps, TNS 0) and the
worst hold at FF was -15.8 ps. The clock-tree stage ``flow/cts.tcl`` was then
tried in five variants on that one database. Each was judged with the flow
SDC read again after the tree (port budgets from the mean clock arrival),
placement parasitics and both corners, before any repair.

Variants
--------

=== ======================================================= ======== ======== ========= ========= ========
id  tree                                                    WNS SS   TNS SS   hold FF   spread SS clock tr.
=== ======================================================= ======== ======== ========= ========= ========
a   stock tree, own retap of the 144 clock gates, repeaters  -273.5   -132,937 -85.0     154.1     172.4
    on every tree wire over 40 um, global padding in
    legalization
b   stock tree, repeaters on tree wires over 40 um           -237.7   -97,416  -114.6    192.4     55.0
c   stock tree, 40 um buffer distance, no repeaters          -213.4   -24,723  -69.7     73.3      122.7
d   c, upsizing and one split of each slow top-size buffer   -211.1   -19,161  -83.0     110.6     101.5
e   d, a far driver with at most four loads moved halfway    -216.2   -17,172  -54.3     98.6      81.4
=== ======================================================= ======== ======== ========= ========= ========

Times in ps; spread is the latest less the earliest register clock arrival,
clock transition the worst at any clock pin at SS, on wires estimated with
M5's resistance. Variant e is the one committed.

Causes
------

Repeaters on long tree wires (``repair_clock_nets -max_wire_length 40``)
went into some branches and not their siblings and spread the register
clocks by up to 190 ps, which also drove hold to -115 ps at FF. Letting the
tree builder space its own buffers at 40 um kept the spread at 73 ps. The
slow edges left were on the first net under some clock gates (a BUFx24 with
17 to 33 loads) and on one trunk net that runs 133 um to two leaf buffers.
Upsizing and splitting the first kind, and moving the trunk buffer halfway to
its loads, took the worst edge from 123 to 81 ps. The trunk will be routed on
M6 and M7 at three times the minimum width, so the estimate with M5's figures
is pessimistic there.

With ``scan_en`` free and timed at 1.176 ns, 2,408 of the failing endpoints
were ``SE`` pins of scan flops and clock gates. The flow SDC now gives scan_en
eight cycles for setup, since the shift SDC times it at 10 ns and the func SDC
holds it at 0.

What remains at SS is of two kinds::

    u_arbiter.candidate[15]/D                                   -119 ps (c)
    u_port3.u_aw_skid.u_spare_gate.u_icg/ENA                    -215 ps (c)

The first are register paths that lost the skew of the tree and await repair.
The second are clock-gate enables: a gate sits about 190 ps earlier in the
tree than the registers that launch its enable, and the enable of the AW
spare register comes from the class-queue count through the enqueue unit.

Not checked here
----------------

No repair ran after the tree in these trials, and nothing was routed. The RTL
of 8c812bb (writes queued after their beats) replaces the enqueue path above
and was placed next.
