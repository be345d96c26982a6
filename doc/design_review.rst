Nukualofa-DPE design review
===========================

The plan was reviewed twice against its requirements by reviewers who had no part
in it, each time by working concrete cases through it, and the protocol models
then found further faults. Every fault shown with a failing case is listed below
with its fix. The fixes are in the plan and the interface specification. The
protocol models pass with every fix in place, and every bench run named below
passes on the release commit (the README names it).

Each serious finding of the two reviews that a bench run covers, and R18, also has
a deliberate fault in ``tests/faults/``: a patch that brings the hazard back into
the RTL. The sign-off plants each one in a copy of the project and requires the
bench to fail on it. R4, R6 and R8 have two faults each, one for each part of the
failing case. The exceptions are listed below the tables.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read returns four back-to-back beats. Each beat writes all four one-port
       staging banks and writes win, so the first descriptor leaves in cycle 10
       against a bound of 7.
     - Serious
     - A head-block beat is also written into the output FIFO when it has room.
       The bound runs from the first beat of a completion.
     - +test=workload, bound checked on every read whose block is at
       the head of staging with no backlog
   * - R2
     - A queue's read of the last 16 descriptors of page P is in flight after its
       window slot for P was refilled with P+2. An invalidation of P marks the
       read stale, but no window of the queue matches, so the queue is not
       rewound and the 16 descriptors are never fetched again.
     - Serious
     - A queue is affected when one of its windows, in-flight reads or staged
       blocks matches.
     - Message model, +test=inval
   * - R3
     - A block is half delivered when an invalidation hits its queue. The consumed
       index is written once a block, so the rewind repeats the delivered
       descriptors, and a consumed-index write queued behind the walk can land
       after the rewind.
     - Serious
     - Staging reads stop at a block boundary, a started block is delivered
       whole, and the output path drains before the walk.
     - Pipeline model, +test=inval
   * - R4
     - A page-aligned ring of 600 descriptors spans three pages, so page 2 is
       followed by page 0 in the same parity slot. A base at page offset 0xF80
       makes a 256-byte read straddle two pages.
     - Serious
     - A slot bit per queue flips at each page advance, each window holds its
       page number, and reads are cut at the page end and the ring end.
     - +test=rings, sizes 600 and 1,000 and a base at 0xF80
   * - R5
     - A core reset with 32 reads in flight ends, walk included, about 270
       cycles later, well inside the read latency. New reads reuse the tags and
       take the old completions as their data, and old translation completions
       fill windows.
     - Serious
     - The link's reset is asserted together with ``rst_n``. A beat or
       translation completion whose tag is not outstanding is dropped and
       counted.
     - +test=resets, with a beat for a tag that is not outstanding
   * - R6
     - A read ends with an error beat and no data. Its tag and block were freed
       only by a good last beat, so every queue waited behind it in staging and
       an invalidation waiting for it never completed. A failed buffer
       translation stalled the in-order translation stage the same way.
     - Serious
     - The errored read retires its tag, its block is skipped and its queue
       stops until it is programmed again. A failed buffer translation leaves as
       a descriptor with a fault code.
     - +test=errors, alone and under an invalidation
   * - R7
     - A ready flop with synchronous reset is still high in the first cycle of
       reset, so an Invalidate Request taken then is wiped and never completed.
       A ring write just after ``rst_n`` ends is acknowledged and then cleared by
       the walk. A 2 ns ``rst_n`` pulse is never seen by the ring side.
     - Serious
     - Each ready, the bridge's included, is ANDed with the inverse of the
       synchronized reset and of the walk. Both resets last at least 16
       ``ring_clk`` cycles (64 ``clk`` cycles).
     - +test=resets, +test=reset_min
   * - R8
     - At full rate the sink drops ``desc_ready`` for one cycle. A registered
       ready arrives a cycle late, so the output register loses or repeats a
       descriptor, or halves the rate if it waits. ``req_ready`` has the same
       fault.
     - Serious
     - Each outbound port has a two-entry output slice whose load enable is
       driven by the incoming ready.
     - +test=backpressure, and the port paths in placed timing
   * - R9
     - The tag loop is about 510 cycles against 32 x 16 = 512. A 16-byte-aligned
       base splits one read a page, which gives 0.945 descriptors a cycle, and a
       1,000-entry ring splits one read a lap.
     - Serious
     - ``TRACKER_DEPTH`` is 36 to 48. 36 tags carry 542 descriptors.
     - +test=workload
   * - R10
     - A cold queue gets one doorbell for 64 descriptors. Its window misses and
       a translation is requested, but only a read issue set the queue pending
       again, so it waits for a doorbell that may never come.
     - Serious
     - The window fill sets the queue pending when descriptors remain, with one
       outstanding request per window.
     - Pipeline model deadlock check, +test=cold
   * - R11
     - Picks in three consecutive cycles meet a fetch-index write in the same
       context bank, and the plan gave no rule for it.
     - Minor
     - One arbiter per bank. Writes win and a losing pick is held.
     - Pipeline model
   * - R12
     - A doorbell for queue 5 writes the shadow word that a pick of queue 4
       reads in the same cycle, and the read data was undefined.
     - Minor
     - The written lane is merged into the read data, in our own model of the
       register file too.
     - +test=neighbours
   * - R13
     - A tag released at its last beat is reused within 4 cycles while its block
       still waits in staging, so the consumed-index update reads the new read's
       queue.
     - Minor
     - A 64-entry block table in staging holds each block's queue and index.
     - +test=workload scoreboard
   * - R14
     - Six 12 um pin channels take about 6,000 um\ :sup:`2` against 4,000
       planned for halos and channels together.
     - Minor
     - Halos are keep-outs, channels are placeable and count as free area, the
       utilization check uses that definition, and the outline is derived again
       from the first synthesis.
     - Floorplan check in CI, utilization at RTL freeze (planned)
   * - R15
     - The kit's SRAM models OR a write into the old word, read X when idle and
       give the register file single-port pins, so a rewind cannot lower the
       fetch index and the reset simulation sees X.
     - Minor
     - Our own models with plain writes. Every SRAM read is registered or
       reissued after a stall.
     - Every bench run, four-state reset simulation (planned)
   * - R16
     - With ``req_ready`` low for lack of non-posted credit, the posted
       Invalidation Completion waited in the same request register behind a
       read.
     - Minor
     - A separate posted port (``invc_``).
     - +test=backpressure, ``req_ready`` held low while an
       invalidation completes
   * - R17
     - A translation completion taken just before an Invalidate Request waits
       for the window bank while the walk owns it, and is written after the walk
       has passed its word, so the old window survives.
     - Minor
     - Translation completions already taken are written before the walk
       starts.
     - Message model, +test=inval

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 26 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - S1
     - With the sink stalled all 64 staging blocks are taken, and picks in
       cycles 4 to 6 wait for a block. An invalidation's first step waits for
       them to drain, but only a staging read frees a block, and that step has
       stopped staging reads, so the engine hangs.
     - Serious
     - Picks without a tag and block are cancelled in the first step, with
       their context unchanged and their pending bits set again.
     - +test=inval, stalled sink with staging full
     - Fixed
   * - S2
     - A queue stopped by an error is programmed with a new ring. Its old
       window for ring page 0 still hits, so the engine reads the old ring's
       memory. An old read is delivered as a new descriptor and writes an old
       consumed index, and a late fill wakes the queue before its first doorbell.
     - Serious
     - Programming purges first. The pending bit is cleared, the queue's reads,
       blocks and translation requests are marked stale, its windows cleared and
       its shadow index reset, and then the new context is written and enabled.
     - +test=program
     - Fixed
   * - S3
     - The host may have 32 Invalidate Requests outstanding. With an 8-entry
       queue the ninth fills it while the first waits for a stale read whose
       completion sits behind that request in the link, so nothing moves again.
     - Serious
     - A 32-entry queue, one entry per ITag, and an advertised Invalidate Queue
       Depth of 32 (encoded as 0).
     - +test=invq, 32 outstanding with a stale read's completion
       behind them
     - Fixed
   * - S4
     - Twelve reads issued 16 cycles apart with latencies falling from 500 to
       368 cycles return 48 beats back to back. Writes hold the staging banks for
       48 cycles, the output FIFO empties, and about 40 output cycles are lost.
     - Serious
     - ``cpl_ready`` is lowered one cycle in four while the output FIFO is short
       and complete blocks wait, which gives that cycle to a staging read.
     - +test=bunched, latencies spread from 368 to 500 cycles
     - Fixed
   * - S5
     - The first step delivers descriptors whose buffers translate to page P.
       The invalidation then completes and the host reuses P while the packet
       engine still writes a received packet into it.
     - Serious
     - A flush handshake (``desc_flush_valid``, ``desc_flush_ready``) with the
       packet engine after the cache walk. The completion leaves only after it.
     - +test=inval, ``desc_flush_ready`` held low
     - Fixed
   * - S6
     - A read on tag 5 returns in two split completions and its first beat
       carries ``cpl_error``. Retiring the tag at once lets another queue's read
       take tag 5, and the first read's late beats are written into that read's
       block.
     - Serious
     - The tag is kept until ``cpl_last``, which the link raises on the
       completion that ends the read, early ones included.
     - +test=errors, error on the first beat and the rest 50 cycles
       later
     - Fixed

