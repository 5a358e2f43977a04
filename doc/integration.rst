QoS regulator bridge: integration notes
=======================================

``qrb`` goes onto the compute die as one flat hard block in ASAP7, timed at
850 MHz (1,176 ps) at the slow corner with end-of-life derates. It has one
clock, a synchronous reset, 16 scan chains and 2,025 signal pins, and it carries
the fabric's 288-bit ring segment from its north edge to its south edge. The
core is 136.62 x 204.93 um, sized for 52% starting utilization of the
synthesized netlist within the frozen outline, inside margins of 0.54 um at
the west and east edges and 0.81 um at the north and south
(``flow/floorplan.tcl``). The outline is therefore 137.70 x 206.55 um
(28,441.9 um2), exactly 1.5 times as tall as wide. The figures below from run
t24 are of the release 1.0 database, whose outline was 138.24 x 206.28 um. Every port goes straight to or from a flop, so no path
crosses the block without a register.

The meaning of each pin is in "QoS regulator bridge: interface and registers"
(``doc/interface.rst``), and the reasons behind the floorplan, clock and budgets
in "QoS regulator bridge: design plan" (``doc/plan.rst``). The block is not
signed off (see `Status`_).

Views
-----

``make views`` builds the hand-off views from the final database
``build/flow/6_final.odb`` and the GDS and netlist written beside it. They land
in ``build/views``, which is not committed, so every integration starts by
rebuilding them. From a final database that already exists::

    make views

Run t28 took its database through the ECO stage to the views::

    make eco finish gds views

================================ ==========================================================
file                             contents
================================ ==========================================================
``build/flow/6_final.odb``       routed database (not copied into ``build/views``)
``qrb.gds``                      layout with fill, streamed from ``6_final.def``
``qrb.v``                        final netlist with the scan chains stitched, without taps
                                 and fill
``qrb_physical.v``               the same with tap, filler and decap cells
``qrb.lef``                      abstract, written with ``-bloat_occupied_layers``
``qrb_SS.lib``, ``qrb_FF.lib``   timing model, one corner per OpenROAD session
``qrb_SS.spef``, ``qrb_FF.spef`` parasitics of the routed block
``qrb_SS.sdc``, ``qrb_FF.sdc``   functional-mode constraints at each corner, propagated clock
``pins_<edge>.csv``              pin order of each edge, held to ``doc/pins/``
================================ ==========================================================

Each timing view comes from a session that holds one corner only, because with
both corners loaded the fast model would take the slow corner's clock to output
and hide hold misses at the top. The Liberty is written from the corner's SDC
with its ``set_driving_cell`` lines removed and with a clock source latency of
0. Left in, the SDC's port driver would be counted into every arc (about 25 ps
on the clock), so the arcs start at the pins and the die's own drivers come on
top. Each corner's SDC carries that corner's derates (1.11 late at SS, 1.09 on
the clock at FF). The kit has one set of extraction rules, so the two SPEF
files hold the same network.

Note the following gaps in the views:

* The SDC views cover the functional mode only. The shift mode has no written
  view, and its source is ``constraints/qrb_shift.sdc``.
* The register file ``fakeregfile_128x64`` has no layout in the kit, so its ten
  instances are empty cells in the GDS.
* The SRAM macros come from the kit's typical-only model, so every macro arc in
  the Liberty views is an estimate.

``make views`` reads every view back before it passes: OpenROAD reads the LEF,
both Liberty files, both netlists on the kit's cells, and each corner's SPEF and
SDC on them, and KLayout reads the GDS and holds its top cell to the
abstract's outline. Any warning or error that a reader prints about a view fails
the target, and ``make views-readback-selftest`` shows each reader failing on a
copy of the views cut short. The pin orders of the final database must equal
the committed ones in ``doc/pins/``.

Pins
----

Pins are placed with the floorplan (``flow/pins.tcl``) and never move. The
committed orders are ``doc/pins/pins_north.csv``, ``pins_south.csv``,
``pins_east.csv`` and ``pins_west.csv``, written by ``flow/views.tcl`` from the
pin stage (``make pin-orders``). Each row gives the order, pin, layer and centre.

