Run t26: the write buffer in quarters, a die of 1.5 and a timed scan enable
===========================================================================

Run t26 takes the RTL of 576a9b0 (merged at 523c5e7) through the whole flow
from synthesis, at eleven threads to the last global route and twelve for the
detailed route. It is the first run of the write-buffer change (review row
R22), the die of exactly 1.5 and the shift mode that times ``scan_en``. The
ECO stage was not run, so the final database is the detailed route finished
(``FINISH_FROM=5_2_route``). The run started from an empty build folder on a
new machine.

The write-buffer change
-----------------------

The bench's full write loads on the frozen RTL of 32f02d6 lost flits without
a write beat (``beat_stream``, seed 2):

================================  ============================  ======================
load                              32f02d6                       576a9b0
================================  ============================  ======================
16-beat writes, classes 0 to 3    5 of 20,000                   0 of 20,000
16-beat writes, classes 0 and 1   67 of 12,000 (13.524 GB/s)    0 of 12,000
one-beat writes                   1,237 of 12,000 (12.198)      0 of 12,000
1 to 16 beats                     55 of 12,000 (13.538)         42 of 12,000 (13.552)
workload run, 16-beat writes      7,998 beats in 8,000 flits    8,000 in 8,000
================================  ============================  ======================

Over seeds 1 to 8 (``make beat-stream``) the 16-beat loads and the one- and
two-beat load lose nothing, one-beat writes lose 1 to 6 flits in 12,000 at
seven seeds and writes of 1 to 16 beats 11 to 42. Where they lose, the AW
heads of three ports wait for space in one class while its other space is
held by granted writes that are still leaving, and the fourth port's head
waits behind the per-source order across ports.

The first form of the change (eight quarters per source, a 32-entry FIFO of
granted writes and 16-bit masks of unqueued quarters) synthesized to 90,025
cells and 14,658.6 um2 of cells and macros, against 79,313 and 13,393.0 for
32f02d6. At 52% that needed a die of 30,949 um2, over the frozen outline of
28,520 um2. The committed form counts ungranted writes per source, pauses
grants at 15 waiting writes so the FIFO stays at 16, and names one predecessor
per listed write:

=======================  ==========  ===========  ==========
synthesis                32f02d6     first form   576a9b0
=======================  ==========  ===========  ==========
cells (ORFS report)      79,313      90,025       80,081
flops                    13,567      14,768       13,638
cells and macros (um2)   13,393.0    14,658.6     13,481.7
=======================  ==========  ===========  ==========

Outline
-------

The core is 253 steps, 136.62 x 204.93 um at 51.91% starting utilization,
and the die with margins of 0.54 and 0.81 um is 137.70 x 206.55 um
(28,441.9 um2), exactly 1.5 times as tall as wide (``vt_hold``,
``check_floorplan``). The pin orders in ``doc/pins`` come from this run's
``2_4_pins``.

Stages
------

==================  ========  =================================================
stage               time (s)  result
==================  ========  =================================================
global placement    1,057
placement repair    195       WNS -96.4 to 0.0 ps, hold -12.0 ps
clock tree          940       108 idle clock buffers removed; 16 chains of 852
                              or 853 flops restitched in tree order, 3,569
                              steps between clock nets, 67.4 mm of chain
tree repair         395       setup -30.6 ps at SS (TNS -372.5), hold +22.5 SS
                              and +9.8 FF
route stage         984
last global route   413       no overflow; setup -8.4 ps (TNS -29.9), hold
                              +2.3 SS and -4.8 FF; 1,134,577 um
detailed route      2,293     0 violations after the ninth pass
finish              271       setup -29.3 ps at SS (TNS -436.6), hold -2.1 SS
                              and -6.5 FF (flow report, extracted)
==================  ========  =================================================

The detailed route fell from 36,632 violations to 7,876, 6,575, 271, 37, 27,
27, 27 and 0, in 38 minutes, where runs t23 and t24 had needed 2.4 hours for
1,675 markers after ten passes. Hold buffers stay at 3.96% of cell area (6,471
buffers, ``vt_hold``), so the two bands of hold buffers on scan inputs are
gone. No antenna violation. Wire length 941,200 um, 1,223,643 vias.

Own checks on the final database: ``scan_shift`` (16 chains of 852 or 853
flops), ``reset_x``, ``vt_hold`` (SLVT 3.10% of cells), ``check_derates`` (36
items) and ``scan_enable`` (13,638 flop and 508 clock-gate SE pins timed at
both corners) pass. The clock-layer report fails on 37 faults against 150 on
run t24: trunk wires off M6 and M7 beyond pin access, and a clock transition of
93.6 ps at SS (70 pins over 60 ps) and 86.6 ps at FF (29 pins). The views were
written and read back clean (``make views``).

Not run or not met
------------------

- The ECO stage, in a folder of its own from ``5_2_route`` with the clock
  nets left as routed (``QRB_ECO_CLOCK_PASSES=0``): its repairs (81 buffers,
  52 resized, 14 hold buffers) took setup to +0.08 ps on estimates and left
  735 nets to route again, and the incremental global route ended without the
  trunk-rule loop of run t24. Its detailed route stopped twice on DRT-1231 at
  ``u_tag_table.entry[1752]/D``, which the error message did not name; with the
  pins taken from the router's lines the third try went on, but the router
  worked over the whole block (9,775 violations after the first pass, 1,145
  after the ninth) and the try was stopped. Setup, hold and slew are as
  routed.
- ``make liberty-compare`` was not run on these views.