Review of the first full pass
-----------------------------

The first signed-off layout (run r4) was reviewed against the hand-off. The clock
gates' test enable is an RTL change after the freeze, made for R18.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 26 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R18
     - The clock gates' test enable was ``scan_en | test_mode``. In capture
       (``test_mode`` 1, ``scan_en`` 0) every gate stayed open, so no stuck-at
       fault in an enable cone could be detected, and capture loaded every
       register.
     - Serious
     - The test enable is ``scan_en`` alone; ``test_mode`` keeps the reset
       synchronizer bypass (06b87b4).
     - +test=scan_traffic, traffic with ``test_mode`` 1 in the run list; the
       scan shift through every chain of both final netlists
     - Fixed
   * - R19
     - Hold at FF was +0.7 ps on the signed-off base (a tracker scan input). The
       top's flat timing sees other parasitics and clock arrivals at the pins, so
       a block with under 1 ps of hold can fail hold at integration (how far
       was not measured here).
     - Serious
     - Goals of +5 ps hold at FF and +10 ps setup at SS for both revisions. A
       repair stage on the extracted wires of the routed layout aims at 8 ps of
       hold, because global-route estimates read a scan input between two gated
       subtrees about 5 ps better than sign-off.
     - Whole sign-off of both revisions, the margin goals
     - Fixed
   * - R20
     - An Invalidation Completion could wait behind a read of an unaffected
       queue, which the interface neither allowed nor forbade (mutant survivor 4).
     - Minor
     - A completion waits only for stale reads and is offered within 16 cycles
       once none is left. The reference model checks it.
     - +test=unaffected_held, every tag of an unaffected queue held for 5,000
       cycles; the mutants check
     - Fixed
   * - R21
     - Routed timing of one setting moved about 70 ps between repeated runs, and
       the whole runs used 10 threads while the flow's default was 8.
     - Minor
     - The thread count of synthesis and layout is pinned at 8 in the flow
       settings, apart from ``THREADS``.
     - Two clean rebuilds with byte-identical final DEFs
     - Fixed
   * - R22
     - The landing checks took about 90 minutes, most of it building the
       bench's C++ model (about 20 minutes a build).
     - Minor
     - The bench's steps and tests are class methods, each test called once, and
       the model builds in under 30 s.
     - Timed landing checks in a clean clone
     - Fixed
   * - R23
     - After the ECO, 49 descriptor pins lie below the first cache macro's edge
       and are reached on M5 over it.
     - Minor
     - Kept: the macro obstructs only M1 to M4, and the integration notes state
       how the block and the top reach those pins.
     - The floorplan check on the ECO layout (pin sides and keep-outs); the ECO's
       routing with no violation
     - Reason stated

   * - R24
     - The integration notes and the sign-off settings gave the hand-off margin
       as flat timing at the top reading block hold 4 to 6 ps worse. No run of
       the project measured that.
     - Minor
     - Stated as the hand-off margins that the block keeps for the top's own
       parasitics and clock arrival, with no measured figure.
     - The integration notes (Port budgets) and ``signoff/dpe_common.toml``
     - Fixed in 1.1
   * - R25
     - Mutants 17 and 24 (27 in the draw of release 1.4) were judged equivalent
       at the ports by reading only.
     - Minor
     - 17 proved equivalent by the equivalence checker at the ports of its unit
       (the core reset synchronizer, both initialization walks and the busy
       terms). 24 is not equivalent at the ports of ``dpe_fetch``: after a read
       that the shadow index cut short, it changes which window slot a miss
       fills. A directed sequence (a three-page ring, the request table held full,
       page 0 invalidated after a short read, then page 2) showed one more
       Translation Request for page 2 with the mutant, and an invalidation of
       page 2 that affects the queue without it. The interface leaves the choice
       of slot free and both outcomes meet it, so no test can fail the mutant;
       it stays listed with this reason.
     - ``make mutant-proofs`` (17, and a same-line mutant that must fail); the
       sequence for 24 in a scratch bench, not kept
     - 17 proved; 24 listed
   * - R26
     - Control survivors 99, 100, 108 and 109 had no better test.
     - Minor
     - New tests: ``program_fill`` (a fill that meets the purge of a reprogrammed
       queue, 99) and ``held_table`` (a waiting translation request that becomes
       the lowest while the request port is full, 109). 100 only delays another
       queue's pick by two cycles, which the interface does not bound, and 108 is
       equivalent (the error engine and stage 7 of the same queue exclude each
       other), so both stay listed with these reasons.
     - Mutants check of ``dpe-fix`` and ``dpe-eco-fix``
     - 99 and 109 caught
   * - R27
     - After a failed wait in the bench, some tests ended on a null handle and the
       later checks of that run were lost.
     - Minor
     - A failed wait ends its test with a failure that names the test and the
       step, and the run goes on to its next test. A wait that timed out under
       Verilator had not been reported at all, because of a loop exit that it
       reads differently; that loop now ends on a flag.
     - A run with a fetch stage held off in a scratch copy of the RTL: every test
       of the run reported, no crash
     - Fixed in 1.1

