Nukualofa-DPE design plan
=========================

Nukualofa-DPE is the descriptor prefetch and doorbell engine of a 400G virtio NIC.
It serves the packed virtqueues of 512 queues. A doorbell marks a queue pending, a
round-robin scheduler picks it, and the engine reads up to 16 descriptors (256
bytes) of its ring over the host link. The ring is read through a ring window,
the physical page that ATS gave for that part of the ring. Completions return
four descriptors a beat into a staging buffer. Each descriptor's buffer address is
then translated in a 4-way cache, and the descriptor leaves for the packet engine
as a 192-bit word. An ATS Invalidate Request can arrive at any time, and the
engine then stops using the old translation, fetches again what it read through
it, and answers with an Invalidation Completion.

The block is one flat level (``dpe``) in ASAP7 at 1.0 GHz, with a second speed
grade at 1.1 GHz (see Release 1.2). It has about 79,400 cells (planned 50,000,
corrected after the first synthesis, see Sizes, and grown by the mends of releases
1.4 and 1.5) and 15 SRAM macros. It is small
enough to place and time flat, so we do not partition it. What is seen at the ports and registers is given in the interface
specification. This document explains how the engine produces it.

Normal operation
----------------

Take queue 7 with a ring of 1,024 descriptors whose windows are already valid.
The driver writes a doorbell with offset 40 and wrap 1. We write ``{1, 40}`` into
the queue's 16-bit lane of the shadow index table and set its pending bit. When
the scheduler picks queue 7, fetch issue compares the shadow index with the
queue's fetch index (say ``{1, 0}``), finds 40 descriptors available, and cuts
the first read at 16. It allocates a read tag and a staging block for those 16
descriptors, advances the fetch index to 16 and sets the pending bit again,
because 24 descriptors remain. The read leaves with the physical address that the
window gives.

About 500 cycles later the read's four beats come back. Each beat is written to
the four staging banks, and the beats of the oldest block also go straight into
the output FIFO. Each descriptor then has its buffer address looked up in the
translation cache and leaves with the translated page and a fault code. When the
block's last descriptor has left, the queue's consumed index in its context is
moved past the block, and the block is free again.

When the fetch index crosses into the next ring page, fetch issue asks for the
translation of the page after it, so each queue always has a window for its
current page and one page of lead.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``TRACKER_DEPTH``
     - Read tags, 36 to 48, set to 36. Chosen at synthesis to come nearest 50,000
       cells (see Throughput).
   * - ``RING_NODE``
     - Register ring node number, default 0
   * - Read tags
     - 0 to ``TRACKER_DEPTH`` - 1
   * - Translation request tags
     - 56 to 63, at most eight outstanding
   * - Clocks
     - ``clk`` (1.0 ns, 0.909 ns in the 1.1 GHz grade), ``ring_clk`` (4.0 ns),
       asynchronous to each other
   * - Resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), active low, synchronized inside
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)

Units
-----

Each unit is one module in its own file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``dpe_db_intake``
     - Doorbell port register, queue decode (a queue of 512 or more is dropped
       and counted), masked shadow write, pending set
   * - ``dpe_sched``
     - 512-bit pending set and the one-cycle round-robin pick that clears its
       winner. Holds while fetch issue or a bank cannot take a queue.
   * - ``dpe_fetch``
     - Reads context, shadow and both windows of the picked queue, cuts the read
       at the page end, the ring end and the shadow index, allocates a tag and a
       staging block, writes the fetch index and asks for the next page's
       translation
   * - ``dpe_qctx``
     - The two context banks and their one access pipeline (fetch, consumed
       index, programming, rewind)
   * - ``dpe_window``
     - The four window banks, fills from translation completions (which wake the
       queue), clears from invalidations and programming
   * - ``dpe_tracker``
     - ``TRACKER_DEPTH`` read tags with staging block, beats seen and stale bit.
       A tag is released at its ``cpl_last`` beat.
   * - ``dpe_cpl_intake``
     - 512-bit completion port register, tag lookup, staging write, head-block
       bypass into the output FIFO, ``cpl_ready`` throttle
   * - ``dpe_staging``
     - The four staging banks, the 64-entry block table (queue, first index,
       count, ring page, stale, error), the read side and the 12-descriptor
       output FIFO
   * - ``dpe_xlate``
     - The 4-way translation cache with lookup, miss request, fill,
       invalidation walk and fault code
   * - ``dpe_desc_out``
     - Two-entry 192-bit output slice, consumed index per block
   * - ``dpe_inval``
     - 33-entry invalidation queue, compares, walks, rewinds, the flush
       handshake and the completion. Also runs queue programming.
   * - ``dpe_req_arb``
     - The non-posted request port (reads, translation requests for windows and
       cache misses) and the posted completion port ``invc_``
   * - ``dpe_ats_intake``
     - Splits translation completions from Invalidate Requests and drops a
       completion whose tag is not outstanding
   * - ``dpe_regs``
     - Register decode on the core side, counters, ``STATUS``, ``Q_BASE``
       holding register
   * - ``dpe_ring_node``, ``dpe_ring_bridge``
     - Ring node in the ring domain, and the request and response handshake
       into the core domain
   * - Wrappers
     - ``dpe_sram_256x128``, ``dpe_sram_256x64``, ``dpe_rf_128x64``,
       ``dpe_clock_gate``, ``dpe_sync``, ``dpe_reset_sync``

Every output comes from a flop and every input goes to a flop. The exception is
the ready of an outbound interface (``req_ready``, ``invc_ready``,
``desc_ready``), which drives the load enable of that port's two-entry output
slice directly. A registered ready would be seen a cycle late, and the slice would
then lose or repeat a word when the sink drops ready for one cycle.

Pipeline and latency
--------------------

Fetch path
~~~~~~~~~~

The bound is 9 cycles from a doorbell to its read request, with a valid window
and no contention. Cycle 1 is the cycle after the doorbell is taken.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``dpe_db_intake``
     - Port register
   * - 2
     - ``dpe_db_intake``
     - Queue decode, masked shadow write, pending bit set
   * - 3
     - ``dpe_sched``
     - Round-robin pick over the 512 pending bits, winner cleared
   * - 4
     - ``dpe_fetch``
     - Context, shadow and both window reads issued
   * - 5
     - ``dpe_fetch``
     - Available count, cut at page end, ring end and shadow index, address
       from the window, window check
   * - 6
     - ``dpe_fetch``
     - Tag and staging block allocated, fetch index written, pending bit set
       again if descriptors remain
   * - 7
     - ``dpe_req_arb``
     - Request slice, ``req_valid`` high

The path takes 7 cycles, so the bound has 2 cycles of margin. A stage that
placed timing forces us to split can take one of them. A window that misses in
cycle 5 asks for its translation and drops the pick. The window fill sets the
queue pending again, so a queue is never left waiting without a wake-up. A queue
has at most one window translation request outstanding. The next page's window is
asked for in cycle 7 of any read of the queue while that window is not held, and a
read goes ahead without asking for it when the eight-entry request table is full.

