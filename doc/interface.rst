QoS regulator bridge: interface and registers
=============================================

This page is what the bridge shows at its pins. It is the contract for the
RTL, the reference model and the testbench, so every number that a test needs
is given here once. The arbitration follows the weight-based memory scheme of
"CoQoS: Coordinating QoS-aware shared resources in NoC-based SoCs", section
3.3.3, raised by a per-source urgency and, for writes whose grant frees an AW
that holds up a port's input, by a lift (`Write buffer`_).

All signals are sampled at the rising edge of ``clk``. A cycle is named after
the edge that ends it, so "a flit at cycle *f*" means ``d2d_flit_valid`` is high
in the cycle that ends at edge *f* and the adapter takes the flit at that edge.
A handshake (``valid`` and ``ready`` both high) happens at the edge.

Ports
-----

West edge, four AXI4 request ports (``K`` is 0 to 3, port 0 is the northmost).

==================== ===== ====== =====================================================
signal               dir   width  meaning
==================== ===== ====== =====================================================
``axiK_arvalid``     in    1      read address valid
``axiK_arready``     out   1      read address taken
``axiK_arid``        in    6      AXI ID
``axiK_araddr``      in    40     byte address
``axiK_arlen``       in    8      beats minus one (0 to 255)
``axiK_arsize``      in    3      bytes per beat, as a power of two
``axiK_arburst``     in    2      0 FIXED, 1 INCR, 2 WRAP, 3 reserved
``axiK_arsrc``       in    4      source (master) number, 0 to 15
``axiK_arcos``       in    2      class of service, 0 is the highest
``axiK_aw*``         \-    \-      the same fields for writes (``awvalid`` ... ``awcos``)
``axiK_wvalid``      in    1      write beat valid
``axiK_wready``      out   1      write beat taken
``axiK_wdata``       in    128    write data
``axiK_wstrb``       in    16     byte strobes
``axiK_wlast``       in    1      last beat of the burst, carried to the flit
==================== ===== ====== =====================================================

East edge, to the die-to-die adapter.

==================== ===== ====== =====================================================
signal               dir   width  meaning
==================== ===== ====== =====================================================
``d2d_flit_valid``   out   1      a flit is on ``d2d_flit`` (spends one credit)
``d2d_flit``         out   256    command and write beat, see `Flit format`_
``d2d_ready``        out   1      the bridge is out of reset and counts credits
``d2d_credit``       in    1      one credit returned (a pulse per credit)
==================== ===== ====== =====================================================

South edge, to and from the response block.

==================== ===== ====== =====================================================
signal               dir   width  meaning
==================== ===== ====== =====================================================
``cpl_valid``        in    1      a request has been answered to its master
``cpl_tag``          in    8      the tag of that request
``cpl_drained``      in    1      no completion is owed for tags issued before the
                                  bridge's last reset
``sb_valid``         out   1      a sideband response is offered
``sb_ready``         in    1      the response block takes it
``sb_port``          out   2      AXI port of the request
``sb_id``            out   6      its AXI ID
``sb_write``         out   1      1 for a write (answer with one B beat), 0 for a read
``sb_len``           out   8      its ``arlen`` or ``awlen`` (a read is answered with
                                  ``sb_len + 1`` R beats)
``sb_resp``          out   2      0 OKAY, 2 SLVERR
==================== ===== ====== =====================================================

Ring and test.

==================== ===== ====== =====================================================
signal               dir   width  meaning
==================== ===== ====== =====================================================
``ring_in``          in    288    fabric ring segment, north edge
``ring_out``         out   288    ``ring_in`` two cycles later, south edge
``clk``              in    1      the only clock
``rst_n``            in    1      synchronous reset, active low
``scan_en``          in    1      scan shift enable, 0 in functional mode
``scan_in``          in    16     scan chain inputs
``scan_out``         out   16     scan chain outputs, stitched after placement (0 in RTL)
==================== ===== ====== =====================================================

Reset
-----