Review of the release 1.1 change
--------------------------------

Before any RTL of release 1.1 was written, its second change (window requests kept
through an unrelated invalidation) was reviewed against the interface and the plan
by a reviewer who had no part in it. The review worked a window request for the
next page of an affected queue, one issued during the walk, one that completes in
the walk's cycle and one for a queue that is programmed again, and more cases
besides. The change as proposed let fills land during the walk and gave a walk clear
that meets a fill no rule; the fix below went into the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 26 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - E1
     - A completion taken just before the range compare fills a window after the
       walk has read it, so the walk misses it and a stale translation survives
       the Invalidation Completion.
     - Serious
     - None needed in the RTL, which keeps the 1.0 order: a fill taken before the
       compare lands before the walk's first read, which waits for it, and from
       the compare on a matching completion is dropped. The specification now
       says so (Invalidation completions).
     - ``window_kept`` and ``window_stale``, with answers released from 0 to 240
       cycles after the Invalidate Request; the protocol models
     - Specified
   * - E2
     - A failed window completion during the walk must stop its queue, which is a
       context write while the walk owns both context banks.
     - Serious
     - None needed: a failed ring translation parks its table entry until the
       error engine has written the stop, and that engine does not start while
       the walk owns the banks, so ``ats_ready`` never waits.
     - ``errors`` (a failed ring translation), by reading of the error engine's
       start condition
     - Reason stated
   * - E3
     - A walk clear in the cycle of a fill to the same bank: with the fill winning
       the bank, a matching window of another queue stays valid after the
       invalidation.
     - Serious
     - The walk goes back and reads the address again when a clear meets a fill
       in the same pair of banks (``clear_lost`` in the walk). The proposal's
       other fix, the clear winning and the fill dropped, would have cost the
       fill's queue a translation latency at its next page.
     - ``window_kept`` (an answer released at every offset from 0 to 31 cycles
       after the take; without the fix it fails at offset 12); the pipeline model
     - Fixed
   * - E4
     - A fill that lands between the walk's read of its entry and the clear is
       cleared with the old entry, so an out-of-range translation is lost.
     - Minor
     - Kept: it needs a fill within three cycles of the walk's visit to its own
       word, the queue is affected anyway and asks for the page again when it
       reaches it, and no stale translation can result. The plan states it.
     - By reading; the pipeline model
     - Reason stated
   * - E5
     - "In flight" was not defined for a request held in the request port's
       output slice, which cannot wait.
     - Minor
     - A window request is in flight from the cycle it is offered on ``req``
       until its completion is taken, and one not yet offered waits for the
       release.
     - ``window_kept``, ``held_table``
     - Specified
   * - E6
     - The compare needs each request's IOVA page, and the order between a drop
       by programming and a later stale mark was not stated.
     - Minor
     - The table entry keeps the page that it sent. A request dropped by
       programming and later marked stale is sent once more and its answer
       dropped; this costs one request and changes no window.
     - ``window_stale`` (a queue programmed again with its request in flight)
     - Specified
   * - E7
     - The fetch rules that the change relies on (one window request a queue,
       when the next page is asked for, a miss with the table full) were not
       written.
     - Minor
     - Given in the interface and the plan.
     - ``held_table``, ``cold``
     - Specified
   * - E8
     - Change 1: the fields stay 0 only if the output register loads them with
       valid words alone.
     - Minor
     - The slice loads its register only with a request (or from its skid
       register), and the bench checks each port's fields from reset until its
       first transfer.
     - ``reset_fields``, on RTL and both final netlists, and the four-state reset
       simulation of both netlists
     - Fixed

