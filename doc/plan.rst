QoS regulator bridge: design plan
=================================

``qrb`` sits between the compute die's fabric and the die-to-die adapter of one
memory partition. It takes AXI4 read and write requests from four fabric ports,
queues them by class of service, and sends one 256-bit flit per cycle to the
adapter, each flit carrying one command and one write beat. Per-source token
buckets decide which commands may go. Class weights, refreshed every window as
in "CoQoS: Coordinating QoS-aware shared resources in NoC-based SoCs", section
3.3.3, and per-source urgency decide which one goes first. A tag table measures
each request's round trip, and sources that run late against their latency
target are pushed up. The fabric's 288-bit ring segment crosses the block from
north to south through two pipeline stages.

What the block shows at its pins is specified in ``interface.rst``. This page
covers the structure, the floorplan, clocking, power and the budgets behind
them. The block is one flat level in ASAP7, signed off at 850 MHz at the slow
corner (SS, 0.63 V, 100 C) with end-of-life derates.

Data flow
---------

A read goes through six registers on its way out:

======= =====================================================================
cycle   step
======= =====================================================================
*n*     AR handshake on the port
*n* + 1 pin register, legality checks
*n* + 2 port input register (skid)
*n* + 3 enqueue into the class queue, bypassed into the empty class window
*n* + 4 candidate key register
*n* + 5 grant and tag
*n* + 6 flit register, ``d2d_flit_valid``
======= =====================================================================

That is six cycles of the ten allowed. A write's AW takes the same first two
steps and then leaves the input register for its port's list of accepted
writes, where it waits for its W beats. An AW taken at edge *a* is in the list
from cycle *a* + 3 at the earliest. Its first beat can be taken at edge *a* + 2
at the earliest, because ``wready`` counts an AW only from the cycle after its
handshake, so the beat reaches the W input register just as the AW reaches the
list. The write joins the class queue at the enqueue step only once its last
beat is at the write buffer, so nothing in a class queue or window ever waits
for W data:

======= =====================================================================
cycle   step
======= =====================================================================
*b*     last W handshake
*b* + 1 W input register, the last beat is written to its bank
*b* + 2 the write leaves the list for the enqueue unit
*b* + 3 stage register of the class queue
*b* + 4 window slot, candidate key register
*b* + 5 grant and tag
*b* + 6 flit register
======= =====================================================================

The interface allows twelve cycles up to the window slot, which leaves room for
a busy bank and for older writes of other classes in the same list. Its beats
leave in grant order, one per flit, behind the command.

Units
-----

=================== ======================================================================
unit                job
=================== ======================================================================
``qrb_axi_port``    pin and input registers on AR and AW, input register on W, legality
(four)              checks, byte parity of W, the list of accepted writes that steers W
                    beats, register-window decode on port 0, the wait-at-head rule and the
                    sideband hold
``qrb_enqueue``     one command per class per cycle from the four AR heads and the four
                    lists, round robin, write-buffer chunk reservation for the AW heads,
                    and the per-source order across ports
``qrb_cmd_queue``   class FIFO in one 128x64 macro, bypass into the window when empty,
(four)              read-ahead to refill the window
``qrb_window``      the class's four oldest commands in flops, with the same-source order
(four)              rule and each slot's starved flag
``qrb_bucket``      32 token buckets with both-outcome eligibility
``qrb_arbiter``     registered keys, pairwise compare of 16 candidates, class usage and the
                    window counter
``qrb_tag_table``   ``NUM_TAGS + 3`` entries, free list, latency of each completion, the
                    ``cpl_drained`` latch
``qrb_urgency``     per-source latency error and 3-bit urgency
``qrb_wbuf``        256-beat write buffer in six macros, free quarters, beat stream
``qrb_flit_out``    credit counter, flit assembly and the output register
``qrb_cfg``         register packets from port 0, sideband responses
``qrb_ring``        two 288-bit stages with no reset
``qrb_reset``       two sampling flops and a registered reset tree
``qrb_sram_2p``,    wrappers for the macro and the ICG cell
``qrb_clock_gate``
=================== ======================================================================