``rst_n`` passes through two sampling flops and one registered tree stage. Let
*E* be the first edge that samples ``rst_n`` high. The tree releases after edge
*E* + 2, so ``d2d_ready``, ``arready`` and ``awready`` are high from the cycle
that ends at *E* + 3, and the first transfer of any kind is taken at edge *E* + 3.
Likewise, when ``rst_n`` is first sampled low at edge *F*, ``d2d_ready`` and
every ready and valid output are low from the cycle that ends at *F* + 3 until
the next release, and the logic is held in reset at every edge from *F* + 3 on.
No port takes a transfer at an edge at which its logic is in reset.

``wready`` is high only while a write taken on that port still expects beats.

A reset of the bridge alone, with its neighbours running, does this:

================== ==========================================================================
interface          effect
================== ==========================================================================
AXI ports          every ready is low. Requests taken but not yet sent as flits, their
                   buffered beats and pending sideband answers are discarded.
d2d                ``d2d_flit_valid`` and ``d2d_ready`` are low and the credit count is 0.
                   Credit pulses while ``d2d_ready`` is low are ignored. After the release
                   the adapter returns one credit for each free entry of its buffer, so
                   flits from before the reset that it still holds are credited only once
                   they leave it. When ``d2d_ready`` falls, the far side drops the later
                   beats of a write whose beats stopped (by ``beat_tag``) and still
                   completes its tag.
completions        tags issued before the reset may still complete. Until ``cpl_drained``
                   has been seen high at an edge, no flit is sent and every ``cpl_valid``
                   is dropped, including one at that same edge. ``cpl_drained`` is then
                   latched until the next reset. The response block raises it only when
                   every tag issued before the reset has completed, flits still held in
                   the adapter included. If *D* is the first edge that samples
                   ``cpl_drained`` high, the first grant can come at *D* + 3 and the
                   first flit at *D* + 4.
sideband           ``sb_valid`` is low, and stays low until ``cpl_drained`` has been seen,
                   so that no answer overtakes a response to a request from before the
                   reset.
registers          every register returns to its reset value, buckets to a count of 0,
                   urgencies to 0, the window counter restarts.
ring               not reset. ``ring_out`` keeps following ``ring_in`` two cycles later.
================== ==========================================================================

The bridge cannot tell the W beats of a write cut by its reset from those of
the next write, nor answer the requests it discarded. The fabric side of each
port therefore takes part in a reset of the bridge, as its reset input is the
same ``rst_n``: from the first edge at which it sees ``rst_n`` low it drops the
remaining W beats of every write whose AW the bridge has taken, and answers
with SLVERR every request that the bridge took before the release and whose
response the response block had not returned before edge *F*. From *F* on, the
response block returns no response to those requests, sideband answers
included, and still completes their tags for ``cpl_drained``. Every request
therefore gets exactly one response. The bridge's ready outputs stay low
until the release, so no request or beat is taken in between, and the first
W beat taken after the release belongs to the first AW taken after it.

On the link side, a reset cuts a write whose command has left but whose later
beats have not. ``d2d_ready`` falling is the abort: the far side ends each such
write without its missing beats (its ``beat_tag`` marks which write a beat
belongs to) and completes its tag, so ``cpl_drained`` rises once every tag
from before the reset has completed.

Requests
--------

Every AR and AW is taken into its port's input register when ``arready`` or
``awready`` is high. A legal request that is not for the register window is
queued in its class (``arcos`` or ``awcos``), granted once, and sent in exactly
one flit. A write is queued in its class only once its last beat is in the
buffer (see `Write buffer`_), so commands in a class queue or window never wait
for W data, and a read is never held behind a write whose beats have not come. A write's beats follow in later flits or in the same flit. W beats are
taken only for a write whose AW has been taken on the same port, in AW order,
``awlen + 1`` beats per write (``wlast`` is carried, not checked).