A pick that finds no room in cycle 7 keeps its turn. Room means a table entry for a
window miss, and for a read the request slot (the output slice and its second
entry, full while ``req_ready`` is low). Fetch holds the pick, with the picks behind
it in cycles 4 to 6, in pick order, and makes no new pick until the held ones have
gone again. They go one at a time, ahead of any new pick, once a tag, a staging
block, the request slot and a table entry are free. At most four picks are held,
since no pick starts once one is. For example, with the table full, queue 200 is
picked and misses, and queues 170 and 250 are rung. When an entry frees, the next
window request is queue 200's, then the rotation goes on from 200 to 250 and
wraps to 170. A queue therefore waits through at most one read of each other
pending queue, whichever of staging, the request slot and the table is full.

The pick is a round-robin over the 512 pending bits: after each winner, the next
pending queue in queue order wins, wrapping at 511. To fit one cycle, ``dpe_sched``
keeps the bits as 16 words of 32 with a registered summary bit each, and the last
winner as a word pointer, a lane pointer in each word (31 in every word but the
winner's) and a registered bit in each word that says whether it has pending
queues above its pointer, which only the winner's word can have. Each word finds
its first bit above its pointer, or else its lowest, while the word choice takes
the winner's word again if that bit is set and otherwise the next word with a
pending queue, all from registers. For example, with queues 221, 229 and 231
pending, the picks go 221, 229, 231, 221, and each gets a third of the reads.

Two rules keep the pick safe (P1 and P2 in the design review). First, the pick
skips every queue that has a pick in cycles 4 to 6 or a fetch-index write still
waiting for its bank. Such a queue keeps its pending bit, and a set in the cycle
of the pick's clear wins, so a doorbell that arrives meanwhile is served by the
next pick. Without this mask, two doorbells in consecutive cycles get the queue
picked again while its first pick is in cycle 5 with its context write still to
come. Second, we pick only while a tag and a staging block are free for this pick
and for every pick already in cycles 4 to 6, so cycle 6 never waits for a block
while it holds a context word. With staging full and the sink stalled, such a
wait would deadlock against the consumed-index update of the block being
delivered, which needs the same word.

Descriptor path
~~~~~~~~~~~~~~~

The bound is 7 cycles from the first beat of a completion to its first
descriptor, with a cache hit and no contention. Here that means the read's block
is at the head of staging with no backlog ahead of it. A read that returns behind
other blocks waits for them, and that wait is outside the bound.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``dpe_cpl_intake``
     - Port register
   * - 2
     - ``dpe_cpl_intake``, ``dpe_staging``
     - Tag lookup, staging write to all four banks, a head-block beat also
       written to the output FIFO when it has room
   * - 3
     - ``dpe_staging``
     - FIFO head to the descriptor register
   * - 4
     - ``dpe_xlate``
     - Cache set address from IOVA bits 19:12
   * - 5
     - ``dpe_xlate``
     - Cache read, all four ways
   * - 6
     - ``dpe_xlate``
     - Tag compare, way select, permission check and fault code
   * - 7
     - ``dpe_desc_out``
     - Output slice, ``desc_valid`` high

This path has no spare cycle. Cycles 3 and 4 also carry the descriptor from the
staging side in the east arm to the cache in the southwest quarter. Later beats of
the same read follow at one descriptor a cycle. The head-block bypass is what
makes the bound. Without it, four back-to-back beats keep the one-port staging
banks busy writing, and the first descriptor would leave in cycle 10.

The workload run prints both figures (``FIGURE db_to_req_cycles`` and ``FIGURE
cpl_to_desc_cycles``) and fails when a read that meets a bound's conditions
exceeds it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organization
     - Accesses at full rate
   * - Doorbell shadow
     - ``fakeregfile_128x64``
     - 1
     - Four queues a word, 16-bit lanes written by mask
     - One write a doorbell, one read a pick
   * - Queue context
     - ``fakeram_256x128``
     - 2
     - Bank by queue bit 0, one word a queue (base, size, fetch and consumed
       index, window slot bit, enable, error)
     - A read and a write per read issued and per block consumed
   * - Ring windows
     - ``fakeram_256x64``
     - 4
     - Bank by queue bit 0 and the queue's slot bit, which flips at each page
       advance. Each entry holds its ring-relative page number and the
       translated page.
     - Two reads a pick, one write a fill
   * - Staging
     - ``fakeram_256x128``
     - 4
     - Bank by descriptor index mod 4, 1,024 descriptors in 64 blocks of 16
     - One write a beat (all four banks), one read per four descriptors
   * - Translation cache
     - ``fakeram_256x128``
     - 4
     - One bank a way, set by IOVA bits 19:12, 1,024 entries
     - One read a descriptor, one write a fill

The fakeram macros have one port and no write mask, so every context update is a
read-modify-write. Each bank has one arbiter. Writes win, and a pick that loses is
held. A second access to a word between its read and its write waits, as there is
no bypass. A shadow read in the cycle that writes its word merges the written
lane. The kit's behavioural models OR their writes into the old word, drive X
when idle and give the register file single-port pins. We therefore use our own
models of all three macros with plain writes, and every SRAM read is registered
or reissued after a stall.

The rest of the state is in flops: the 512-bit pending set, the tracker, the
64-entry block table, the 33-entry invalidation queue (ITag, page and S bit, about
1,900 bits), the 8-entry translation request table, the output FIFO and the
output slices.

Throughput
----------

The engine delivers one descriptor a cycle with cache hits and up to 500 cycles
of host read latency. A tag comes back for reuse after about 510 cycles:

* 500 cycles from the request to the first beat
* 3 cycles for the other beats
* 2 cycles to register and write the last beat
* 4 cycles to release and allocate the tag again
* 1 cycle in the request slice.

So one descriptor a cycle needs about 510 descriptors in flight. The tag is
released at the read's last beat, and staging space is reserved when the read is
issued, so a completion is never refused for lack of space.

Reads never cross a page or the ring end. A ring base need only be 16-byte
aligned, so the 256 descriptors of a page start at an arbitrary offset and take
17 reads, 15.06 descriptors a read on average. A ring whose size is no multiple of
16 adds one split a lap. With page splits, 32 tags carry 32 x 15.06 = 482
descriptors, 0.945 a cycle, which misses. 36 tags carry 542, about 6% over the
510 needed. ``TRACKER_DEPTH`` is therefore set between 36 and 48 at synthesis, to
the value that comes nearest 50,000 cells. At 16 tags the engine would give half
a descriptor a cycle.

Staging sees one write cycle per beat and one read cycle per four descriptors, so
at full rate its banks are busy half of the cycles. Writes win, and the output
queue of three four-descriptor rows (12 descriptors) rides out four beats in a
row. A block cut at a page end can leave a row of a single descriptor, and with
two rows such a row ran dry while the next staging read was in flight, so the
workload lost four cycles in 16,384. The third row covers that. Reads that return close together can bunch for much longer, though. For
example, twelve reads issued 16 cycles apart whose latencies fall from 500 to 368
cycles return 48 beats back to back. The banks then write for 48 cycles, the queue
empties after 12, and the output would idle for about 36 cycles that it can never
make up. To avoid this, ``dpe_cpl_intake`` lowers ``cpl_ready`` for one cycle in
four while a row of the queue is free and the next beat of the oldest block waits
in staging behind arriving beats. That cycle goes to a staging read, which brings
up to 4 descriptors in four cycles. The link still gets three beats in four, three
times the average rate.

The translation cache is read every cycle at full rate, so a fill or an
invalidation walk costs one output cycle per access.

A single queue is slower. It crosses a ring page every 256 descriptors, and with
two windows the next page's translation is asked for one page ahead. A single
queue therefore delivers at most about 256 descriptors per translation latency,
which is about half a descriptor a cycle at 500 cycles, and the full rate only
when translations return within 256 cycles. The stated throughput is for traffic
spread over eight queues or more.

The workload run drives at least eight queues with deep rings, some with 16-byte
aligned bases and sizes that are no multiple of 16, a warm cache, an always-ready
sink and 500 cycles from each request to its first beat. It prints ``FIGURE
descriptors_per_cycle``, the descriptors delivered over a window of at least
16,384 cycles in steady state divided by the window's cycles. The bunched run
repeats it with latencies spread between 368 and 500 cycles.

Invalidation
------------

``ats_ready`` never waits for a read to retire, because the link cannot pass a
completion ahead of a posted Invalidate Request and a blocked invalidation would
deadlock the engine. For the same reason the engine advertises an Invalidate
Queue Depth of 32 (encoded as 0) and the invalidation queue has 33 entries. An
entry is freed when its invalidation starts. A host that keeps to the ITag space
can have all 32 requests waiting while a programming holds the sequencer in its
drain, and that drain may wait for a Translation Completion queued behind them on
the same port. ``ats_ready`` therefore stays high with 32 waiting and falls only
with 33, which such a host never sends. With only eight entries, a ninth request
would stop the link while the first waited for a read whose completion was queued
behind it.

Invalidations are processed one at a time, in arrival order.

1. The picker is held. Picks that have not yet been given a tag and a block are
   cancelled, with their context unchanged and their pending bits set again. Picks
   that have both finish cycle 6, so their reads are in the tracker. Translation
   completions already taken are written. Staging reads stop at a block boundary,
   and a block whose first descriptor has left staging is delivered whole, unless
   an error beat has cut it short (see Errors). The output path drains, so every
   consumed index is written.
2. The range is compared with every tracker entry, staging block and outstanding
   translation request. A matching translation request is marked stale, and its
   completion is dropped and the translation asked for again. A window request
   matches by the IOVA page that it sent, which its table entry keeps. Window
   requests that do not match stay outstanding, and their fills may land during
   step 3 (see Release 1.1).
3. Both context banks and all windows are walked, two queues a cycle (256
   cycles). A queue is affected if one of its windows, in-flight reads or staged
   blocks matches. Its matching windows are cleared, its in-flight reads and
   staged blocks are marked stale, its fetch index is rewound to its consumed
   index, and it is set pending unless it has stopped on an error. The shadow
   index is left alone.
4. The cache sets that the range covers are walked and the matching ways
   cleared, with lookups paused. The output path is empty now, so
   ``desc_flush_valid`` is raised and held until ``desc_flush_ready``. The picker
   and staging reads are released.
5. The Invalidation Completion is offered on ``invc`` once every stale read has
   retired at its ``cpl_last`` beat and the flush has ended.

With the reservation at the pick (see Fetch path) no pick waits for a block, so
cancelling untagged picks in step 1 is a second guard. Without both, a pick
waiting for a block with the sink stalled and all 64 blocks taken would wait for
a staging read, which step 1 itself stops. The flush handshake in step 4 is
needed because the packet engine's buffer accesses use the translations of
descriptors it already holds. Until it reports them finished, the host must not
reuse the page.

Steps 1 to 4 stop fetch and output for about 300 cycles on a one-page range,
mostly the context walk. A range that covers many cache sets adds one cycle per
set. Stale reads keep their tags until ``cpl_last``, and their beats are written
and then discarded with the block.

Errors
------

A beat with ``cpl_error`` marks its whole read errored, and its queue stops at
that beat with ``Q_STATUS[49]`` set. The tag is kept until the read's
``cpl_last`` beat, because later beats of a split completion may still arrive, and
a reused tag would take them as another read's data. Every later read and staged
block of the stopped queue is discarded, so its descriptors leave without a gap.
Blocks ahead of the errored read in ring order are still delivered (M1). The
errored block gets no consumed-index update. If staging had already sent part
of it to the output queue when the error beat arrived, that part is still
delivered and the rest is dropped. The queue stays stopped until ``Q_CTRL`` is written again.

The stop is taken at the error beat, not when staging reaches the block, and it
holds whatever an invalidation marks stale later (M2). Staging reports each error
beat to the context engine at once, from a report bit on its block, and an errored
block leaves staging only once the engine has taken its stop. Until the error bit
is written the engine names the queue to fetch, which gives up any pick of it, and
the blocks of reads committed before the stop are made stale when the errored
block leaves. The engine takes one report at a time, about five cycles each, so in
a burst of error beats the last stop would be written some 50 cycles after its
beat. While a report waits in staging, fetch therefore commits no read (the pick
is held as for a full request slot), and a register read waits until every stop
on its way has been written. Each queue then stops within 8 cycles of its beat, and
``Q_STATUS`` shows every stop at once. Reports and errored blocks wait through a
walk, so the walk finds every stop that is not yet written. The walk neither rewinds
nor wakes a stopped queue, and a block cut short by an error does not count as
started in step 1. Otherwise the walk could mark the errored block stale, staging
would free it without stopping the queue, and the rewind would fetch again
descriptors that had already left. Under an invalidation an errored read still
retires at its ``cpl_last`` beat like any other.

A ring window whose translation comes back without read permission also stops its
queue with the error status, since the ring cannot be read.

A buffer whose translation fails leaves as a descriptor with a fault code, so one
bad buffer stalls no queue. A beat or translation completion whose tag is not
outstanding is dropped and counted in ``CPL_DROPS`` or ``ATS_DROPS``, and a
doorbell for a queue of 512 or more in ``DB_DROPS``.

Queue programming
-----------------

A write of ``Q_CTRL`` programs a queue by purging its old state first. Otherwise
an old window would still hit (its page number is relative to the ring), an old
read could be delivered as a descriptor of the new ring, and a late fill could
wake the queue before its first doorbell. ``dpe_inval`` runs the sequence between
invalidations, and a programming waits for the invalidation in progress and at
most one more:

1. Picks are held and untagged picks cancelled, as in step 1 above, and the
   output path drains, so no consumed-index update of the old ring is left.
2. The queue's pending bit is cleared, and its in-flight reads, staged blocks and
   window translation requests are marked stale. A translation completion made
   stale here is dropped and not asked for again.
3. Its windows are cleared and its shadow index is set to ``{1, 0}``. ``db_ready``
   is low for at most two cycles while the shadow lane is written.
4. The new base, size and enable are written with fetch and consumed indices
   ``{1, 0}`` and the error status cleared. The ring response is sent after this.

Protocol models
---------------

We checked the fetch, translation and invalidation rules with two Murphi models
at the smallest sizes at which requests collide. The message model works one
message at a time. It holds the host link as one ordered channel, the translation
agent, two queues with two windows each, read tags, staging blocks, a translation
request slot and the invalidation queue, with error beats and ring programming.
The pipeline model fires one rule a clock cycle. It holds the doorbell port, the
pick, cycles 4 to 6, one context bank and one window bank with their arbitration,
the tags, the staging blocks and the consumed-index update, with only the stalls
and bypasses stated here. For release 1.1 it also holds each queue's window
translation request, whose fill may land during the invalidation's walk and wins
the window bank, and the walk's read, compare and clear, which goes back after a
clear lost to a fill.

Together they check that a tag is reused only when the link owes it no beat, that
every delivered descriptor is the expected one read through a live translation,
that Invalidation Completions and each queue's descriptors keep their order, that
no queue is picked twice with its fetch-index write in flight or left without a
wake-up, that the rewind point equals the delivered point, and that nothing
deadlocks. They leave out the translation cache and its walk, the flush
handshake, failed window translations, ranges of more than one page, ring wrap
and core reset. The pipeline model also leaves out errors, programming,
completion beats, the head-block bypass and the output FIFO. The bench covers
these.

.. list-table::
   :header-rows: 1

   * - Runs
     - States
     - Result
   * - Message model, three event budgets (errors, invalidations, programming)
     - 4.9 to 8.9 million each
     - Pass
   * - Pipeline model
     - 5.0 million
     - Pass
   * - Seven runs, each with one rule of this plan broken, among them the walk
       that does not go back after a clear lost to a fill
     - 0.4 to 275 thousand
     - Each fails as intended

Rules M1 and M2 (Errors) and P1 and P2 (Fetch path) come from counterexamples of
the models as first written, and the design review lists them. The figures are
those of ``make model`` on the models of release 1.1. Two things of the RTL are
simpler in the models. After a clear lost to a fill, the RTL finishes the walk
reads already issued and reads them again, where the model drops them; both end
the same, because a second visit only repeats the first. A request that an
invalidation marked stale and programming then dropped is sent once more in the
RTL and its answer dropped, where the model does not send it. The document
Protocol models gives the sizes, the runs and a bench test for each
counterexample.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (``func``; 0.909 ns in the 1.1 GHz grade), 10 ns (``shift``)
     - Everything except the ring node, set by the Gen5 x16 link at 512 bits
       a cycle
   * - ``ring_clk``
     - 4.0 ns (``func``), 10 ns (``shift``)
     - Ring node and the ring half of the bridge

Setup is timed at SS, 0.63 V and 100 C, and hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty and 5% OCV. The clocks are asynchronous.
Register requests cross into the core in ``dpe_ring_bridge`` by a four-phase
handshake, and responses come back the same way. Only single flops feed a
synchronizer, and each synchronizer is two flops in ``dpe_sync`` with no reset or
enable. The request and response words are not synchronized. They are held stable
while the other side can sample them.

.. list-table::
   :header-rows: 1

   * - Signals
     - Crossing
     - Received by
     - Why the data is stable
   * - ``request_level``
     - ``ring_clk`` to ``clk``
     - ``dpe_sync``
     - A single flop
   * - ``acknowledge``, ``engaged``, ``busy``
     - ``clk`` to ``ring_clk``
     - ``dpe_sync``, 3 bits
     - Single flops. ``busy`` is a flop of the core reset or the
       initialization walk, so no logic reaches the synchronizer.
   * - Request words (write, address, data, 81 bits)
     - ``ring_clk`` to ``clk``
     - Core register, loaded as the core half leaves idle on the synchronized
       ``request_level``
     - Loaded one ring cycle before ``request_level`` rises and not reloaded
       until the core half has dropped ``engaged``. At least 6 ns old when
       sampled.
   * - Response words (error, data, 65 bits)
     - ``clk`` to ``ring_clk``
     - Ring register, loaded on the synchronized ``acknowledge``
     - Written only at the edge that raises ``acknowledge`` and unchanged until
       the next request. At least 8 ns old when sampled.
   * - ``rst_n``, ``ring_rst_n``
     - Pin to own clock
     - ``dpe_reset_sync``, two flops
     - Asserted for at least 16 ``ring_clk`` cycles (see Resets)

The constraints therefore bound the word lines with a maximum delay of one core
period and no hold check, rather than timing them as a synchronous path.

The SRAM clock pins hang on the register tree. Every SRAM input needs about 50 ps
of hold, which the hold buffers in the pin channels supply.

Resets
~~~~~~

Both resets are asynchronous inputs, synchronized by two flops in their own
domain. Flops use synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Meanwhile
   * - ``rst_n``
     - Every queue context, window, cache entry, pending bit, read tag, staging
       block, queued invalidation and drop counter. After release the
       initialization walk clears the context, window and cache valid bits (258
       ``clk`` cycles).
     - ``db_ready``, ``cpl_ready`` and ``ats_ready`` are low and no output is
       valid until the walk ends. The ring keeps running, and a request to this
       node gets an error response.
   * - ``ring_rst_n``
     - The ring node and the ring half of the bridge
     - Core traffic goes on. A register request in flight is lost, and its
       write may or may not have been carried out.

Each ready is its flop ANDed with the inverse of the synchronized reset and of
the walk, so no port, the bridge included, takes a transfer while the logic behind
it is in reset or initializing.

Both resets must be asserted for at least 16 ``ring_clk`` cycles (64 ``clk``
cycles) with both clocks running. The length must cover both synchronizers and
one round trip of the register handshake, so that a handshake open when the core
reset arrives ends inside the reset. A ring reset cannot wait for the core half,
which may still be working on the lost request, so after release the ring half
refuses requests until the core half has dropped it. The slow side sets it:

* 3 ``ring_clk`` cycles for the ring synchronizer (12 ns), and 3 ``clk`` cycles
  for the core one, which overlap
* 6 ``ring_clk`` and 6 ``clk`` cycles for the four crossings of one four-phase
  round trip (30 ns)
* one cycle of each clock for the pin's phase (5 ns).

That is 47 ns, about 12 ``ring_clk`` cycles. We round up to 16, which leaves
4 ``ring_clk`` cycles of margin. A shorter ``rst_n`` pulse could end before the
ring side has seen the core go busy.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design has full scan with 16 chains, 15 on ``clk`` and chain 15 on
``ring_clk``. Flops are swapped for scan flops after the floorplan and stitched by
location after a first global placement. In ``shift`` mode ``test_mode`` and
``scan_en`` are 1, both clocks run at 10 ns (100 MHz) and the reset synchronizers
are bypassed.

Clock gates are ICG cells with a test enable, behind ``dpe_clock_gate``, on the
wide registers: the completion port, the staging FIFO, the tracker entries, the
output slice and the pending words. The test enable is ``scan_en`` alone, so
every gate is open in shift and follows its functional enable in capture. With
``test_mode`` in the test enable as well, every gate stayed open through capture,
so no stuck-at fault in an enable cone could be detected and capture loaded every
register. ``test_mode`` keeps only the reset synchronizer bypass.

Floorplan
---------

The outline is L-shaped, with a bounding box of about 1.5:1 and the northeast
quarter notched for the PCIe transaction-layer block. Cells fill 54% of the free
area. The free area is the core area less the macros, their 2 um halos and the
notch. Pin channels between macros are 12 um or wider and count as free, because
they are placeable and carry the SRAM inputs' hold buffers. The utilization check
uses the same definition. The outline is fixed at RTL freeze and never grows.

Sizes
~~~~~

The figures below are the first estimate. The first synthesis replaces them.

* Cells: 50,000 at about 0.15 um\ :sup:`2` each after the clock tree and repair,
  7,500 um\ :sup:`2`.
* Free area at 54%: 7,500 / 0.54 = 13,900 um\ :sup:`2`.
* Macros: ten 256x128 (16.72 x 84 um), four 256x64 (16.72 x 42 um) and one
  register file (8.36 x 33.6 um), 17,135 um\ :sup:`2`.
* Halos: a 2 um ring around each macro, at most 5,400 um\ :sup:`2`.
* L area: 13,900 + 17,135 + 5,400 = 36,400 um\ :sup:`2`, so the bounding box is
  4/3 of that, 48,500 um\ :sup:`2`.
* At 1.5:1 the box is 270 x 180 um, the notch 135 x 90 um and the L
  36,450 um\ :sup:`2`, which gives 53.8%.

The arms are 90 um wide. A 256x128 macro is 84 um tall, so it sits flush with an
edge.

.. list-table:: Outline, first estimate and as built
   :header-rows: 1

   * - Quantity
     - First estimate
     - As built (run)
   * - Cell area after repair
     - 7,500 um\ :sup:`2`
     - 13,366 um\ :sup:`2` (r1)
   * - Die (width x height)
     - 270 x 180 um
     - 310.28 x 206.82 um (r2)
   * - Notch (northeast)
     - 135 x 90 um
     - 155.14 x 103.41 um (r2)
   * - Bounding box area
     - 48,600 um\ :sup:`2`
     - 64,173 um\ :sup:`2` (r2)
   * - L area
     - 36,450 um\ :sup:`2`
     - 48,130 um\ :sup:`2` (r2)
   * - Utilization of the free area
     - 53.8%
     - 54.1% (r1)
   * - ``TRACKER_DEPTH``
     - 40
     - 36
   * - RTL freeze commit
     - none
     - 3685356, with the cache fix 1b896aa

Until the freeze the floorplan script derived the outline from the synthesized
area on each run. The RTL was frozen at commit 3685356, the last change that a run
called for (one-hot row pointers in the staging output queue, needed for the
equivalence proof). The outline was fixed with it: ``FP_DIE_ROWS`` in the flow
settings holds the die at 383 rows, and the sign-off configuration bounds
``die_area_um2`` by the frozen box. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the run record that
follows it names the reason. Two such changes have been made. 1b896aa was made
for the bench's ``cache_burst`` test, which found that back-to-back misses in one
set of the translation cache overwrote each other's fills (run r4 names it).
06b87b4 drives every clock gate's test enable from ``scan_en`` alone, for the
review's finding that capture could not test the gates' enables (R18 of the
design review, run r5). The cell area is 1.8 times the first estimate, because
the netlist has 75,000 cells against the planned 50,000 (see below).

Planned size, corrected
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at full size gave about 75,500 cells at 40 tags and 74,800 at
36. The planned size is therefore corrected to about 75,000 cells. Registers are a
quarter of the cells, and most of them sit in three tables that hold whole 52-bit
pages, so that one compare covers every read and every block when an invalidation
arrives: the staging block table (64 blocks), the tracker (36 tags) and the
invalidation queue (32 requests, one for each ITag). The tracker's depth moves the
count by only about 300 cells a tag, and 36 is the lowest depth that the
throughput budget allows, so the count is neither padded nor cut. The table comes
from the synthesized netlist of run r5 (``scripts/unit_size.py``, which counts a
logic cell to the unit whose registers, clock gates or macros it feeds, and to
shared logic when it feeds several).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cells
   * - ``u_staging``
     - 7,456
     - 28,896
   * - ``u_tracker``
     - 2,527
     - 7,899
   * - Shared
     - 0
     - 7,780
   * - ``u_xlate``
     - 1,329
     - 6,132
   * - ``u_inval``
     - 2,404
     - 5,881
   * - ``u_sched``
     - 612
     - 4,090
   * - ``u_req_arb``
     - 764
     - 4,055
   * - ``u_regs``
     - 572
     - 2,089
   * - ``u_qctx``
     - 472
     - 1,913
   * - ``u_fetch``
     - 333
     - 1,279
   * - ``u_desc_out``
     - 528
     - 1,182
   * - ``u_window``
     - 248
     - 1,057
   * - ``u_ring_bridge``
     - 312
     - 892
   * - ``u_ats_intake``
     - 242
     - 821
   * - ``u_cpl_intake``
     - 526
     - 540
   * - ``u_ring_node``
     - 124
     - 280
   * - ``u_db_intake``
     - 73
     - 224
   * - ``u_ring_reset``
     - 2
     - 3
   * - ``u_core_reset``
     - 2
     - 3
   * - Total
     - 18,526
     - 75,016



Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Northwest quarter
     - Doorbell intake, shadow, pending set, scheduler, fetch issue, the context
       (2) and window (4) macros
   * - Inner corner of the notch
     - Completion port register and tracker
   * - East arm
     - Staging (4) flush with the south edge in two pairs, block table and output
       FIFO toward the corner, ring node at the east end
   * - Southwest quarter
     - Translation cache (4) flush with the south edge, leaving its western end
       free, and the output stage in the southwest corner

Data flows from the doorbells in the north through fetch issue to the link at the
notch, and back from the notch's inner corner through staging in the east arm and
the cache in the southwest to the descriptor pins. The 512-bit completion bus is
the widest path. Its register sits at the inner corner next to its pins, and the
staging write in cycle 2 carries it at most about 100 um into the arm.

Macros are placed R0 or MY, in pairs whose pins face a shared channel. The
southwest corner and the west half of the south edge are kept free of pins, so the
ECO can move the descriptor pins there with few cells moved.

Pins
~~~~

We place pins four tracks apart on M4 (vertical edges) and M5 (horizontal
edges), which is 0.19 um, and add M6 or M7 where an edge is short.

.. list-table::
   :header-rows: 1

   * - Edge
     - Length
     - Ports
     - Pins
     - Edge used
   * - North (northwest quarter)
     - 135 um
     - ``db_*``
     - 34
     - 7 um
   * - Notch, both faces within 50 um of the inner corner
     - 100 um
     - ``cpl_*``
     - 524
     - 100 um
   * - Notch, west face above the completion pins
     - 40 um
     - ``req_*``, ``ats_*``, ``invc_*``, ``clk``, ``rst_n``
     - 162
     - 31 um
   * - West, lower half
     - 90 um
     - ``desc_*`` (base)
     - 196
     - 38 um
   * - South, east half, between and beyond the staging macros
     - about 45 um
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_*``
     - 230
     - 25 um on M5 and M7
   * - South, west half next to the corner
     - 135 um
     - ``desc_*`` (ECO)
     - 196
     - 22 um on M5 and M7

``clk`` and ``rst_n`` enter with the link, which drives both. The supplies are the
M8 and M9 straps.

Layers and power
~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power. The macros block M1 to M4, so
signals cross them on M5 to M7. The grid has M1 and M2 rails under the cells,
M5 and M6 straps joined to the macros' M4 power pins, and M8 and M9 straps as the
block's supply pins.

Static IR drop must stay at or below 3% per rail, 21 mV at 0.7 V. We analyse it
with 6 mW per 256x128 macro, 3 mW per 256x64 and 2 mW for the register file,
74 mW of macro power (about 106 mA) in all, and the cells' power from the
workload's activity. Ten of the 15 macros draw 6 mW each, so their M5 and M6
straps are the densest. SLVT cells are at most 28% of all cells.

Port budgets
------------

Each budget is the delay outside the block, relative to the clock edge. It holds
for an interface's ready as well. In ``shift`` every port gets 40% of the 10 ns
period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Base
     - ECO
   * - Doorbell
     - ``db_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - Completion
     - ``cpl_*``
     - ``clk``
     - 400 ps
     - 500 ps, ``cpl_ready`` included
   * - Read and translation request
     - ``req_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - Invalidation completion
     - ``invc_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - Translation completion and invalidation
     - ``ats_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - Descriptor and flush
     - ``desc_*``
     - ``clk``
     - 400 ps, west edge
     - 500 ps, south edge, readies included
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns
     - 1.6 ns
   * - Test
     - ``test_mode``, ``scan_*``
     - both
     - 40% of the period
     - 40% of the period

At 400 ps a port path has 1,000 - 400 - 30 = 570 ps inside the block, and at the
ECO's 500 ps it has 470 ps. The tightest is ``desc_ready`` at 500 ps, which must
reach the load enables of the output slice through about 100 ps of buffer tree.
This is why the slice sits in the southwest corner, close to both the west and
the south edge.

ECO
---

The ECO moves the descriptor interface (``desc_*``, with the flush pair) to the
western half of the south edge, next to the southwest corner. It raises the
completion input delay to 500 ps, for a parity check that the link layer adds,
and the descriptor delay to 500 ps, for the longer route to the packet engine.

The ECO changes no RTL. It is a script on the frozen database, and its result must
be proved equivalent to the frozen RTL. The clock tree, the macros and every other
pin stay where they are, and at most 2,000 instances may be added or moved. Both
latency bounds hold, because an equivalent netlist has the same cycle counts, so
the ECO's work is timing only. The output stage already sits at the corner, so
moving the 196 descriptor pins lengthens their nets by about the width of the
corner region. We expect a few hundred cells to be added or moved there, and few
on the completion inputs, whose register sits next to its pins.

As built, ``flow/eco.tcl`` holds every clock-tree cell and net, puts the 196 pins
on every second M5 track of the south edge from the southwest corner, in the bit
order of the west row, and reroutes only the nets it touched. The port buffers
stay where they are, at most about 40 um from their new pins. Repair on extracted
wires then aims 10 ps past zero for setup and 8 ps for hold.

The first ECOs (runs e1 and e2) started from a base that was closed to its own
budgets, and the ECO then had to win back up to 100 ps on ``desc_ready``. On the
base that followed the clock-gate change, that path missed by 41 ps at SS: the
head gate of the output slice is clocked 300 ps before the mean register arrival
that the budgets count from, and the ECO may not touch the tree. Since both
revisions are delivered from one frozen RTL, the layout flow now closes the base
to the ECO's budgets (``FUNC_SDC`` is the ECO's functional constraints), which are
the tighter of the two, while each revision signs off at its own. The ECO then
moves only the pins and their wires, plus the few cells that its repair resizes.

