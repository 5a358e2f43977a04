Run t30: write space by span, and the floorplan check
======================================================

Run t30 is the layout of 4622abb, the RTL that mends three faults of run t28's
RTL (de44a61): a chain of waiting heads two ports long that the lift did not
see (review row R26), class space held by granted writes while every port's
head waited on it (R27), and complete writes kept out of a class queue that
reads kept full (R25). It was stopped in its detailed route, because the new
RTL failed the floorplan check in CI, and run t31 took its place.

Faults and mends
----------------

The bench's mixed-length load (writes of 1 to 16 beats, each of a random
class, sources in turn over all four ports) lost flits in 10 of 3,000 load
seeds on 43fc066. Each time every port's head waited for a whole chunk of one
class while that class's four chunks were held by granted writes with about
30 beats of data, whose beats waited behind the 32-beat pause, so the space
came back after the queued beats had run out. A write now takes one quarter
per four beats (half a chunk for 5 to 8 beats, three quarters for 9 to 12)
and goes where it breaks up the least free space. The lift follows the whole
chain of waiting heads, and an AR head needs the same room as a listed write.

Full write loads, 12,000 cycles counted after 1,500 of warm-up, the bench
test ``beat_load`` swept with ``scripts/beat_sweep.sh`` on benches built from
this commit's testbench with the RTL of each column (1b3240b computes the same
function as 4622abb):

=========================================== ================= =================
load                                        43fc066           1b3240b
=========================================== ================= =================
1 to 16 beats, classes 0 to 3, seeds 1-3000 10 loads lose 34  none lose
                                            flits, at most 7
one beat, classes 0 to 3, seeds 1-3000      none lose         none lose
1 to 16 beats, classes 0 and 1, seeds 1-300 229 lose 1,566,   46 lose 236,
                                            at most 24        at most 17
1 to 16 beats, class 3, seeds 1-48          48 lose 12,878,   48 lose 2,480,
                                            at most 322       at most 90
=========================================== ================= =================

The one-beat stall of row R26 did not come up in these draws on 43fc066
either, so ``lift_long_chain`` arranges it. The bench's new cases fail on
43fc066 and pass on 4622abb: ``read_flood`` (no
class 1 write granted while 179 class 1 reads are, against grants 441 to 467
cycles after the AWs), ``lift_long_chain`` (the first grant after the credits
return is a class 1 read, against a class 3 write), and the mixed-length load
at eight more seeds in ``beat_stream`` (1 to 8 flits lost each, against none).
``make bench`` on 2177073 passed lock, design, bench, coverage and mutants
(29 of 30, the survivor ``u_cfg.load`` as before).

Loads of mixed lengths on one or two classes still lose flits, fewer than
before. ``make beat-stream`` on 2177073 finds 35 to 72 of 12,000 for class 3
alone at seeds 1 to 8, and 1 to 5 for classes 0 and 1 at three of the eight
seeds; every load of the ``beat_stream`` test passes at seeds 1 to 8.

Layout of 4622abb
-----------------

Run t30 went from synthesis at ten threads:

=============================== ============== ===================
figure                          run t28        run t30
=============================== ============== ===================
synthesized area (um2)          13,687.6       13,803.6
utilization at the floorplan    52.8%          53.2%
setup before resize repair      -73.2 ps       -144.1 ps
setup after resize repair       +0.6 ps        -1.8 ps
register clock spread, tree     74.0 ps        94.5 ps
``4_cts`` setup WNS / TNS       -2.5 / -2.5    -28.0 / -497.4
``5_1_grt`` setup WNS / TNS     -44.1 / -137.4 -44.4 / -1,272.1
``5_1_grt`` hold at FF          -9.2 ps        -2.6 ps
``5_1_grt`` overflow            0              0
=============================== ============== ===================

CI on a clean clone of 6458571 then failed in ``check_floorplan``::

    utilization      FAIL  53.2% at the floorplan (target 52% within 1.0)

The isolated enqueue unit mapped for area grew by only 62 um2, so most of the
growth was synthesis sizing up a deeper path: the first quarter of each
class's allocation was looked up by the span of the port that the round robin
chose, after the round robin. Taking the chosen port's own lookup instead (an
AND-OR, the same function) read 13,704.1 um2 and 52.8% at the floorplan.
Keeping only the lowest free quarter for short writes would have saved 57 um2
more, but that form lost flits in one of 3,000 mixed-length loads. Run t30 was
stopped at 80% of the first detailed-route pass (13,975 violations), and its
databases up to ``5_1_grt`` stay in the build folder.

Run t31 is the RTL of 1b3240b from synthesis (taken from a two-thread
synthesis of the same RTL in a separate checkout) at ten threads. It had not
finished its detailed route when this record was written, so no routed figure,
sign-off run or layout picture of the new RTL exists yet. After the tree's
repair (``4_cts``) it read setup -1.4 ps (TNS -1.4 ps) at SS, hold +8.1 ps at
FF, and a register clock spread of 86.8 ps at SS, against -2.5 ps, +9.9 ps
and 74.0 ps on run t28, with 0.6 ps of setup slack after the placement's
repair as on run t28. Its last global route had no overflow and read:

=============================== ============== ============== ==============
``5_1_grt``                     run t28        run t30        run t31
=============================== ============== ============== ==============
setup WNS at SS                 -44.1 ps       -44.4 ps       -13.9 ps
setup TNS at SS                 -137.4 ps      -1,272.1 ps    -62.7 ps
hold at FF                      -9.2 ps        -2.6 ps        -6.6 ps
register clock spread at SS     73.1 ps        98.6 ps        86.6 ps
=============================== ============== ============== ==============

Its detailed route had just started when this record was written.