A request that breaks one of the rules below is refused. It is never sent to
the link and is answered on the sideband with SLVERR, ``sb_len`` equal to its
own ``arlen`` or ``awlen``. A refused write is answered after all its
``awlen + 1`` W beats have been taken and dropped.

=== =========================================================================
no. refused when
=== =========================================================================
1   the burst type is 3 (reserved)
2   the size is over 4 (more than the 16-byte data bus)
3   a WRAP burst has a length other than 2, 4, 8 or 16 beats
4   a WRAP burst's address is not aligned to its size
5   an INCR burst crosses a 4 KB boundary: with ``a = addr[11:0]`` rounded down
    to the size, ``a + (len + 1) * 2^size > 4096``
6   a FIXED burst is longer than 16 beats
7   a write is longer than 16 beats (``awlen > 15``)
8   port 0 only: a read of the register window
9   port 0 only: a write to the register window that is not a legal register
    packet (see `Registers`_)
=== =========================================================================

The register window is byte addresses ``0xFF_FFFF_F000`` to ``0xFF_FFFF_FFFF``
on port 0. On ports 1 to 3 those addresses are ordinary memory.

A request that the bridge answers itself (a refused request or a register
write) waits in its channel's input register until every earlier request of
the same port and direction has completed, that is, until ``cpl_valid`` has
arrived for each of their tags. A request counts as uncompleted from its AXI
handshake on. Later requests on that channel wait behind it until its answer
has been taken on the sideband (``sb_valid`` and ``sb_ready`` high at an edge),
so a later memory request of the same port and direction never reaches the
link, nor completes, before the response block holds the answer. The response
block returns responses of one port, direction and ID in the order in which
it receives them: sideband answers at their handshake, memory responses at
their completion.
The response block raises ``cpl_valid`` for a tag only after it has returned
that request's response, so a sideband response never overtakes a memory
response of the same port and direction.

Sideband
--------

The sideband carries one response at a time, and at most one every two cycles.
While ``sb_valid`` is high and ``sb_ready`` is low, every ``sb_*`` output holds.
The order between different ports and directions is free.

Flit format
-----------

One flit carries one command and one write beat, either of which may be empty.
Reserved bits are 0.

============ ======== =================================================
bits         field    meaning
============ ======== =================================================
0            cmd_v    a command is present
1            write    1 for a write command
9:2          tag      tag of the command
11:10        port     AXI port
17:12        id       AXI ID
21:18        src      source
23:22        cos      class
63:24        addr     byte address
71:64        len      ``arlen`` or ``awlen``
74:72        size     ``arsize`` or ``awsize``
76:75        burst    ``arburst`` or ``awburst``
77           beat_v   a write beat is present
78           last     the beat's ``wlast`` as taken
79           \-       reserved
95:80        strb     the beat's ``wstrb``
111:96       parity   byte parity, bit *i* is the XOR of data bits 8 *i* + 7 to 8 *i*
239:112      data     the beat's ``wdata``
247:240      beat_tag tag of the write that the beat belongs to
255:248      \-       reserved
============ ======== =================================================

Beats of a write leave in order, one per flit, in the flit of their command or
later, and every beat of a write leaves before any beat of a write granted
after it. Write grants pause while more than 32 granted beats or more than 15
granted writes wait to leave.

Credits
-------

The bridge holds a count of flits the adapter can take. It is 0 at reset, grows
by one for each ``d2d_credit`` pulse while ``d2d_ready`` is high, and falls by
one for each flit. No flit leaves at a count of 0. The adapter must never have
more than 255 credits outstanding. A credit that arrives at cycle *c* can be
spent by a flit at cycle *c* + 3 at the latest, so with an adapter that returns
each credit *R* cycles after it takes the flit, a depth of *R* + 3 credits keeps
one flit per cycle.

Tags and completions
--------------------

