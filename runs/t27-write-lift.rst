Run t27: the write lift
=======================

Run t27 takes the RTL of f310bd1 through the whole flow from synthesis, at
eight threads, from an empty flow folder. It is the first run of the write
lift (review rows R23 and R24), which keeps a write beat in every flit under
full write loads of one-beat and mixed-length writes. The final database of
this record is the detailed route finished without the ECO stage
(``FINISH_FROM=5_2_route``, folder ``build/flowR``); the ECO stage ran beside
it from the same ``5_2_route`` (see Not run or not met).

The write lift
--------------

``make beat-stream`` on the RTL of 576a9b0 (run t26) lost flits without a
write beat under full write loads of one-beat writes and of writes of 1 to 16
beats. An AW that waits at a port's head for space of its class, or for its
source's two ungranted writes of the class, holds every later AW and W beat of
the port, and the writes whose grants would end the wait stayed ungranted
behind classes of higher rank or within their weight until every window ran
empty.

A first form (8ec4b98) raised the waiting AW's whole class above the weights.
It met the beat stream, but the design review showed a slow class 3 writer at
one port's head lifting class 3 reads over class 0 in almost every cycle
(R24). The committed form lifts only the writes of the class, and only where
the waiting head holds up an AW of another class, in its own input register or
through a port whose head waits behind one of its entries. Forms tried on the
bench before it, at 8 to 22 seeds:

===============================================  ==================================
form                                             flits without a beat
===============================================  ==================================
press bounded to 32, 64 or 128 cycles a window   up to 29 in 12,000 (mixed lengths)
lift of the waiting source's writes only         1 to 2 at four seeds of 8 (one-beat)
lift a cycle later                               2 at one seed of 8 (one-beat)
lift without the look along a chain              2 and 4 at two seeds of 22
committed form (f310bd1)                         none at 42 seeds, every load
===============================================  ==================================

On the sign-off bench (loads (a) and (b) at seeds 2 to 9, every other load at
seed 2) and ``make beat-stream`` (every load at seeds 1 to 8):

==========================  ==========================  ==========================
load                        576a9b0                     f310bd1
==========================  ==========================  ==========================
one-beat writes             0 to 8 of 12,000            0 at every seed
writes of 1 to 16 beats     9 to 46 of 12,000           0 at every seed
16-beat writes              0                           0
==========================  ==========================  ==========================

The new ``slow_writer`` run gives class 0 15,203 of 20,000 grants beside the
slow writer (76 on 8ec4b98), and ``lift_chain`` catches a lift that never looks
along the chain.

Synthesis gives 81,873 cells and 13,668.3 um2 of cells and macros, against
80,081 and 13,481.7 on 576a9b0, so the frozen core of 136.62 x 204.93 um
starts at 52.58% (``vt_hold``, target 52 +- 1%).

Stages
------

==================  ========  =================================================
stage               time (s)  result
==================  ========  =================================================
global placement    1,178
placement repair    237       setup +1.1 ps at WC (ideal clocks)
clock tree          865
tree repair         494       setup -29.0 ps at SS (TNS -362.5), hold +23.8 SS
                              and +8.4 FF
route stage         1,223
last global route   547       no overflow; setup -98.0 ps (TNS -1,298.9), hold
                              -17.8 SS and -24.0 FF
detailed route      4,784     0 violations after 29 passes
finish                        setup -139.4 ps at SS (TNS -6,503), hold -16.1 SS
                              and -16.0 FF (flow report, extracted)
==================  ========  =================================================

The detailed route fell from 39,850 violations to 8,395, 6,602, 415, 96, 66,
66 and 5, then held at 1 to 3 for twenty passes before reaching 0, at eight
threads where run t26 used twelve. Wire length 1,035,149 um, 1,288,199 vias.

Every failing setup path starts at ``u_window2.slot_command[129]``, the source
bit of window 2's slot 1, and runs through the bucket selection and its carry
chain into ``u_arbiter.candidate``, with eight placement and wire buffers on
the way. That logic did not change with the lift; the placer put window 2 and
the arbiter further apart than in run t26, where the worst path was -29.3 ps
from port 3's AR skid.

Whole sign-off run on the final database (``build/flowR``): lock, placement,
size, structure, grid, design, macros, crossings, equiv, coverage, bench, lvs,
parasitics, corners, power (98.2 mW), ir, routing, gatesim, drc and mutants
pass; slack and electrical are open (``signoff/pending``); ``rtl`` fails (374
RTL and 346 netlist registers without a partner). Own checks: ``scan_shift``,
``reset_x``, ``vt_hold``, ``check_derates``, ``scan_enable`` and
``beat_stream`` (40 of 40 loads) pass; the clock-layer report fails on 44
faults (127.5 ps at SS, 133.8 ps at FF).

Not run or not met
------------------

- The ECO stage ran from the same ``5_2_route`` at six threads. Its repairs
  took setup from -139.4 to -34.5 ps on estimates (12 endpoints), inserted 36
  hold buffers and left 3,266 nets to route again. Since run t26's trial
  showed that the detailed router drops the wires of nets without guides, the
  stage now routes the whole block again along its guides. That route fell
  from 14,097 to 11,477 violations over its second and third passes and was
  stopped to land this record, so it left no database.
- ``make liberty-compare`` was not run on these views.
- The sign-off run's ``rtl`` failure is not explained yet.