Input registers
~~~~~~~~~~~~~~~

Every AR and AW input pin goes straight into a flop, the pin register. It takes
the pins at every edge at which the channel's ready is high, behind a clock
gate enabled by the valid and the ready. We decode the request checks from the
pin register into flags that are registered with the request as it moves into
the channel's two-entry skid, so the flags of the head, and the requests to the
enqueue unit formed from them, start at flops. W beats need no checks and land
in a skid directly.

================ ============================== ==========================================
entry            loaded from                    left when
================ ============================== ==========================================
pin register     the pins, while the ready is   the skid's own ready is high
                 high
main entry       the pin register (W: the pins) the head is taken, or into the spare
spare entry      the main entry, if not taken   the head is taken
================ ============================== ==========================================

On AR and AW both readies are registered, and neither looks at a valid pin. The
skid's ready for the next cycle is high when its spare entry will then be free.
The pin register holds its request while the skid's ready is low, so it is a
third entry of the channel, and its ready (``arready`` or ``awready``) for the
next cycle is

``ready_next = skid_ready_next | !(ready | pin_valid & !skid_ready)``

which counts the pin register as full after every cycle in which its ready was
high. A channel whose head is taken in every cycle still takes a request in
every cycle, and a stalled channel holds three.

A request can wait in a pin register while a later request of the same source
and class on another port moves on, so the order between ports covers the pin
registers too. The enqueue unit keeps one age matrix of the twelve AR entries
and one of the twelve AW entries. A pin register becomes the youngest entry at
every edge at which its ready is high, and the main and spare entries take
the bits of the entry below them at every edge at which the skid's ready is
high. Both strobes come from flops, and each bit is at most a 4:1 mux of the
old bits behind the young-entry override. An entry emptied this way
keeps stale bits, which are never read because the compare looks at valid
entries only. A pin register entry is never a head, since it has no flags yet,
but a head of another port waits behind it.

The grant loop
~~~~~~~~~~~~~~

The arbiter's loop is the one path that cannot be pipelined. Each cycle it goes
from the sixteen key registers through 120 pairwise compares to a one-hot
grant, and from there into the eligibility, usage and key registers of the
next cycle. The key is {starved, lifted, within weight, urgency, class rank,
age}, eleven bits behind the candidate bit.

A grant changes four things that the next cycle's keys depend on: the granted
slot leaves, its source's bucket is charged, its class's usage grows, and a slot
of the same source that waited behind it becomes a candidate. For each slot we
compute in the grant cycle what each of these bits would be if that slot were
granted, from count and usage registers that already hold the previous grant.
The one-hot grant then only selects, so no adder sits behind the compare tree.
Each window slot also keeps its bucket as a 32-bit one-hot select (bit
{write, src}), decoded on the fill path and written with the command, so the
loop's bucket select starts at a register instead of a 5-to-32 decode.
An earlier form of the plan took the "still eligible" bit a cycle late, which
let three 16-beat reads out of a 20-beat balance.

The starved flag and the lift are registered per slot as a two-bit level, and
urgency, class rank and age as one registered bit per pair of slots. None of
them needs the grant of the same cycle. The weight bits sit between the two in
the key, and they are registers that already hold the last grant, so each pair
compares the two levels, then the two classes' weight bits, and otherwise takes
its pair bit. That is a select of three register values ahead of the same
15-input AND as before, so the loop gains no compare level.

Starved slots
~~~~~~~~~~~~~

Each window runs a 10-bit cycle count, and each slot keeps the count at its
fill next to the command. When the count comes round to that value again, the
slot's flag rises and holds until the grant or the next fill. We compare against
the next count, so the flag is up from the 1,023rd cycle in the slot and the
registered key takes effect from the 1,024th. For example, a read that enters
its window in cycle 100 outranks every slot that is not starved from cycle
1,124 on. The stamps are written behind the slot's clock gate with the command,
so a slot needs no adder and no enable logic of its own.

Accepted writes
~~~~~~~~~~~~~~~