Each grant takes a tag that is not outstanding. The bridge has ``NUM_TAGS``
tags for requests between the pins and three more for its own pipeline, so tag
numbers run from 0 to ``NUM_TAGS + 2`` and fit the 8-bit ``cpl_tag``. Which free
tag is chosen is not specified. A tag is outstanding from the grant until its
``cpl_valid``, and is not reissued before then. A ``cpl_valid`` for a tag that
is not outstanding, or before ``cpl_drained`` has been seen, is dropped.

The round trip is counted at the pins, from the cycle a flit leaves to the
cycle its completion arrives. A completion at cycle *f* + *T* for a flit at
cycle *f* has a round trip of *T*. With a round trip of ``NUM_TAGS`` cycles or
less, a command can be granted in every cycle. With a longer round trip, up
to ``NUM_TAGS + 3`` requests can be outstanding at the pins. With ``NUM_TAGS + 1`` the table
runs dry and a cycle is lost once every ``NUM_TAGS + 4`` cycles or so. A freed
tag can be granted two cycles after its ``cpl_valid``.

Arbitration
-----------

Each class keeps its four oldest commands in a window. A window slot is a
candidate in a cycle when all of these hold:

* it holds a command,
* its source's bucket for its direction is eligible,
* no older slot of the same class holds a command of the same source and direction,
* for a write, no more than 32 granted beats and no more than 15 granted
  writes wait to leave (its beats are already in the buffer, since it was
  queued only then),
* a tag is free and a credit is left for its flit beyond the one that the flit
  of the next cycle takes, whether that flit carries a grant or a waiting beat
  (so while beats wait and credits arrive one at a time, flits carry beats
  alone),
* ``cpl_drained`` has been seen since the last reset.

Of the sixteen candidates, one is granted per cycle. Each has a key, compared
from the most significant field down:

1. slot starved (see below),
2. write lifted (see `Write buffer`_),
3. class still within its weight in this window,
4. source urgency (0 to 7, higher wins),
5. class rank (class 0 wins),
6. age within the class (older wins).

A slot is starved from the 1,024th cycle after its command entered it, give or
take two cycles, until the command is granted. A starved candidate loses only
to other starved candidates, and a command replacing a granted one starts its
count from zero, so a command that is a candidate in every cycle from its
1,024th cycle on is granted by its (1,024 + 18)th cycle in the window. No
source's urgency or weight can hold another source's command back for longer.

Equal keys fall to the lower candidate index (class times 4 plus slot). A class
past its weight is still granted when no class within its weight has a
candidate, so no cycle is lost. The grant of cycle *g* is in the flit of cycle
*g* + 1, and every candidate bit in cycle *g* + 1 already reflects it: the
granted slot is gone, the bucket and usage have been charged, and a slot that
was waiting behind the granted one is a candidate.

With queues empty, credits available and the source eligible, an AR taken at
edge *n* is in the flit of cycle *n* + 6.

Commands reach the windows within these bounds, which the bench relies on:

* a window slot freed by a grant at cycle *g* holds the next command of its
  class, if the class has one queued, from cycle *g* + 4 at the latest,
* a write whose last W beat is taken at edge *b*, with no other command of its
  class queued or waiting to be queued, and whose AW and every earlier AW of its
  port have left their input registers by edge *b*, holds a window slot from
  cycle *b* + 12 at the latest, if one is free (a port takes at most two W beats
  of writes whose AW is still in its input register).

No bound is given for a read between its handshake and its class queue under
load, since it also waits behind its channel, for a full class queue and for
the per-source order.

The beats waiting to leave, for the 32-beat pause, are counted at the grant
cycle *g* as the beats of writes granted before *g* less the beats in flits up
to and including edge *g*. The writes waiting to leave, for the 15-write pause,
are counted the same way, as the writes granted before *g* less those whose
last beat was in a flit up to and including edge *g*.

Buckets
~~~~~~~

Each source has a read bucket and a write bucket. A bucket is a signed count in
1/256 of a beat. At every edge while the bridge runs,

``count = min(count + rate, depth * 256) - granted * (len + 1) * 256``