Review of the release 1.3 plan
------------------------------

The plan of release 1.3 (the spare-cell layout of the 1.1 GHz grade and a
metal-only fix on it) was reviewed before its fix was written, with the grade's
signed-off figures and the scan structure in hand. The review worked a spare flop
through the scan stage and the scan checks, the fix's mask at the register input
and at its output, the directed test against the locked bench and the design
descriptions, the hold margin of the grade against a reroute, and the release run
of seven revisions against the machine.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 26 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R28
     - Spare scan flops off every chain make the scan-shift and floorplan checks
       fail, and inserted before the scan stage they stop it (no scan twin). A
       spare flop used by the ECO holds state off every chain, so the design
       would lose full scan.
     - Serious
     - The groups go in after scan and before global placement, fixed. The scan
       checks set a dead spare flop aside by its structure (clock and scan enable
       on a tie cell, output unloaded), never by its name. The ECO stitches each
       flop that it uses into a chain of its clock in metal.
     - Scan shift through all 16 chains on both revisions, with the eight used
       flops in chains in ``dpe-1100-metal``; ``make scan-spare-test`` puts one
       spare flop on ``clk`` and ``scan_en`` off every chain, and both checks
       fail on it
     - Fixed
   * - R29
     - The mask at the ``walk_clear`` register's input lands on the grade's worst
       register path (+65 ps), where a spare 30 um away costs about 45 ps a bit.
       A mask per bank pair, as ``clear_lost`` works, skips the other slot's
       in-range clear, so a stale window outlives the Invalidation Completion.
     - Serious
     - A mask per entry (word and slot), after the ``walk_clear`` register, where
       the path to the window banks has about +112 ps.
     - ``walk_fill`` (a fill at every offset from 2 to 20 cycles after the take,
       with an in-range entry in the other slot, and a second sweep with a fill
       of another word in the same bank); sign-off timing of
       ``dpe-1100-metal``
     - Fixed
   * - R30
     - The directed test, added to the locked bench or to release 1.1's bench
       patch, fails the four signed-off revisions that keep the weakness, and each
       design description already holds 12 runs, the most allowed.
     - Serious
     - A fourth patch in ``eco/`` that only the fixed copy applies, inside the
       existing invalidation run, and a project fault that takes the fix out.
     - The fault ``fill_guard_removed`` fails ``walk_fill`` at offsets 13 and 14
       (faults check of ``dpe-1100-metal``); the other revisions' benches and
       design descriptions are unchanged
     - Fixed
   * - R31
     - The grade signed off with +7.4 ps of hold at FF on a ``u_inval`` scan
       input, 2.4 ps above the hand-off margin, in the unit that the ECO reroutes.
       A reroute can move a neighbour's hold by a few ps, and metal can add no
       hold buffer.
     - Serious
     - The spare layout is repaired to about +12 ps of hold at sign-off, and a
       path that the reroute degrades gets a spare delay cell.
     - Sign-off of both revisions (hold at FF in both modes)
     - Fixed
   * - R32
     - Two partial clean-checkout runs are not the one ``make signoff`` run that
       signs the design off, and seven revisions in one run come to about five
       and a half hours.
     - Serious
     - One run: the layouts first, the sign-offs two at a time at 4 threads with
       nothing beside a pair, the own checks beside the last. It is started at
       the beginning of a session with nothing else on the machine.
     - The release run's record, with its wall time and memory peak (run m4:
       SIGNOFF PASS on all seven in 5 h 13 min, peak 41.7 GiB)
     - Fixed