Each port keeps up to four accepted writes in flops, with the whole command and
its first buffer quarter. A new write takes the lowest free slot. A 4-entry FIFO of slot
numbers gives the order in which the W beats fill the buffer, and a small age
matrix the order in which complete writes leave. The list offers its oldest
complete write to the enqueue unit as a one-hot class request. A write that
was offered and not taken steps aside for a cycle, so a write of a busy class
does not hold back a younger one of another class.

The per-source order across ports is kept by list slot. When an AW takes its
space, the enqueue unit compares its source and class with the sixteen listed
writes of all four ports and names the one that is not queued yet, and the
write waits until that one has been queued. There is one at most, since a
source holds space for two ungranted writes of a class at most. Every port
shows which of its listed writes are still unqueued, and each listed write
watches the one that it names, so no comparison runs across the ports at the
enqueue step. The input registers still follow the wait-at-head rule, so writes of one
source take their space in the order taken.

A write leaves the list as soon as its last beat asks for its bank, not when the
bank takes it. The bank round robin grants within four cycles, and the first
beat of the write is read at the earliest four cycles after it has left, so the
last beat is always written first. The slot is freed once both the beat and the
command are gone. Waiting for the bank's write instead cost the bench's
throughput run a few beat cycles whenever all four ports wrote to one bank.

A request that the bridge answers itself closes its channel from the move into
its answer register until the sideband handshake, and the next request of that
channel can leave its input register at the second edge after it. The
configuration unit keeps the channel of the answer on offer and reports the
handshake to that channel alone.

Command word
~~~~~~~~~~~~

A queued command holds direction (1 bit), port (2), ID (6), source (4),
address (40), length (8), size (3) and burst (2), which is 66 bits, plus the
4-bit first buffer quarter of a write. The class is the queue's own. The macro
word is 64 bits. A write or a FIXED or WRAP read has ``len`` of 15 or less, so
``len[7:6]`` carries the burst type and ``len[5:4]`` the chunk. A one-bit flop
array beside each queue marks the two other forms: an INCR read, which needs
all of ``len``, and a write of up to four beats, whose ``len`` needs two bits
and whose quarter takes ``len[5:2]``.

Write buffer
~~~~~~~~~~~~

The buffer holds 256 beats in two banks of 128 words. Each bank is three
macros side by side, a 192-bit word of 128 data, 16 strobe and 16 parity bits
and ``wlast``. Each bank takes one write and one read per cycle.

Each class owns 64 beats, as four chunks of 16 beats or 16 quarters of 4
beats, taken when the AW leaves its input register, one quarter for every four
beats. A write of up to four beats takes the lowest free quarter of its class.
A write of 5 to 8 beats takes half a chunk (quarters 0 and 1, or 2 and 3), a
write of 9 to 12 beats quarters 0 to 2, and a longer write the whole chunk.
Halves and three-quarter spans go first into chunks already in use, and
otherwise into the highest free chunk, so short writes gather in the low
chunks and whole chunks stay free for the long ones. Every span starts at a
quarter whose low bits are clear where the beat index runs, so the beat's
place is still the first quarter ORed with the index. A write of 5 to 8 beats
always has ``len[2]`` set, so its queued command carries the half in that bit.
A source may hold space for two ungranted writes of a class at most,
so a writer with slow W beats or an empty bucket leaves at least half the
class's buffer to the others. Its count per source and class stays two bits, as
it was for whole chunks, and falls at the write's issue to the buffer, a cycle
after the grant, where the source comes with the grant. Granted writes leave
within the 32-beat pause, so they need no limit per source.

A beat's place *p* in its class (0 to 63, the first quarter times four plus the
beat's index) decides its bank, *p*\ [0] xor *p*\ [2] xor *p*\ [4] xor the
class's bit 0, and its word, the class and *p*\ [5:1]. The beats of every
write alternate between the banks, and so do the first beats of consecutive
quarters, so the four ports' beats use both write ports whatever the class mix.
Each bank grants one of its asking ports per cycle in round robin, which is at
most four cycles for any port.