where ``granted`` is 1 when this cycle's grant is a command of that source and
direction. The bucket is eligible while the count is not negative. A rate
written as 0 is taken as 1, so every source drains. The count can fall at most
to -256 beats (a 256-beat read from a count of 0) and then, at the smallest rate
of 1/256 beat per cycle, needs 65,536 cycles to be eligible again. That is the
longest wait that a bucket can cause. For a write (at most 16 beats) it is
4,096 cycles.

Weights and windows
~~~~~~~~~~~~~~~~~~~

A window lasts ``WINDOW + 1`` cycles. Each grant adds ``len + 1`` beats to its
class's usage, and a class is within its weight while its usage is below its
weight. A grant in the last cycle of a window is charged to the window that
ends. At the end of each window the usages return to 0, and the weights and
window length written since the last boundary take effect. The first window
starts when the bridge leaves reset.

Urgency
~~~~~~~

Each source has a 3-bit urgency, 0 after reset. For each completion the
latency is the round trip of that request (above), counted for a write from the
flit that carries its command, and taken modulo 65,536, so a round trip of more
than 65,535 cycles is seen as a short one. The error, latency minus the
source's target, is added to the source's sum. When the sum reaches
``+STEP`` the urgency rises by one (up to 7) and the sum returns to 0. When it
reaches ``-STEP`` the urgency falls by one (down to 0) and the sum returns to
0. At 7 or at 0 the sum still returns to 0 and the urgency stays. A ``STEP`` of 0
is taken as 1. The sum is compared with ``STEP`` only when a completion adds
to it. The new urgency applies to grants from at most four cycles after
the completion. A ``TARGET`` or ``STEP`` written within four cycles of a
completion of that source may or may not apply to it (order free).

Write buffer
~~~~~~~~~~~~

Each class has 64 beats of buffer in four chunks of 16 beats, and each chunk
is four quarters of 4 beats. An AW takes its space when it leaves its
channel's input register, one quarter for every four beats or part of four. A
write of up to four beats takes any free quarter of its class, a write of 5 to
8 beats quarters 0 and 1 or 2 and 3 of a chunk, a write of 9 to 12 beats
quarters 0 to 2 of a chunk, and a longer write a whole chunk. Its command then waits in its
port's list of accepted writes, which holds up to four, in AW order. The W
beats fill the space of the oldest write of the list. Once its last beat is in
the buffer, the write leaves the list for its class queue. A complete write and
the reads of its class need the same room to enter the class queue, at least
two free entries as counted in the cycle before, and the enqueue unit serves
them in turn, so reads that keep a class queue full never keep a write out of
it. A source holds space
for at most two ungranted writes of a class, so a source whose W beats are slow
or whose bucket is empty leaves at least half of the class's buffer to the rest
of its class. An AW that finds no free space of its size, whose source already
holds space for two ungranted writes of its class, or whose port's list is
full, waits in its channel's input register. A write counts as ungranted from
its AW move to the end of the cycle after its grant. The space returns when the
write's last beat has left in a flit. A write waiting for its beats holds its
space but no place in its class queue or window, so reads and complete writes
of its class pass it.

An AW that waits at the head of its port's input register holds every later
AW and W beat of the port. Where that holds up an AW of another class, the
writes of the waiting AW's class are lifted above the weights, since only
their grants end the wait. A write in a window slot is lifted in cycle *g*
when it held the slot in cycle *g* - 1 and, in cycle *g* - 1, the AW at the
head of some port's input register

* was a memory write of the same class, with a free place in its port's list
  and no answer of the port's write channel pending,
* had no older AW of its source and class waiting in another port's input
  register,
* waited because its source already held space for two ungranted writes of
  its class, or because its class had no free space of its size, and
* had an AW of another class behind it in the same input register, or
  anywhere in the input register of a port whose AW head waited on it. A head
  waits on a port when it waits behind one of that port's entries (same
  source and class, taken later), or behind an entry of a port whose head
  waits on it in turn, so a chain of waiting heads counts to its end.