Release 1.5: picks keep their turn, every revision laid out again
-----------------------------------------------------------------

A pick that found the request table or the request slot full gave up and went back
into the rotation (the design review, R41), and in a burst of error beats the later
queues stopped late (R42). Fetch now holds such picks and issues them again ahead
of any new pick, and reads and register reads wait for the error reports on their
way, as the sections above describe. The change reaches fetch and staging, so all
four revisions go through synthesis and every layout stage again, with the
outline, pins, budgets and settings of release 1.4. One flow step changed: the
repair stage reads the constraints again once the routed wires are extracted,
since the port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. Chosen before extraction, that
register sat about 50 ps early on the grade's layout, and the repair spent itself
on port paths that sign-off did not see failing. The grade's first layouts of the
new RTL still missed by about 25 ps on paths of some 24 gates (the walk's window
compare, the pick), because every repair stopped at ``db_ready``, whose path runs
through the reset tree, and priced the remaining gains below their area. The
grade's stages now value period about eight times higher against area and go on
to every end within reach (the layout tool's hook in ``tools/``), which uses more
of the SLVT budget (8% of 28% before). The base keeps its settings, since it met
with 27 ps to spare. The spare layout's hold margin in the flow rose from 15 to
19 ps, because at 15 it signed off at +8.5 ps against the about +12 ps that its
metal-only ECOs need.

Release 1.4: the ports mended, every revision laid out again
------------------------------------------------------------

Four faults at the ports were found in every revision after release 1.3 (the
design review, R33 to R40): the error stop came late and could let a read through,
an invalidation rewound a stopped queue, an S range in a Translation Completion
gave the wrong page, the pick shared its turns by word and let picks race for
staging blocks, and ``ats_ready`` fell with 32 Invalidate Requests behind a
programming. They are mended in the RTL as the sections above describe, and
``rtl/`` also holds the changes that releases 1.1 and 1.3 made as patches. Since
the changes reach staging, the invalidation engine, the pick and fetch, they are
laid out, not patched: ``dpe`` and its I/O ECO ``dpe-eco``, ``dpe-1100`` and
``dpe-1100-spare`` go through synthesis and every layout stage again, with the
outline, macros' groups, pins, budgets and settings of release 1.3. One placement
step is new: a clock gate whose enable an input port reaches within two logic
levels is placed next to that port, since after the tree is built the gate hangs
near the root, about 300 ps ahead of the mean register arrival that the port
budgets count from. The ECO revisions of releases 1.1 and 1.3 are not delivered
any more. The sections below describe how those releases were made, and their
flows run at commit aed2088.

Release 1.1: functional ECO
---------------------------

Release 1.1 changes the logic of both signed-off revisions without rebuilding
them. ``req_kind``, ``req_tag`` and ``invc_itag`` are cleared by the core reset, so
a top that reads them without their valids, and the chip's four-state checks, see
0 after reset. An Invalidate Request now asks again only for the window
translations in flight whose page lies in its range. The others complete and fill
their windows as usual, so an invalidation no longer adds a Translation Request
for every queue whose next page was on its way. The protocol models already
worked this way.

Once window fills can land while the walk of step 3 runs, the walk meets them in
the window banks. The banks have one port, and the walk reads an address, compares
two cycles later and clears the matching entries a cycle after that. Three cases
are possible:

* A fill in the cycle of a walk read. The read waits for a cycle, as in 1.0.
* A fill in the cycle of a walk clear, in the same pair of banks. The fill wins its
  bank, so the clear may be lost, and the walk goes back and reads that address
  again. Reading it again changes nothing else, because the rewind, the stale
  marks and the pending bit only repeat. At most eight requests are outstanding
  and none is sent while the invalidation holds the engine, so the walk goes back
  at most eight times.
* A fill between the walk's read of an entry and its clear. The clear writes over
  the fill if the old entry matched. Such a fill is never in the range (a matching
  request was marked stale at the compare, and a fill taken before the compare is
  written before the walk reads), so only a translation is lost. Its queue is
  affected anyway, so it is rewound and woken, and it asks for the page again
  when it reaches it. This case costs one translation latency and needs a fill to
  land within three cycles of the walk's visit to its own word.

A fill that arrives in the compare's own cycle sees the stale marks of the cycle
before, so a matching fill can still be written then. It lands before the walk's
first read, which waits for it, and the walk clears it.

A window request of a queue that was programmed again keeps its drop mark. If a
later invalidation's range holds its page, the request is sent once more and that
answer is dropped too. This costs one request and changes no window.

The changes are a patch to the frozen RTL and bench (``eco/``), which make applies
to a copy of the sources in ``build/fix/src``. The patched RTL is synthesized as the
frozen RTL is. The ECO script (``flow/fix_patch.py``) simulates the routed netlist
and the new synthesis on the same random values of every register, input and
macro output and lists the register inputs, macro and clock-gate pins and outputs
whose values differ. Each is then rectified inside its old logic cone, where
possible by replacing one net or one pin with a net that the layout already has or
with one new gate, or by tying off the pins through which a removed term enters
the cone. Otherwise the cone of the new synthesis is copied down to nets that the
layout has. The SMT solver proves every rectification and every cut against the
new synthesis before it is taken, and the routed cells that no longer drive
anything are removed. ``flow/fix.tcl`` then places the new cells beside the cells
that they connect to, routes the changed nets again under incremental global
routing and repairs on extracted wires, with the clock tree, macros, outline and
pins frozen.

On both revisions the ECO changes 29 register inputs (the seven kind and tag bits
of the request slice, the five ITag bits, the eight retry bits of the translation
request table and the nine bits of the walk address) with 54 cells added and 19
removed, and no repair was needed (runs f1, f3 and f4).

Release 1.2: speed grade 1.1 GHz
--------------------------------

The 1.1 GHz grade (revision ``dpe-1100``) is the RTL of release 1.1 laid out
afresh at a core period of 909 ps. It goes through synthesis, the floorplan, the
grid, scan, placement, the clock trees, routing and repair like the base, with the
same stage scripts and a settings file of its own (``flow/settings_1100.mk``). It
keeps the base revision's outline and pin plan (descriptors on the west edge), the
15 macros, the port budgets in ps and every other limit. ``ring_clk`` and scan
shift are unchanged. For the IR-drop analysis the macro power scales with the
clock, to 6.6 mW for each 256x128, 3.3 mW for each 256x64 and 2.2 mW for the
register file. The 1.0 and 1.1 revisions are not touched and still rebuild byte
for byte.

The throughput target is still one descriptor a cycle in the workload run, whose
host read latency stays at 500 cycles (455 ns at 1.1 GHz). The 36 tags carry
about 542 descriptors with page splits, so one descriptor a cycle holds up to about
530 cycles of latency (480 ns). At 500 ns (550 cycles) the tags limit the rate to
about 0.97 a cycle, which is still 1.07 G descriptors a second against 1.0 G for
the 1.0 GHz grade.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Every path loses 91 ps against 1.0 GHz. The table moves the worst setup path of
each class on the signed-off base layout (run r5, its own budgets, extracted wires
at SS, ``make path-classes``) to the shorter period without any other change.
With 30 ps of uncertainty a register path has 879 ps for clock to output, logic,
wires and setup. A port path has 879 ps less its budget (479 ps at 400 ps, 429 ps
at the doorbell's 450 ps), counted from the mean register clock arrival, so a port
register clocked before the mean loses the difference. A clock gate's enable is
checked at the gate's clock pin, which comes before its registers by the depth of
the tree below the gate.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path in r5
     - r5 slack at 1.0 ns
     - The same at 909 ps
   * - Register to register
     - ``u_sched.word[12].pointer[0]`` to ``u_fetch.queue4[1]``
     - +51.9 ps
     - -39.1 ps
   * - From a macro
     - cache way 3 read data to ``u_xlate.walk_hit[3]``
     - +168.5 ps
     - +77.5 ps
   * - Into a macro
     - ``u_fetch.queue4[1]`` to the context bank's enable
     - +114.5 ps
     - +23.5 ps
   * - Input port
     - ``ats_valid`` to ``u_ats_intake.port_page[7]``
     - +70.1 ps
     - -20.9 ps
   * - Output port
     - ``u_sched.word[7].pending[26]`` to ``scan_out[5]``
     - +187.5 ps
     - +96.5 ps
   * - Clock-gate enable
     - ``u_staging.head[0]`` to an output row's gate
     - +109.1 ps
     - +18.1 ps

The hand-off margin is +10 ps at SS, so register paths need about 50 ps and input
ports about 30 ps more than the 1.0 layout gives them. Hold at FF does not move
with the period. We plan to find the time in this order:

* Synthesis at 909 ps, which rebuilds the cones that miss. The first synthesis
  of the grade met 909 ps by its own estimate, with 3.7% SLVT cells against 2.5%
  at 1.0 ns.
* SLVT on the paths that need it. The specification allows 28% of the cells, and
  the base uses 5.7%. We plan for at most 15%, so that an ECO on the grade keeps
  room to repair.
* Sizing and placement, by the repair at each stage.
* The clock tree. Port registers and clock gates should sit near the mean
  arrival, and the sign-off check keeps port registers within 5% of the period
  (45 ps) of it. A lower insertion shortens the unshared part of the tree that the
  5% derates act on.
* Useful skew, only where a path report shows a register whose neighbours leave
  time on the other side.

An RTL change comes last. It needs a path class that three layout attempts could
not close, it must keep every port's cycle behaviour, so that the locked bench
passes unchanged and both latency bounds hold, and it goes in as a patch for this
grade with its reason.

As built
~~~~~~~~

The first layout of the grade, with the base revision's settings and nothing
changed, already met both hand-off margins (run g1). Synthesis at 909 ps and the
repair at each stage made the register paths faster than in the base (+65.0 ps
against +51.9 ps at 1.0 ns), with 8.9% SLVT cells. The doorbell input is the
worst path, at +25.9 ps in sign-off's timing. Two things cost it time. The budget
counts from the mean arrival taken late (5% derate up) and the port register's
clock is taken early (5% down), with no common part of the tree credited between
them, so at SS the register is seen 52.6 ps before the budget's reference
although the tree places it within about 5 ps of the mean. And the hold repair of
the input ports left 140 ps of hold buffers at SS on the same path. Hold at FF is
+7.4 ps, on a scan input. We kept this layout, since every figure met its target
with margin. A lower insertion delay and fewer hold buffers at the input ports are
the first levers if a later change needs time at the doorbell port.

Release 1.3: spare cells and a metal-only ECO
---------------------------------------------

No layout of releases 1.0 to 1.2 has spare cells, so a late fix there needs new
base layers. Release 1.3 lays the 1.1 GHz grade out again with a fabric of spare
cells (revision ``dpe-1100-spare``) and then makes one functional fix on that
routed database with metal and via changes only (revision ``dpe-1100-metal``),
as a respin that keeps every base-layer mask would. Both keep the grade's clocks,
budgets, pin plan, outline, macros and margins (+10 ps setup at SS, +5 ps hold at
FF). The five earlier revisions are not touched.

What a late fix needs
~~~~~~~~~~~~~~~~~~~~~

The fabric is sized from the changes that late fixes make, not from the one fix
below. The functional ECO of release 1.1 added 54 cells for 29 endpoints: 17
AND2, 13 AO32, 3 AO21, 2 AO332, 2 AND4, 3 NAND2, one NOR2, OA211, AO221 and AND3,
two inverters and 8 tie cells, in ``u_inval`` and ``u_req_arb``. The AND-OR
cells each map onto one AOI or OAI and an inverter, or onto two NAND2. Beyond that, a late fix is usually a gate in a path, an inverted
polarity, a state bit (a flop that sees the same clock as its neighbours) or a
hold delay on a path whose wires moved. A group therefore holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Number
     - Use
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - polarity, two strengths
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - a repeater on a detour, two strengths
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2, 2, 2, 1
     - gates
   * - ``XOR2x1``, ``XNOR2x1``
     - 1, 1
     - compares and parity
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1, 1, 1
     - AND-OR and OR-AND terms
   * - ``HB1xp67``, ``HB2xp67``, ``HB4xp67``
     - 1, 1, 1
     - hold delay, three lengths
   * - ``SDFHx1``
     - 2
     - state, with scan
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the group's tie-off, and constants for a fix

The logic cells are LVT. An ECO path runs a few tens of micrometres out to a
group and back, about 20 to 40 ps of wire at SS, and at 909 ps the fabric must
not need SLVT for it. The flops and delay cells are RVT, as the design's flops and
hold cells are, so that a spare flop's clock-to-output and hold match its chain
neighbours. A group is 24 cells, 10.1 um of row (2.7 um2), laid out in two rows.

Grid and area
~~~~~~~~~~~~~

A patch of the size of release 1.1's should find its cells within about 30 um of
the logic that it serves, or its wires cost more than the path has (about 45 ps a
bit for 30 um of detour at SS). At a pitch of 20 um in both directions a circle of
30 um radius holds about seven groups, which give 14 NAND2 or NOR2, 14 AND2, 7
AOI or OAI, 14 inverters and 14 flops: a release 1.1 patch fits, decomposed. The
grid covers the standard-cell area of the L and leaves out the macros, their
halos and the notch, so a point that falls there moves to the nearest free place
or is dropped. With a free area of 25,190 um2 that is about 63 groups and 170 um2,
1.2% of the cell area (13,655 um2 in run g2). The outline does not grow, and
utilization is reported with and without the fabric (about 54.2% and 54.9%). The
largest distance from any row to the nearest group is reported from the DEF and
must stay within about 30 um.

Through the flow
~~~~~~~~~~~~~~~~

The groups go in after scan insertion and before global placement, as a stage of
the same scripts that the revision's settings switch on. Each group is placed at
its grid point and legalized among the taps, and then fixed, so that global and
detailed placement, repair, the clock tree and filler insertion place around it.
Repair must not size, remove or buffer a spare, so the logic cells and the tie
nets are marked don't-touch. The flops are not, since the clock-tree builder
stops on a don't-touch flop. Their clock is on the group's tie net, so the tree
never reaches them.

Every input is tied through the group's ``TIELOx1`` and every output is open. A
spare flop has its clock, scan enable, data and scan input tied and its output
unloaded, and is on no chain. The scan stage and the project's scan checks set
such a flop aside by that structure, never by its name, and still fail on any
other flop that is off a chain.

The spare layout is repaired to a hold target above the hand-off margin, about
+12 ps at FF at sign-off, because a metal-only change can add no hold buffer and
rerouting the ECO's nets can move the slack of wires beside them by a few ps.

The fix
~~~~~~~

Release 1.1 left one known weakness: a window fill that lands within three cycles
of the invalidation walk's visit to its own word, on an entry whose old page was
in the range, is cleared with it. The walk reads word A in cycle t, compares in
t+2 and clears in t+3. A fill of A in t+1 or t+2 is written after the read, so
the clear in t+3 removes the new entry. A fill in t+3 wins its bank, and
``clear_lost`` already sends the walk back to A.

The fix keeps, per bank, whether a fill wrote word A in t+1 or t+2, and masks that
bank's clear in t+3. Only the entry (word and slot) that the fill wrote is left
alone. The other slot of the word, and every other matching entry, is cleared as
before. A mask per bank pair, as ``clear_lost`` works, would leave an in-range
entry of the other slot alive after the Invalidation Completion, so it is wrong.
``clear_lost`` stays as it is. The compare that feeds ``walk_clear`` is the
grade's worst register path (+65 ps), so the mask goes after the ``walk_clear``
register, where the path to the window banks has about +112 ps. The state is two
4-bit registers (a fill seen in t+1, and the mask for t+3), and the logic is two
8-bit compares of the fill's word with the walk's address, about 40 gates.

The RTL change is a patch in ``eco/`` over release 1.1's. The bench of releases
1.1 and 1.2 stays as it is, since four signed-off revisions keep the weakness.
The directed test of the fix, with a fill timed into each cycle of the walk's
visit and an in-range entry in the other slot, is a fourth patch that only the
fixed copy applies, inside an existing run of that revision's design description.
A project fault that removes the fix must fail it.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The ECO is release 1.1's engine, run with parameters for spares. The fixed RTL is
synthesized at 909 ps with only the group's functions (and the flops, clock gates
and tie cells), so every gate of the patch has a spare of its kind. The engine
finds the changed endpoints and builds the patch as before. Each new gate then
takes the nearest free spare of its function, measured from the placed cells that
it connects to, and each new register takes a spare flop and the register's name,
so that equivalence pairs it with the RTL. A cell that the change leaves without
loads stays in place with its output open, since no cell may be removed.

A spare's inputs are taken off its group's tie net and joined to the patch nets.
Nothing is added, removed, moved or resized, and fill is unchanged. The nets whose
pins changed (the patch's nets, the rewired endpoints and the tie nets that lost
pins) lose their wires and are routed again on M1 to M7 by incremental global
routing and the detailed router, which may also move wires beside them.

A spare flop used as state gets its clock from the nearest leaf net of the tree
that clocks the same registers in the RTL (behind the same clock gate), and is
stitched into a chain of that clock in metal. Its scan enable joins the chain
neighbour's, its scan input takes the neighbour's output, and its output drives
the scan input that the neighbour drove before, so the design keeps full scan in
16 chains.

Hold on every path that the change makes or whose wires it moves is checked on
extracted wires at FF after routing. A miss gets a spare delay cell from the
nearest group, spliced in before the endpoint, and those nets are routed again.
Setup is not repaired, since sizing would change the base layers: the mask's path
has about 100 ps to spare.

The mask list compares the two GDS files layer by layer and must name metal and
via layers only. It goes into the hand-off notes.

As built
~~~~~~~~

The grid came out at 94 groups, not about 63. Dividing the free area by the grid
square had left the channels between macros and the strips along the core without
a group: at 63 groups some rows there lay 56 to 93 um from one. Each grid point
that falls on a macro, a halo or the notch now moves into the free part of its
square, and the 94 groups reach every row within 14.6 um. They hold 2,256 cells
and 256 um2, 1.9% of the cell area, and utilization is 55.8% with the fabric and
54.7% without it (run s2). The spare layout signed off with +25.3 ps of setup and
+12.0 ps of hold once the repair aimed at 15 ps of hold on extracted wires.

The fix changes 62 endpoints behind the walk's clear (the window banks' pins, the
context banks' enables, fetch and landing bits), and copying each one's cone, as
release 1.1's engine did, needed 1,461 cells. With the new registers held at 0 the
new netlist equals the old one, so the engine now builds the patch where the
change begins: four OR2 spares mask ``walk_clear`` at its one load in each bank's clear,
and the two new registers' inputs are copied from the new synthesis. The patch
took 52 gates and 8 flops within 44 um, needed no delay cell, and rerouted 205
nets (3,710 um more wire, 0.39%) on M2 to M7 (run m1).

Integration requirements
------------------------

* The host link's reset must be asserted together with ``rst_n``, so that
  completions of reads issued before the reset never arrive after it.
* The link raises ``cpl_last`` on the last beat of every read, including an
  error completion that ends the read early.
* The packet engine drives ``desc_flush_ready`` once it has finished every buffer
  access that uses a descriptor delivered before the flush request. A packet
  engine that keeps no translated address can tie it high.
* The function's ATS capability advertises an Invalidate Queue Depth of 32
  (encoded as 0).
* Both resets are held for at least 16 ``ring_clk`` cycles with both clocks
  running.