Findings without a fault
~~~~~~~~~~~~~~~~~~~~~~~~

* S1: the fix made picks wait for nothing (a pick is offered only while a tag and
  a block are free for it and for every pick in flight, the P2 rule), so taking
  the cancel out changes no run. Bringing the hang back would need a different
  pick stage, not the removal of a fix.
* R7, its second and third parts: no bench run sends a register request during
  the initialization walk, so removing the walk's gate from the register block
  and the bridge passes every run. The check that would see it exists (a request
  to a busy node must get an error response at once); the stimulus does not. The
  2 ns pulse is a rule on the reset's length, checked by ``+test=reset_min``.
* R5, a variant: a stray beat that is counted but still written into its tag's
  old block passes every run, because the bench sends stray beats only while idle
  or with a tag above ``TRACKER_DEPTH``. The fault that is planted drops the count.
* R3, its block-boundary part: in the bench's half-delivered block every beat has
  already arrived, so removing the started-block term from the drain passes.

Defects found after release 1.3
-------------------------------

The RTL of release 1.3 was simulated with legal input and its ports compared with
the interface specification, the plan, the requirements and ATS. The defects below
were in every revision, since they lay in the RTL that all of them share. R40 was
found by a test written for the mends of R33 to R35, and the release 1.3 RTL fails
that test too. Each is mended in the RTL, has a directed test that fails on the
release 1.3 RTL, and a project fault that brings it back.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 26 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R33
     - One queue, 1,500 descriptors available, 300 to 400 cycles of read
       latency. The read of positions 32 to 47 ends in an error beat while 0 to
       31 are outstanding. The stop is raised when staging reaches the errored
       block, 314 to 522 cycles later, and the queue issues 9 to 16 more reads in
       between.
     - Serious
     - Each error beat is reported to the context at once, from a report bit on
       its staging block, lowest block first.
     - ``error_stop``; fault ``stop_at_head``
     - Fixed
   * - R34
     - A read of one position ends in an error beat while its block is the
       oldest in staging, and a later read of the queue is committed in the cycle
       in which the block is freed, or while its report waits for the context.
       That read is neither stopped nor made stale, so position 18 leaves after
       11 and 12 to 17 are lost.
     - Serious
     - An errored block is freed only once the context has taken its stop, so
       the stop names the queue before the block's leaving ends the stale
       marking.
     - ``error_gap`` (48 offsets of the beat); fault ``stop_gap``
     - Fixed
   * - R35
     - A queue is stopped on an error, drained and shows ``Q_STATUS[49]``. An
       Invalidate Request of a page that holds its window rewinds its fetch index
       to the consumed index and sets it pending, and with R33 it reads its ring
       again.
     - Serious
     - The walk neither rewinds nor sets pending a queue whose context has its
       error bit or whose errored block stands in staging. Error reports and
       errored blocks wait through the walk, so the walk finds every stop not yet
       written.
     - ``error_inval``; fault ``walk_rewinds_stopped``
     - Fixed
   * - R36
     - A Translation Completion with S set answers a window or buffer request with
       an 8 KB to 2 MB range. The engine takes the range's first page as the
       requested page, so reads go to another page's memory and buffers get the
       wrong physical page.
     - Serious
     - The fills keep the requested page's offset within the range, from the
       IOVA page that the request table holds.
     - ``window_range``, ``buffer_range``; fault ``range_ignored``
     - Fixed
   * - R37
     - Queues 229 and 231 share a word of 32 pending bits and 221 has one of its
       own. The pick rotates over the words, so 221 gets half of the reads and
       229 and 231 a quarter each.
     - Minor
     - The winner's word is taken again while it has pending queues above the
       winner, from a registered bit, so the next pending queue in queue order
       wins.
     - ``pick_share``; fault ``pick_by_word``
     - Fixed
   * - R38
     - With staging full, several picks go out for each freed block. The first to
       reach cycle 6 takes it, and the others give up after the round robin has
       passed them, so a queue waits through up to 2,191 reads of fifteen others.
     - Serious
     - Fetch picks only while the used blocks plus the picks in flight leave a
       block for the new pick, as it does for tags (rule P2).
     - ``pick_staging_full``; fault ``pick_one_block``
     - Fixed
   * - R39
     - A programming waits for the output path, which waits for a buffer
       Translation Completion queued behind 32 Invalidate Requests. The
       invalidation queue frees an entry when its invalidation starts, so with
       32 waiting ``ats_ready`` falls and the engine hangs.
     - Serious
     - The queue holds 33 entries, so all 32 ITags can wait with ``ats_ready``
       high.
     - ``inval_programming``; fault ``invalidate_queue_32``
     - Fixed
   * - R40
     - A queue is programmed again while its old reads end in error beats 20 to 22
       cycles after the ``Q_CTRL`` flit. A report leaves staging in the cycle before
       the drain is judged complete, which the registered drain flag does not
       see, the context engine takes it and writes the error bit into the new
       context after the purge, and the new ring stays stopped.
     - Serious
     - Staging sends no error report while an invalidation or a programming holds
       the engine, so every report sent before is written when the drain ends,
       and the purge drops the reports of the purged blocks. An errored head block
       does not count as started for the drain.
     - ``error_program``, ``error_program_entries``; fault ``report_in_drain``
     - Fixed

