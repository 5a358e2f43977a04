Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each row is a fault that could
be shown with a failing case. The plan carries each fix, and no requirement was
eased. Rows R14 and R15 were found while the specification was written, R16 to R21 in a second reading of the plan against the requirements, R22 and R23 by full write loads on the bench after layout, R24 and R25 in a review of the fix of R23, R26 and R27 by full write loads over 300 random draws after the layout of that fix, and R28 and R29 by arranged full write loads after the fix of R27.

Bench runs are named by their ``+test=`` argument (``tb/qrb_tb.sv``). Flow runs
are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A read rate written as 0 leaves a source with a negative count for ever.
       Its reads fill the class window, the queue fills, the AXI channels stall,
       and the register write that would undo it waits behind a data AW on
       port 0. Only a reset recovers.
     - A rate of 0 is taken as the smallest step (1/256 beat per cycle). Counts
       are in 1/256 beat. The longest wait is stated: 65,536 cycles after a
       256-beat read.
     - ``buckets``: rate 0 on one source in mid-traffic, all other sources and
       the register path complete
   * - R2
     - high
     - Reset of the bridge alone. (A) credits go to 0 and the adapter, which
       was not reset, returns none, so no flit ever leaves. (B) credits returned
       while the reset tree still holds are lost. (C) a completion for a tag
       issued before the reset frees the same tag number issued after it.
     - ``d2d_ready`` output, after which the adapter returns its depth. Credit
       pulses while it is low are ignored. ``cpl_drained`` input: no flit until
       it has been seen, and completions before that are dropped.
     - ``reset``; the message model ``model/qrb_messages.m``
   * - R3
     - high
     - An illegal AR with ``arlen`` 31 and an illegal AW with the same ID give
       the same sideband word, so the response block cannot tell one B from 32
       R beats. A read of the register window fails the same way.
     - Sideband carries ``sb_write`` and ``sb_len``. Writes are limited to 16
       beats. A refused write is answered after its W beats are dropped.
     - ``errors``: every refused kind, read and write, field by field
   * - R4
     - high
     - A register write with ``awid`` 4 is answered in a few cycles while a
       memory write with ``awid`` 4 is still 100 cycles from its B, so same-ID
       responses reach the master out of order.
     - A request that the bridge answers itself waits at the head of its
       channel until every earlier request of its port and direction has
       completed. ``cpl_valid`` comes only after the response was returned.
     - ``regs``: same ID on a memory write and a register write
   * - R5
     - high
     - The "still eligible after one grant" bit was formed a cycle early, so
       three 16-beat reads were granted from a 20-beat balance. The
       within-weight bit lagged the same way and let a class take twice its
       weight.
     - Every bit that a grant changes is computed for both outcomes in the
       grant cycle from registers that already hold the last grant. The grant
       only selects.
     - grant model ``model/qrb_grant.m``; ``buckets`` and ``weights`` check
       the exact count and usage bounds
   * - R6
     - medium
     - With the tag taken at grant and freed after the completion input
       register, a tag is busy for the round trip plus 3 cycles, so 128 tags
       give 97.7% of full rate at a 128-cycle round trip.
     - ``NUM_TAGS + 3`` entries. The round trip is counted at the pins.
     - ``tags``: full rate at ``NUM_TAGS``, a lost cycle at ``NUM_TAGS + 1``
   * - R7
     - medium
     - Both ring stages were reset with the bridge, so a reset of the bridge
       alone turned about nine flits of other partitions' ring traffic into
       zeros.
     - The ring stages take no reset.
     - ``reset``: ring traffic checked across the reset
   * - R8
     - medium
     - A ring allocation of the class buffer frees only in order, so one source
       with an empty bucket or a slow W master throttles every other source of
       its class to a few percent.
     - Per-class free list of 16-beat chunks (with R15).
     - ``buckets``: a stalled writer and a full-rate writer in one class
   * - R9
     - high
     - Each macro's clock pins load 50 fF. On a register leaf, a BUFx12 at SS
       gives about 74 ps against the 60 ps limit.
     - Each macro has its own leaf driver within 5 um of its clock pins.
     - routed run, clock transition at every corner (not yet run)
   * - R10
     - medium
     - Macro inputs need 50 ps of hold at every corner. A flop gives about
       42 ps at FF, so about 800 inputs are 15 to 21 ps short.
     - Macro clocks about 20 ps early at FF. Room for two hold buffers per
       macro input.
     - routed run, hold at FF and the hold-buffer share (not yet run)
   * - R11
     - high
     - An 18 um channel less two 2 um halos leaves 14 um rows, which get no
       taps. The outline 125 x 185 um was 1.48, not 1.5.
     - A bank channel of at least 22 um. Every row segment beside a macro is at
       least 18 um or tapped at both ends. Outline height exactly 1.5 times the
       width.
     - ``scripts/check_floorplan.tcl`` in CI and ``signoff run --early`` on the
       placed database
   * - R12
     - high
     - With ``scan_en`` held at 1 in the flow, registers behind clock gates are
       untimed in shift, so shift hold is never repaired. Sign-off finds about
       -19 ps at FF, or -78 ps across gated branches.
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off mode SDCs set
       case analysis.
     - sign-off run, hold in ``shift`` at FF (not yet run)
   * - R13
     - medium
     - The plan gave 950 ps per stage. With the scan flop's clock to output,
       setup and clock-path variation, paths between regions have about
       900 ps.
     - 900 ps between regions, 930 ps within a leaf cluster, grant loop and
       ring stage held to 900 ps.
     - placed timing at SS of the trial netlist (``runs/``)
   * - R14
     - medium
     - The queued command word is 66 bits (direction 1, port 2, ID 6, source 4,
       address 40, length 8, size 3, burst 2), and a write also needs its
       2-bit buffer chunk. The macro word is 64 bits, not the 62 that the plan
       counted.
     - The chunk rides in ``len[5:4]`` of a write, and the burst type is kept
       in a 2-bit flop array beside each queue.
     - every bench run checks flit fields against the request
   * - R15
     - medium
     - With four 16-beat chunks per class, one source whose W master stalls or
       whose bucket is empty can hold all four chunks of its class, and R8
       comes back.
     - A source holds at most two chunks of a class.
     - ``buckets``: a stalled writer and a full-rate writer in one class
   * - R16
     - high
     - A write entered its class queue at AW acceptance and then waited in the
       window for its beats. Two sources with two 16-beat AWs each fill the
       four slots of class 2. If their masters hold back W until a class 2 read
       returns, that read never reaches the window and the class hangs for
       every source.
     - A write is queued in its class only once its last beat is in the
       buffer. Until then it holds a chunk and waits in its port's list of up
       to four accepted writes.
     - ``window_deadlock``, ``write_order``
   * - R17
     - high
     - The limits apply 5% OCV and a 90 ps slew limit only. A path with
       +20 ps at 1.05 fails at the 1.11 end-of-life derate, and an 80 ps clock
       transition passes.
     - The sign-off SDCs carry the aging derates by corner role and a 60 ps
       clock-path transition limit, so the sign-off timing and electrical
       checks apply them.
     - ``scripts/check_derates.tcl`` (``make check-derates``)
   * - R18
     - medium
     - A reset of the bridge alone during a write cuts its beats in the link.
       The far side waits for beats that never come, so ``cpl_drained`` never
       rises and no flit is sent again.
     - ``d2d_ready`` falling aborts every cut write. The far side ends it
       without the missing beats and completes its tag.
     - ``reset_write_abort``
   * - R19
     - high
     - Urgency is compared before age. A source at urgency 7 that keeps a class
       window full wins every grant, and a source at urgency 0 in that class
       never gets a completion that could raise it.
     - A key bit above the weight bit marks a slot that has held its command
       for 1,024 cycles. A candidate is then granted within 18 more cycles.
     - ``starvation``
   * - R20
     - high
     - A refused read left its channel for the sideband register at once. A
       later memory read with the same ID could complete while ``sb_ready``
       was low, so the master took the memory data as the answer to its first
       read.
     - The answer holds its channel until its sideband handshake, and the
       response block keeps arrival order per port, direction and ID.
     - ``sideband_order``
   * - R21
     - medium
     - After a reset of the bridge alone the fabric still sends the rest of a
       cut write's beats, which are taken as the data of the next write, and
       the masters of discarded requests wait for ever.
     - The fabric port shares ``rst_n``. It drops the rest of each cut write
       and answers every taken and unanswered request with SLVERR. The bridge
       takes nothing until its release.
     - ``reset_fabric``
   * - R22
     - high
     - All four ports write at full load. When the current beats of every port
       belong to classes of one bank, that bank takes one beat a cycle and each
       write fills at a quarter beat a cycle, so complete writes run out and
       flits leave without a beat. One-beat writes each hold a 16-beat chunk
       for about 11.5 cycles, so a class completes a write in three cycles at
       most, and an AW without a chunk holds its port's channel: 1,237 of
       12,000 flits carry no beat.
     - A beat's bank alternates with its place in the class's buffer, so every
       write uses both banks. A write of up to four beats takes a 4-beat
       quarter of a chunk. The source limit counts ungranted writes, and write
       grants also pause while 15 granted writes wait, so the grant-order FIFO
       stays at 16 entries.
     - ``beat_stream``
   * - R23
     - high
     - All four ports write at full load, one-beat or 1- to 16-beat writes of
       random classes, sources in turn over all ports. An AW head waits for
       space of class 3, or for its source's two ungranted class 3 writes,
       while the writes that hold them stay ungranted behind classes of higher
       rank. The other ports' heads wait behind older AWs of the same source on
       that port, no AW moves, the windows run empty, and flits leave without a
       beat (1 to 6 in 12,000 for one-beat writes, 11 to 42 for mixed lengths).
     - While such a head holds up an AW of another class, in its own port or
       in a port whose head waits behind it, the writes of its class are lifted
       above the weights (``doc/interface.rst``, Write buffer).
     - ``beat_stream`` (loads at eight seeds)
   * - R24
     - high
     - The first form of the R23 fix raised the waiting AW's whole class,
       reads included, for as long as the AW waited. A class 3 writer whose
       beats come every 64 cycles holds its third AW at a port's head, and
       class 3 reads from another port then take 19,902 of 20,000 grants,
       class 0 reads only as starved slots.
     - Only writes are lifted, and only where an AW of another class is held
       up. A lifted write that is not a candidate changes nothing.
     - ``slow_writer``
   * - R25
     - high
     - A listed write joins its class queue only while the queue has room for
       it and the held entry (count and held below 127), but an AR head needs
       only a free entry. With reads of the class arriving every cycle, each
       freed entry goes to a read and complete writes of the class never
       enter, so their port's list fills and the port's writes stop.
     - An AR head waits for the same registered room as a listed write, and
       the enqueue unit serves both in turn.
     - ``read_flood``
   * - R26
     - high
     - One-beat writes at full load, classes at random. Port 1's head waits
       for class 3 space or for its source's ungranted class 3 writes, port
       3's head waits behind it, and the heads of ports 2 and 0 wait behind
       entries of port 3. The AWs of other classes sit only in ports 2 and 0,
       two ports along the chain, so the R23 lift (one port along) does not
       lift class 3, the class 3 writes that hold the space stay ungranted, the
       windows of the other classes run empty and a flit leaves without a beat.
     - The lift follows the chain of waiting heads to its end, at most three
       heads with four ports.
     - ``lift_long_chain``
   * - R27
     - high
     - Writes of 1 to 16 beats at full load, classes at random. Every write of
       more than four beats took a whole chunk, so a class could hold all four
       chunks with 30 beats of data. Every port's head waits for a chunk of that
       class, the writes that hold the chunks are granted but wait behind 32
       earlier beats, and the granted beats run out before a chunk returns
       (1 to 7 flits without a beat in 10 of 3,000 loads).
     - A write takes one quarter per four beats: half a chunk for 5 to 8
       beats, three quarters for 9 to 12. Each write goes where it breaks up
       the least free space. Loads of one or two classes with mixed lengths
       still lose flits (``doc/plan.rst``, Throughput).
     - ``beat_stream`` (mixed-length loads at the draws that failed)
   * - R28
     - medium
     - One-beat writes of classes 0 to 2 at full load, and at each port three
       class 3 AWs of one source, then two more class 3 AWs. The source's two
       ungranted writes keep the third at the head, every input register fills
       with class 3 AWs, and the AWs of other classes that they hold up wait at
       the pins. The lift looks only at the input registers, so class 3 is not
       lifted, classes 0 to 2 are granted until they run dry, and the refill
       comes one flit late (11 of 12,000 flits without a beat).
     - Open. The lift needs to count an AW of another class that waits at the
       pins of a full input register.
     - ``lift_full_register`` (own check ``make beat-stream``)
   * - R29
     - medium
     - Writes of 1 to 16 beats at full load. Class 3 heads that need a whole
       chunk wait while four or more quarters are free, because one-beat writes
       break up every chunk and a write's space returns only at its last beat
       (``chunk_wait``, 31 to 86 of 12,000 flits without a beat). Loads on one
       class or two lose flits the same way at most draws (``beat_narrow``).
     - Open. A class's space must return sooner and in smaller pieces than a
       write's whole span at its last beat.
     - ``chunk_wait`` and ``beat_narrow`` (own check ``make beat-stream``)