Each group of pins is spread evenly over its span and snapped to the 48 nm
track grid (offset 12 nm) of M4 on the west and east edges or M5 on the north
and south edges. The flow stops if a group gets less than two tracks (96 nm) a
pin. No AXI pin lies within 20 um of a west core corner, since the hold buffers
of the inputs crowd the corners when the pins run into them. The south edge's
completion, sideband, clock, reset and scan pins sit at a fixed 192 nm. Pin
shapes are 0.24 um deep at the die edge. Counts below are from the port list of
``rtl/qrb.sv`` and positions from ``doc/pins/``.

===== ===== ===== ============================================================ ===================== ===============
edge  layer pins  order                                                        span (um)             step (um)
===== ===== ===== ============================================================ ===================== ===============
west  M4    1,124 four AXI ports of 281 (AR 67, AW 67, W 147), port 0 at the    y 21.132 to 185.148   0.144 or 0.192
                  north, each in a quarter of the edge less 20 um at both
                  corners, AR then AW then W
east  M4    259   ``d2d_credit`` at the north, ``d2d_flit[0]`` to ``[255]``,   y 21.804 to 184.476   0.624 or 0.672
                  ``d2d_flit_valid``, ``d2d_ready``, over the middle 80% of
                  the edge
north M5    288   ``ring_in[0]`` at the west to ``ring_in[287]``, over the      x 78.204 to 116.940   0.096 or 0.144
                  data columns
south M5    354   from the west, completions 10 and sideband 21, then ``clk``,  x 57.900 to 116.940   0.192, then as
                  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (35)                              the north edge
                  around the core's centre, then ``ring_out`` 288
===== ===== ===== ============================================================ ===================== ===============

Every ``ring_out`` bit is at exactly the x of its ``ring_in`` bit. The clock,
reset and scan pins lie from x 65.868 to 72.396 um, and the completion and
sideband pins from 57.900 to 63.660 um.

Ring feed-through
-----------------

``rtl/qrb_ring.sv`` is two 288-bit registers in a row, so ``ring_out`` is
``ring_in`` two cycles later. Stage 1 is placed under ``ring_in`` at the north
edge and stage 2 over ``ring_out`` at the south edge, and the segment between
them runs on M5 across the write-buffer macros. The stages take no reset, so a
reset of the bridge never drops the ring traffic of other partitions. The ring
is clocked by ``clk`` like the rest of the block, and the die must count two
cycles of ring latency for every instance it passes.

Clock
-----

``clk`` is the only clock. A BUFx12 stands at the pin, and up to three BUFx24
repeaters are added on the way to the tree's roots while its edge is slow
(``flow/cts.tcl``). The constraints drive ``clk``, like every input, with
a ``BUFx2_ASAP7_75t_R`` and limit the clock-path transition to 60 ps at every
corner (``constraints/electrical.sdc``). The die's clock at ``clk`` therefore
has to be as sharp as that driver gives. The Liberty leaves the driver out (see
`Views`_).

================================== ================== ================== =========================================
figure                             SS                 FF                 run
================================== ================== ================== =========================================
transition at the ``clk`` pin      not yet measured   not yet measured
mean port register clock           366.5 ps           222.5 ps           run t26 final database, sign-off
                                                                         ``clocks`` (268.4 ps at TT)
register clock, earliest to latest 362.4 to 453.0 ps  218.3 to 283.9 ps  run t26 final database, flow extraction
register clock spread              90.6 ps            65.6 ps            run t26 final database, flow extraction
worst clock transition in the tree 93.6 ps            86.6 ps            run t26 final database, clock-layer
                                                                         report (limit 60 ps)
================================== ================== ================== =========================================

The port registers lie within 41.3 ps of their mean at SS, 36.1 ps at TT and
34.7 ps at FF (sign-off ``clocks``, limit 58.8 ps).

Port budgets
------------

Every port delay counts from the mean register clock. The constraints call
``at_mean_arrival clk``, which names the register whose clock lies nearest the
mean at every corner as the reference pin of each ``set_input_delay`` and
``set_output_delay``. A neighbour's budget therefore starts at the block's mean
clock arrival above (367.4 ps at SS, 223.5 ps at FF), not at the ``clk`` pin. Sign-off holds
every port register within 5% of the period (58.8 ps) of that mean.

============================== ===================================================== ============ ============
interface                      ports                                                 outside (ps) inside (ps)
============================== ===================================================== ============ ============
AXI                            ``axi*``                                              470          671
die-to-die adapter             ``d2d_*``                                             640          501
completions and sideband       ``cpl_*``, ``sb_*``                                   530          611
ring                           ``ring_in``, ``ring_out``                             590          551
reset and scan, functional     ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     470          \-
every port, shift mode         all                                                   4,000        \-
============================== ===================================================== ============ ============