Granted writes wait in a 16-entry FIFO in grant order, with their class,
first quarter, length and tag (tags are below 128, so seven bits). The arbiter grants a write only while
15 or fewer granted writes wait to leave, besides the 32-beat pause, so the
FIFO cannot overflow (an assertion checks it). Sixteen one-beat writes still
keep the stream fed, since a write's beat leaves three cycles after its grant.

The space is held from the AW move until the write's last beat leaves: the W
beats at half a beat per cycle with all four ports writing, 5 cycles from the
last beat to the grant, up to 32 cycles behind earlier beats, and the beats
out. For a 16-beat write that is under 90 cycles, and 16 chunks over 90 cycles
carry 2.8 beats per cycle. A one-beat write takes a quarter for 9 to about 45
cycles, and the 64 quarters carry more than one write per cycle. In both cases
the buffer keeps up with the one beat per cycle that the link takes, with
margin, and the 32 waiting beats keep the stream fed.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

One 128-bit write beat per cycle at 850 MHz is 16 bytes times 0.85 GHz,
13.6 GB/s, which is exactly the required rate, so the beat stream may not lose
a single cycle in steady state. Beats of consecutive writes are read back to
back from the banks.

An AW that waits in its input register holds every later AW and W beat of its
port, whatever their class. It waits for free space of its class, for its
source's two ungranted writes of the class, or for an older AW of its source
and class on another port, and only grants of its own class end the first two.
With the class rank and the weights alone, the writes that hold that space or
count against that source can stay ungranted while other classes have
candidates, until the stalled ports have let every window run empty, and the
refill then costs flits without a beat. The writes of the waiting AW's class
are therefore lifted (``doc/interface.rst``, Write buffer) while it holds up an
AW of another class. A wait for an older AW on another port ends when that
port's head moves, and the oldest AW of such a chain waits for its own class
or source, so the lift follows the chain to its end for an AW of another
class. With four ports a chain is at most three heads long, so the enqueue
unit forms the chains from the direct waits in two squaring steps.

The lift is kept narrow, so that it takes from the weights only what the
stalled ports need. Reads are never lifted, and a port whose input register
holds only AWs of the head's class lifts nothing. The lift looks at the input
registers alone, so an AW of another class that waits at the pins of a full
register is not seen. A lifted
write that is not a candidate (its bucket is empty or its beats have not all
come) changes nothing. A lift of the whole class, reads included, would let a
slow writer at one port's head keep its class above the weights for as long
as its beats trickle in.

A write's space is also what keeps the heads moving. While every port's head
waits on one class, that class's 64 beats must hold the writes still filling
as well as the granted beats queued ahead of the flits, and a space that
returns only when the queued beats have run out leaves the refill too late.
Each write therefore takes one quarter per four beats, and goes where it
breaks up the least free space, so that a class holds close to its beats of
data and keeps whole halves and chunks for the longer writes.

The bench's ``beat_stream`` run checks under full write loads, sources in
turn over all ports and the registers at reset, that no flit goes without a
beat once the buffer has filled: 16-beat writes of all classes and of one
bank, one-beat writes, one- and two-beat writes, and writes of 1 to 16 beats,
the one-beat and mixed-length loads at eight seeds, and the mixed-length load
at eight more seeds at which whole-chunk space lost flits. The ``slow_writer``
run checks that the lift leaves the weights alone where a slow writer waits at
a port's head, ``lift_chain`` that a head holding up another class through a
second port's head lifts its class's writes in time, and ``lift_long_chain``
the same two ports along a chain. ``read_flood`` checks that complete writes
enter a class queue that reads keep full.

The required rate is not yet met for every full write load. Three kinds of
load still leave flits without a beat, and the own check ``make beat-stream``
runs each of them and fails:

* Mixed lengths on one class or on two (the bench's ``beat_narrow`` loads).
  With every head on one class, its 64 beats must hold the writes being filled
  and up to 32 granted beats, and the gaps that mixed spans leave make that too
  little, since a write's space returns only when its last beat has left.
  Class 3 alone loses 35 to 72 of 12,000 flits at every seed from 1 to 8, and
  classes 0 and 1 lose 1 to 5 at three of the eight seeds.
* A full input register of the waiting class (``lift_full_register``). One-beat
  writes of classes 0 to 2 run at full load, and early in every window each
  port gets three class 3 AWs of a source of its own, then two of other
  sources. The source's first two writes stay ungranted behind classes 0 to 2,
  so every port's input register fills with class 3 AWs whose head waits for
  its source, while an AW of another class waits at the pins. The lift sees no
  other class, classes 0 to 2 are granted until they run dry, and the refill
  comes one flit too late after each arrangement: 11 of 12,000 flits without a
  beat at every seed from 1 to 8.
* Whole-chunk heads on space that short writes break up (``chunk_wait``).
  Writes of 1 to 16 beats of all classes run at full load, and every 500
  cycles each port gets four groups of a class 3 write of 13 or 16 beats, a
  one-beat write of another class and two one-beat class 3 writes. The four
  heads then wait for a whole class 3 chunk while four or more quarters are
  free, with class 3 lifted and every listed write granted, and 31 to 86 of
  12,000 flits go without a beat at seeds 1 to 8.

Each arranged test also fails when some port never reaches the wait that its
script sets up. Over random draws these causes are rare with classes drawn
from all four: ``scripts/beat_sweep.sh`` found no loss in one-beat loads at
seeds 1 to 10,000, and 3 flits in one of 9,000 mixed-length loads (seed 4549).
A mend needs the lift to see AWs of another class at the pins of a full input
register, and a class's space returned sooner and in smaller pieces than a
write's whole span at its last beat.

Tags and round trip
~~~~~~~~~~~~~~~~~~~

A tag is taken at the grant, one cycle before its flit leaves, and can be
granted again two cycles after its completion arrives at the pins. With a round
trip of *T* cycles counted at the pins, a tag is therefore busy for *T* + 3
cycles. At one grant per cycle that needs *T* + 3 tags, so a table of
``NUM_TAGS + 3`` entries holds full command rate for every round trip up to
``NUM_TAGS`` cycles, and loses a cycle from ``NUM_TAGS + 1`` on.

Credits
~~~~~~~

A credit pulse is registered, added to the count, and seen by the grant logic,
so it can be spent by a flit three cycles after it arrives. An adapter that
returns a credit *R* cycles after taking a flit therefore needs a buffer of
*R* + 3 flits to take one flit per cycle. The count is 8 bits.

Buckets
~~~~~~~

Counts are in 1/256 of a beat, so a source can be given any rate from 1/256 to
nearly 4 beats per cycle. The count ranges from -256 beats (a 256-beat read
granted at a count of 0) to the largest depth of 255 beats, which needs an
18-bit signed register. At the smallest rate a source waits at most 65,536
cycles (77 us) after a 256-beat read, and 4,096 cycles after a 16-beat write.

Instance count and NUM_TAGS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count instances in the synthesized netlist that ORFS writes
(``1_2_yosys.v``, from ``make synth``): every standard cell, buffers and tie
cells included, plus the ten macros. Taps, fill, scan swaps and repair buffers
come later and are not counted. The trial syntheses of the first complete RTL
gave these figures:

============ ========== ======= ============= ============
``NUM_TAGS`` cells      flops   of them BUFx2 area (um2)
============ ========== ======= ============= ============
96           73,690     11,186  7,372         12,126
128          80,920     11,986  7,679         13,065
160          77,395     12,786  7,859         12,854
============ ========== ======= ============= ============

Those trials mapped without ABC. Every setting is above the planned 50,000,
and 96 comes nearest, so ``NUM_TAGS`` is 96 and the table holds 99 entries.
The count does not move evenly with the tag count because the tag number
widths and the free-list structure change with it.

The flow now keeps ORFS's default ABC script, which gave 50 ps better slack
before placement. With it the frozen RTL (32f02d6) synthesizes to 79,313 cells
with the macros (13,393 um2) in runs t11 and t21. The planned size is
therefore 80,000 instances at ``NUM_TAGS`` 96, the smallest accepted tag count,
in place of the first estimate of about 50,000, and the synthesized count is
held to it. It is within the specification's ceiling of 100,000 cells.

The flow synthesizes flat, so the split by unit comes from a second synthesis
that keeps every module (``make synth-units``, table in
``build/synth_units/unit_cells.rst``). Nothing is optimized across the kept
boundaries there, so it counts 94,393 cells, 19% more than the flat netlist,
mostly buffers and inverters at the boundaries. Its shares are a guide to
where the cells go:

=============== ====== ========== =====
unit            cells  area (um2) share
=============== ====== ========== =====
``u_bucket``    28,885 3,264.9    30.6%
``u_arbiter``   9,661  1,103.6    10.2%
``u_tag_table`` 7,201  1,262.4    7.6%
``u_enqueue``   6,018  709.4      6.4%
``u_cfg``       5,729  694.5      6.1%
four ports      18,108 2,479.8    19.2%
``u_wbuf``      4,355  2,170.2    4.6%
``u_urgency``   3,079  363.7      3.3%
four queues     5,196  1,740.0    5.5%
``u_ring``      1,152  193.2      1.2%
``u_flit_out``  1,052  153.7      1.1%
four windows    3,876  588.9      4.1%
reset and top   81     10.7       0.1%
total           94,393 14,735.0   100%
=============== ====== ========== =====

The buckets hold a third of the block. Each of the sixteen sources has a read
and a write bucket with an 18-bit signed count, a rate adder and a depth
compare, so they add up to about 1,800 cells a source. The macros count as
one cell each (one in each queue, six in ``u_wbuf``).

Timing budget
~~~~~~~~~~~~~

================================================ ==========
item                                             ps
================================================ ==========
period                                           1176
setup uncertainty                                -35
scan flop clock to output and setup, derated     -85
clock-path variation on the uncommon branches     -40
left for logic and wire, derated                 1016
the same before the 1.11 slow-corner derate      about 915
================================================ ==========

We plan with 900 ps of logic and wire per stage between regions and 930 ps
within a leaf cluster. The grant loop and the ring stage are held to 900 ps.

Port budgets leave the internal share of each port path as the period less the
outside delay and the setup uncertainty: AXI 671 ps (470 outside), d2d 501 ps
(640), completion and sideband 611 ps (530), ring 551 ps (590). Every port goes
straight to or from a flop, so these paths carry only wire, buffers and the
flop itself.

The SRAM's clock to output is 218 ps in its typical-only Liberty, about 253 ps
with the 10% typical-only derate and aging. The read path from the six
write-buffer macros through a 2:1 bank select into the flit register needs
about 350 ps, which leaves room for the 90 ps transition limit on that wide
path. The macro inputs need 50 ps of hold at every corner (an estimate, as is
every SRAM figure here).

Pins
~~~~

=========== ========================================================= =======
edge        signals                                                   pins
=========== ========================================================= =======
west        four AXI ports of 281 pins (AR 67, AW 67, W 147)          1124
east        ``d2d_flit`` 256, ``d2d_flit_valid``, ``d2d_ready``,       259
            ``d2d_credit``
south       ``ring_out`` 288, completions 10, sideband 21, clock,      354
            reset and scan 35
north       ``ring_in``                                                288
=========== ========================================================= =======

The west edge is the crowded one. Its 1,124 pins stay 20 um clear of both
west core corners, where the hold buffers of the inputs could spread only one
way, and take the 164 um between at three M4 tracks (144 nm) or more a pin.

Floorplan
---------

The core is a rectangle exactly 1.5 times as tall as wide, sized for 52%
utilization of the synthesized cells with scan flops and the ten macros. Data
flows from west to east.

=================== =========================================================
region              contents
=================== =========================================================
west band, 25 um    the four AXI ports, port 0 at the north
command column      the four queue macros abutted in one column, mirrored so
                    their pins face east
centre              windows in front of the queue pins, buckets, the arbiter,
                    configuration to the north near port 0, tag table and
                    urgency to the south near the completion pins
data columns        bank 0 mirrored to face east, bank 1 facing west, with a
                    channel of at least 22 um between them for W steering,
                    beat reads, macro hold buffers and the flit register
east band           flit output buffers and the d2d pins
north and south     ring stage 1 under ``ring_in``, stage 2 over ``ring_out``
=================== =========================================================

The ring pins sit over the data columns and the ring runs on M5 across the
macros, where no cell pin competes. Each ``ring_out`` bit is placed directly
below its ``ring_in`` bit. The west-to-east datapath stays on M2 to M4, with M6
only over the macros, and M6 and M7 are kept mostly for the clock trunks.

Every row segment beside a macro is at least 18 um long after its halo, or is
tapped at both ends, because the tap inserter leaves rows under 14 um bare and
no cell may be more than 30 um from a tap.

Clocking
--------

There is one clock, ``clk``, with no crossings. The tree is rooted at the
``clk`` pin in the south centre. Every clock net above the leaf level is routed
on M6 and M7 at three times the minimum width (96 nm) and twice the spacing
(64 nm), because the deck forbids even multiples of the width on those layers.
Leaf nets use M2 to M5. We aim for about 300 ps of insertion delay and under
40 ps of skew, with a 60 ps clock transition at every corner.

Each macro's two clock pins load 50 fF together, as much as a hundred flops. A
buffer hung on an ordinary leaf would give about 74 ps of transition at SS, so
each macro gets its own leaf driver within 5 um of its clock pins. Those drivers
are tapped so that the macro clocks arrive about 20 ps before the nearby flops
at FF, which eases the 50 ps hold requirement of the macro inputs. Room for about
two hold buffers per macro input is kept in front of each macro.

Clock gates are ICG cells behind ``qrb_clock_gate``, with ``scan_en`` on their
test enable. A gate that clocks at most 32 registers within 100 um (half
perimeter) drives them itself, with no buffer below it, so that its output is a
leaf net. That covers the 99 tag table entries, whose 23 registers each lie
across the table's bit slices. A gate at the largest size whose registers still
see too slow an edge gets a twin on the same clock and enables, which takes the
far half of them.

Port budgets count from the mean register clock. The gates of the registers on
port paths (the AR and AW pin registers, the W input registers and the flit
register) are tapped from the tree where their registers come nearest that mean
at SS.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled by two flops and fanned
out as a registered tree, one copy per unit, so no reset net spans the block in
one cycle. The ring stages take no reset.

Test
----

Full scan uses ``SDFHx*`` flops swapped in for the synthesized ``DFFHQN*``
flops after floorplanning, and stitched after global placement into 16 chains
of equal length by location. After the clock tree each chain keeps its strip
of flops and is restitched in the tree's order: the flops of one clock net
together, subtrees one after another, so that a shift step parts from its
neighbour's clock path as low in the tree as it can and carries little
clock skew or derate into its hold check. The macros are not on the chains. The ASAP7 scan
flop has only an inverted output, so every second bit of a chain is inverted,
which the shift test allows for. ``scan_en`` is held at 0 in ``func`` and at 1
in ``shift`` by case analysis in the sign-off constraints. The flow's own
constraints leave it free, so that the flow times and repairs the shift paths
behind the clock gates too.

Power
-----

The grid has M1 and M2 rails under the cell rows, M5 straps, and M8 and M9
straps joined to M5 by via stacks, with no straps on M6 or M7, which stay free
for the clock trunks. The M9 straps are the block's supply pins. Each macro's
M4 supply stripes are reached by M5 straps over it. Static IR drop must stay
within 3% per rail with 2 mW per macro.

Over the macros M6 is the only horizontal signal layer, so the via stacks
there are kept short: each stack from a macro's M5 strap to M8 has seven rows
of cuts (0.52 um), and closes 1.04 um of every 10.8 um of M6 tracks across a
column, where a full stack under a 1.6 um M8 strap closed 3.2 um. The global
router does not count these stacks in its capacity.