Reads are never lifted. A lifted write's grant counts against its class's
weight as any other, and starved slots still rank above it.

Under a full load of 16-beat memory writes, of classes drawn at random from
all four or from two, with sources on any ports and the registers at their
reset values, every flit carries a write beat once the buffer has filled, as
long as credits and tags are available. Other full write loads can leave
flits without a beat, so the block does not yet hold the required write rate
for every load. Mixed lengths on one class or on two lose flits at most
draws. With classes drawn from all four, flits are lost where every entry of
each stalled port's input register is of the waiting class, since the lift
does not see an AW of another class at the pins, and where heads that need a
whole chunk wait on space that short writes break up.

Registers
---------

A register packet is a write on port 0 to the register window with
``awlen`` 0, a legal size and burst, and a known register index. The index is
``awaddr[11:4]`` and the value is ``wdata[31:0]`` of the single beat; strobes
are not used and other bits are ignored. The register holds its new value from
the cycle in which the OKAY response is first offered on the sideband. Reads of
the window are refused, so registers are write-only.

============= =============== ================================== ==================
index         name            fields                             reset
============= =============== ================================== ==================
0x00 + *s*    RD_BUCKET *s*   [9:0] rate, [23:16] depth in beats rate 256, depth 64
0x10 + *s*    WR_BUCKET *s*   the same, for writes               the same
0x20 + *c*    WEIGHT *c*      [15:0] beats per window            256
0x24          WINDOW          [15:0] window length minus one     1023
0x25          STEP            [15:0] urgency step                1024
0x30 + *s*    TARGET *s*      [15:0] latency target in cycles    256
============= =============== ================================== ==================

Here *s* is a source (0 to 15) and *c* a class (0 to 3). Every other index is
refused with SLVERR and changes nothing.

Where requests meet
-------------------

========================================== ======================================================
case                                       outcome
========================================== ======================================================
same source, class and direction           granted and sent in the order taken, also when
                                           the source uses several ports. Taken at the same
                                           edge on two ports, order free.
same source and class, other direction     order free
same source, other class                   order free
same port and ID, memory requests in       order free. The flit carries port and ID, and the
different classes or sources               response block returns responses in AXI order.
same port and direction, a memory request  the sideband response waits until the memory request
then a refused or register request         has completed
same port and direction, a refused or      the memory request waits in its input register until
register request then a memory request     the answer has been taken on the sideband
same source, class and direction on two    the memory request waits in its input register until
ports, a refused or register request then  the earlier request has left its own, which it does
a memory request                           once every request before it on its port and
                                           direction has completed
a request whose class queue is full        waits at the head of its channel and holds the
                                           requests behind it, so a source held by its bucket
                                           can hold other sources' requests, on its ports and
                                           through the per-source order on others, for as
                                           long as its own commands wait
a write waiting for W beats and later      the later commands are queued and granted without
reads or complete writes of its class      waiting for it
a low-urgency source beside a high-urgency granted within 1,024 + 18 cycles of reaching the
one in a full class                        window (starved slot), when a candidate throughout
two slots of one source in one cycle       one grant, and the next cycle's eligibility already
                                           counts it
same tag                                   never two outstanding. A stale or unknown completion
                                           is dropped.
completion and grant in one cycle          the freed tag is not granted in that cycle
same class buffer                          space as above. A write waiting for beats or for its
                                           bucket never holds another source's space.
same address, read and write               order free. Addresses are not compared.
credit pulse and flit in one cycle         both counted
rate, depth, target or step written in     in force from the cycle the OKAY is offered. Grants
mid-traffic                                before it used the old value.
weight or window length written            in force from the next window boundary. Written in
mid-window                                 the boundary cycle itself (the last cycle of a
                                           window), it may take effect at that boundary or the
                                           next (order free).
register write and memory write on port 0  the register write waits until earlier port 0 writes
with the same ID                           have completed (above)
reset in mid-traffic                       see `Reset`_
========================================== ======================================================