The outside figure is the maximum input or output delay, and the inside one is
the period less that delay and the 35 ps setup uncertainty. Minimum delays are
0 on every port, with 8 ps of hold uncertainty. Inputs are timed as driven by a
``BUFx2_ASAP7_75t_R`` and outputs as loading 5 fF, with data transitions held to
90 ps. A neighbour that drives more weakly or loads more is outside what was
timed.

Reset
-----

``rst_n`` is synchronous and active low. It goes through two sampling flops
and one registered tree stage. If *E* is the first edge that samples it high,
the first transfer of any kind is taken at edge *E* + 3. If *F* is the first
edge that samples it low, every ready and valid output and ``d2d_ready`` are low
from the cycle that ends at *F* + 3. A reset of the bridge alone, with its
neighbours running, does this at each interface:

================= ===============================================================================
interface         effect
================= ===============================================================================
AXI ports         every ready is low. Requests not yet sent as flits, their beats and pending
                  sideband answers are discarded. The fabric side shares ``rst_n``, drops the
                  rest of each cut write and answers with SLVERR every request taken before the
                  release whose response was not returned before *F*. From *F* the response
                  block returns no response to those requests and still completes their tags.
d2d               ``d2d_flit_valid`` and ``d2d_ready`` are low and the credit count is 0.
                  Credits are ignored while ``d2d_ready`` is low. Its fall aborts every write
                  whose later beats were cut, and the far side completes its tag.
completions       no flit is sent and every ``cpl_valid`` is dropped until ``cpl_drained`` has
                  been seen high. It is then latched until the next reset.
sideband          ``sb_valid`` stays low until ``cpl_drained`` has been seen.
registers         back to their reset values, buckets and urgencies to 0.
ring              not reset. ``ring_out`` keeps following ``ring_in``.
================= ===============================================================================

Scan
----

Full scan has 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, with
``scan_en`` on every scan flop and on the test enable of every clock gate. The
chains are stitched after placement (``flow/scan.tcl``) and restitched after the
clock tree in the tree's order, the flops of one clock net together. The ten
macros are not on the chains. The ASAP7 scan flop has only an inverted output,
so every stage inverts, and the patterns must allow for it. In the RTL
``scan_out`` is tied low, so scan must use the netlist view ``qrb.v``.

Shift runs at 100 MHz (``constraints/qrb_shift.sdc``), and every port has a
4,000 ps budget, 40% of the period. ``scan_en`` is free in that mode, so its
paths to the test enables of the scan flops and clock gates are timed there
against its port budget, and it is held at 0 in the functional mode by case
analysis (own check ``scan_enable``). Run t26's final database has 16 chains of
852 or 853 flops, and they shift end to end (own check ``scan_shift``).

Power
-----

The block's supply pins are its M9 straps of VDD and VSS. The grid
(``flow/pdn.tcl``) has no straps on M6 or M7, which are kept for the clock
trunks.

====== ============ ============= ========== ==================================================
layer  width (um)   spacing (um)  pitch (um) use
====== ============ ============= ========== ==================================================
M1, M2 0.018        \-            rows       rails under the cell rows
M5     0.12         0.072         5.4        core straps, 4.0 um pitch over the macros
M8     1.6          1.6           10.8       mesh, joined to M5 by stacks of seven rows of cuts
M9     1.6          1.6           10.8       mesh and supply pins
====== ============ ============= ========== ==================================================

The block's own static drop must stay within 3% per rail. On run t26's final
database the sign-off ``ir`` check read 19.0 mV on VDD (2.71%) at command
queue 2's macro and 13.8 mV on VSS (1.97%) at command queue 3's. Both are estimates, since the macro power comes from the
typical-only SRAM Liberty, and the kit gives M8 and M9 no resistance, so the
flow takes theirs from the extraction rules. The drop is counted from the M9
pins, and the compute die's grid adds its own drop on top of it. The whole
sign-off run on the same database records 98.5 mW for the block
(``runs/signoff.csv``), also an estimate.

Metal
-----