Defects found after release 1.4
-------------------------------

R41 was found by simulating the release 1.4 RTL with legal input against the
rule that the pick is a round-robin. R42 showed up when the sign-off bench ran on
the RTL mended for R41, whose picks go at other times; the release 1.4 RTL fails
the same test on 3 of 48 seeds of the simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 26 19 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - R41
     - 48 queues with rings of 2 to 5 pages, Translation Completions 300 to 900
       cycles after their requests, buffers in 40 pages. The request table stays
       full. A pick whose window misses gives up and goes back into the rotation,
       so the freed entry goes to whichever miss reaches cycle 7 first: one queue
       waits through 32 of its own picks and 467 reads of others for its window
       request. A read that finds the request slot full loses its turn the same way.
     - Serious
     - Fetch holds a pick that finds no room, with the picks behind it, and
       issues them again in pick order ahead of any new pick.
     - ``pick_table_full``, ``pick_output_full``; fault ``pick_gives_up``
     - Fixed
   * - R42
     - Ten error beats on ten queues within ten cycles. The context engine takes
       one report every five cycles, so the last queue's stop is written about
       50 cycles after its beat, a read of it is requested 12 cycles after the
       beat, and a ``Q_STATUS`` read 57 cycles after the beat shows no stop.
     - Serious
     - Fetch commits no read while a report waits in staging, and a register
       read waits until every stop on its way is written.
     - ``error_burst`` over 48 seeds
     - Fixed

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Reads for descriptors 0 and 1 of a queue are in flight. The first ends
       with an error beat and the second is good. Staging skips the errored
       block and stops the queue, then delivers descriptor 1, which leaves a gap.
     - Serious
     - Once a read takes an error beat its queue stops, and every later read
       and staged block of the queue is discarded. Blocks ahead of it in ring
       order are still delivered.
     - Message model, +test=errors, errored read returned after a
       later good one
   * - M2
     - A read's good beat 0 is delivered, then an error beat arrives, then an
       Invalidate Request for the page. The walk marks the errored block stale,
       staging frees it without stopping the queue, and the rewind fetches
       descriptor 0 again.
     - Serious
     - The queue stops at the error beat and stays stopped whatever is marked
       stale. The walk neither rewinds nor wakes it, and a block cut short by an
       error does not count as started.
     - Message model, +test=errors, error beat between good beats
       under an invalidation
   * - P1
     - Two doorbells for one queue arrive in consecutive cycles. The second sets
       the pending bit that the first pick cleared, and the queue is picked again
       while its first pick still has its context write to come.
     - Serious
     - The pick skips every queue with a pick in cycles 4 to 6 or a fetch-index
       write waiting for its bank, and leaves its pending bit set.
     - Pipeline model, +test=neighbours, two doorbells for one queue
       in consecutive cycles
   * - P2
     - Staging is full and the sink stalled. A pick in cycle 6 waits for a block
       while it holds its queue's context word, and the consumed-index update
       that would free a block needs the same word. No invalidation is needed.
     - Serious
     - A pick is made only while a tag and a block are free for it and for
       every pick already in cycles 4 to 6.
     - Pipeline model, +test=backpressure, sink stalled until staging
       is full
   * - P3
     - As P2, with an Invalidate Request and no cancelling of picks. Staging
       reads stop at the block boundary and the invalidation stays in its first
       step.
     - Serious
     - The cancel of S1, which stays as a second guard behind the P2 rule.
     - Pipeline model, +test=inval, as S1