Signals use M1 to M7 and power M8 and M9 (``signoff/qrb.limits.toml``). Clock
trunks above the leaf level run on M6 and M7 at three times the minimum width
(96 nm) and twice the spacing (64 nm), since the deck forbids even multiples of
the width on those layers. Leaf clock nets use M2 to M5, and over the macros M6
is the only horizontal signal layer. The abstract is written with ``-bloat_occupied_layers``, so every layer
that carries a shape of the block is obstructed over its whole outline. Since
the block uses M1 to M9, the die must route no wire over it.

Instances on the die
--------------------

The compute die carries four instances, one for each memory-chiplet link, and
each serves one memory partition while its ring segment carries the other
partitions' traffic through it. Every figure in this page is for one instance.
Each instance adds its own two ring cycles, 16 scan chains, supply drop and
power, and a reset of one instance leaves the others and the ring running.

Liberty against sign-off
------------------------

``make liberty-compare`` times every port twice at each corner, once on the
routed block with its SPEF and once on the Liberty view in a top of its own.
Both sides see the same clock at ``clk``, port delays of 0 against it, a 20 ps
input edge and 5 fF loads, so the difference of each port's worst setup and
hold slack is the model's own error. The report gives it by interface in
``build/views/liberty_compare_SS.rpt`` and ``_FF.rpt``, and fails on a port that
is timed on one side only or whose two slacks differ by more than 25 ps. The
views are of the func mode, whose constraints hold ``scan_en`` at 0, so the
flat side holds it too. On run t28's views it fails at SS, the model's slack
less the flat slack, by interface, being::

    interface                check   ports      min      max     mean
    AXI                      setup    1124   -244.8    462.3   -227.2
    AXI                      hold     1124   -229.3    440.5    426.1
    die-to-die               setup     249   -234.0    469.6    442.3
    die-to-die               hold      249   -234.0    436.9   -225.6
    completions, sideband    setup      30   -241.3    451.2    197.4
    completions, sideband    hold       30   -233.7    434.0     11.5
    ring                     setup     576   -240.0    462.3    111.4
    ring                     hold      576   -236.6    442.5    102.4
    reset, scan              setup      33   -241.8    452.4     95.3
    reset, scan              hold       33   -236.5    435.4    108.9

Outputs read about +450 ps in setup and -216 ps in hold, inputs about -234 ps
in setup and +437 ps in hold, far more than any model error and of the order
of the clock's insertion delay, so the comparison itself, or the clock latency
in one of its two sides, is in question. It is not yet explained, and until it
is, the Liberty views are not to be used for the top's port timing in place of
the netlist and SPEF. The FF comparison did not run, since the SS one stopped
the target.

Status
------

The block is not signed off. The current RTL (de44a61) was laid out as run
t28 (``runs/t28-bucket-select.rst``): flow of de7bab5 to the detailed route,
the ECO stage of 439d521, finish and the views. Its whole sign-off run
(``runs/signoff.csv``) passes routing, traced LVS, power, IR, equivalence, the
RTL against the netlist, the gate-level bench, hold at every corner and port
skew. The clock figures in the tables above are still run t26's; on run t28
the register clock spread is 89.6 ps at SS and 60.5 ps at FF. What remains
under ``signoff/pending``:

==================== ===============================================================================
row                  run t28 final database
==================== ===============================================================================
``qrb:slack``        setup -6.6 ps at SS in func (3 endpoints, -7.9 ps in all), port 0's W skid to
                     the write buffer's macro (typical-only model, an estimate)
``qrb:electrical``   44 pins over 90 ps at SS (worst 107.8 ps); TT and FF pass
``qrb:drc``          one V1.S.2 marker in the 59 of 294 windows that the deck sampled
``qrb:clocks``       clock slew 73.4 ps at TT on 7 of 14,166 clock pins
``clock_layers``     38 faults in the clock-layer report (trunk wire off M6 and M7 beyond pin
                     access, and transition)
``clock_transition`` 98.2 ps at SS (56 pins) and 70.5 ps at FF (15 pins) against 60 ps
``liberty_compare``  model against flat slack beyond 25 ps on every interface, not yet explained
                     (see `Liberty against sign-off`_)
==================== ===============================================================================

Release 1.0 (run t24's database, RTL of 32f02d6, ``runs/t24-route-of-t23.rst``)
predates the write-buffer change and the die of 1.5; its views are not those
of the current RTL. The SRAM has a typical-only Liberty, so every path through
a macro, the supply drop and the power are estimates.
