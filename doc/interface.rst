Nukualofa-DPE interface
=======================

This page gives what the engine shows at its ports and registers. A testbench
and a reference model can be written from it alone. The engine serves the packed
virtqueues of 512 queues. It takes doorbells, reads descriptor rings over the host
link through ATS-translated ring windows, translates each buffer address in its own
cache and hands the descriptors to the packet engine.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz (1.1 GHz in the speed grade ``dpe-1100``). Every port
       except the register ring is sampled and driven on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. Must be asserted for at least
       16 ``ring_clk`` cycles (64 ``clk`` cycles) and with both clocks running.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous. Must be asserted for at least
       16 ``ring_clk`` cycles (64 ``clk`` cycles) and with both clocks running.

Both resets are synchronized inside, so their assertion and release take effect
two to three cycles of their own clock after the pin changes. For a pin that
changes between two rising edges, the second rising edge after the change is the
first that sees it. Every core ready goes low at the first edge that sees the
assertion of ``rst_n``, and ``req_valid``, ``invc_valid``, ``desc_valid`` and
``desc_flush_valid`` fall one edge later, when the reset takes effect. With
``test_mode`` at 1 the readies fall with the pin and the valids at the next rising
edge. The minimum length covers both synchronizers and one round trip of the
register handshake between the domains.

A core reset alone clears every queue context, window, cache entry, pending bit,
read tag, staging block and queued invalidation. After the reset is released the
engine clears its memories (the initialization walk, 258 ``clk`` cycles). Every
ready of a core port (``db_ready``, ``cpl_ready``, ``ats_ready``) is low during the
reset and the walk, and no output is valid. A transfer can first be taken at the
257th rising edge of ``clk`` after the first edge that sees the release (the 256th
with ``test_mode`` at 1). The register ring keeps running. A ring request to this
node during a core reset or the walk gets an error response, and so may one that
arrives up to 3 ``ring_clk`` cycles after the walk ends. A request already in
flight when the core reset arrives gets an error response, unless the core had
already answered it, in which case that real response is sent. Either response
leaves within 10 ``ring_clk`` cycles after ``rst_n`` falls, or in the first empty
slot after that.
The host link's own reset must be asserted together with ``rst_n``, so that
completions of reads issued before the reset never arrive afterwards.

From the cycle in which a core reset takes effect, which is the cycle in which
``req_valid`` and ``invc_valid`` fall, ``req_kind``, ``req_tag`` and ``invc_itag``
read 0 and stay 0 until the first request or Invalidation Completion is offered.
``req_addr`` and ``req_count`` have no reset and are unknown until the first request.
Before release 1.1 the three fields had no reset either.

A ring reset alone clears the ring node and the ring half of the register bridge.
Traffic on the core ports goes on. A register request that was in flight gets no
response, but the core may still carry it out. After the ring reset the node
answers every request for it with an error response. The first request that it
serves can arrive at the fifth rising edge of ``ring_clk`` after the first edge
that sees the release, or, if the core is still working on such a lost request,
at most 4 ``ring_clk`` cycles after the core has finished it.

Doorbell
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``db_valid``
     - in
     - A doorbell is offered.
   * - ``db_data[31:0]``
     - in
     - The virtio notification: ``[15:0]`` queue, ``[30:16]`` next offset,
       ``[31]`` next wrap counter.
   * - ``db_ready``
     - out
     - The engine takes the doorbell in each cycle with ``db_valid`` and
       ``db_ready`` high.

A doorbell for queue ``q`` sets the queue's shadow index to ``{wrap, offset}`` and
marks the queue pending. The shadow index is the driver's next free ring position,
so descriptors up to but excluding it are available. A doorbell for a queue number
of 512 or more is dropped and counted in ``DB_DROPS``. A doorbell for a queue that
is not enabled updates the shadow index and is otherwise ignored.

Doorbells are taken in order. Two doorbells for one queue leave the later value.
Two doorbells for different queues that share a shadow word (queues ``4k`` to
``4k+3``) both take effect, whatever cycles they arrive in.

``db_ready`` stays high in normal operation and falls for at most two cycles while
a queue is programmed from the register ring.

Read and translation requests
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``req_valid``
     - out
     - A non-posted request is offered.
   * - ``req_kind``
     - out
     - 0: memory read of ring descriptors. 1: ATS Translation Request.
   * - ``req_tag[5:0]``
     - out
     - Reads use tags 0 to ``TRACKER_DEPTH`` - 1, translation requests 56 to 63.
   * - ``req_addr[63:0]``
     - out
     - Read: physical byte address of the first descriptor, 16-byte aligned.
       Translation: the untranslated page address, ``[11:0]`` zero.
   * - ``req_count[3:0]``
     - out
     - Read: number of descriptors less one (1 to 16 descriptors of 16 bytes).
       Translation: zero.
   * - ``req_ready``
     - in
     - The link takes the request in each cycle with ``req_valid`` and
       ``req_ready`` high.

A read never crosses a 4 KB page, the end of the ring or the shadow index, and it
takes as many descriptors as it can: 16, or fewer only where one of those three
comes first. Once offered, a request stays valid and unchanged until it is taken. A tag is not used
again until its last completion beat has arrived. At most eight translation
requests are outstanding.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cpl_valid``
     - in
     - A completion beat is offered.
   * - ``cpl_tag[5:0]``
     - in
     - Tag of the read.
   * - ``cpl_beat[1:0]``
     - in
     - Beat number within the read. Beat ``b`` carries the read's descriptors
       ``4b`` to ``4b+3``.
   * - ``cpl_last``
     - in
     - This is the last beat that the link will deliver for the tag.
   * - ``cpl_error``
     - in
     - The beat carries no good data (poisoned or failed completion).
   * - ``cpl_data[511:0]``
     - in
     - Four descriptors, the lowest one in ``[127:0]``.
   * - ``cpl_ready``
     - out
     - The engine takes the beat in each cycle with ``cpl_valid`` and
       ``cpl_ready`` high.

Each descriptor is the 16-byte packed-ring format: ``[63:0]`` buffer address,
``[95:64]`` length, ``[111:96]`` buffer id, ``[127:112]`` flags. A read of ``n``
descriptors returns ``ceil(n/4)`` beats in beat order. Slots of the last beat beyond
``n`` are ignored. Beats of different tags may interleave in any order.

``cpl_last`` ends the read. The link raises it on the last beat of a good read, or on
an error completion that ends the read early. A beat with ``cpl_error`` marks the
whole read errored. The read's tag is released only by ``cpl_last``, so a later beat
of the same read can never be taken for a new read.

After an error beat the queue delivers no descriptor from that read or from any
later read, and it stops (``Q_STATUS[49]``). The stop is taken at the beat: no
read of the queue is requested later than 8 cycles after the beat is taken, and
a ``Q_STATUS`` read requested after the beat shows the stop. A beat that arrives
while an invalidation or a programming holds the engine stops the queue when the
hold ends, and a read of the queue picked in the few cycles before the stop takes
effect is requested but its data is dropped. An error beat on a read that an
invalidation has already marked stale stops the queue as well. Blocks ahead of the
errored read in ring order are still delivered. When the error cuts a block short,
the descriptors of the block that had been sent to the output queue when the error
beat reached staging are still delivered and the rest are dropped, so what leaves
is the first part of the block. The queue's consumed index is not moved past any
part of the block.

A beat whose tag has no read outstanding is dropped and counted in ``CPL_DROPS``.
``cpl_ready`` is high in normal operation, because staging space was reserved when
the read was issued. It falls only in reset, in the initialization walk, and for
one cycle in four while a row of the output queue is free and the next beat of the
oldest block waits in staging behind arriving beats.

Translation completions and invalidations
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ats_valid``
     - in
     - A message is offered.
   * - ``ats_kind``
     - in
     - 0: Translation Completion. 1: Invalidate Request.
   * - ``ats_tag[5:0]``
     - in
     - Translation Completion: the request's tag. Invalidate Request: the ITag
       in ``[4:0]``.
   * - ``ats_addr[63:0]``
     - in
     - Translation Completion: the translated page in ``[63:12]``. Invalidate
       Request: the untranslated address in ``[63:12]``.
   * - ``ats_size``
     - in
     - The S bit. On an Invalidate Request with S set, the range is given by the
       lowest zero bit of ``ats_addr[63:12]`` as in ATS (bit 12 zero: 8 KB, bits
       12 set and 13 zero: 16 KB, and so on). On a Translation Completion with S
       set, the Translated Address names such a range, and the engine takes the
       page at the requested page's offset in it, for the requested 4 KB page
       only.
   * - ``ats_read``, ``ats_write``
     - in
     - Translation Completion: the R and W permissions. Both zero means the
       translation failed.
   * - ``ats_ready``
     - out
     - The engine takes the message in each cycle with ``ats_valid`` and
       ``ats_ready`` high.

A Translation Completion whose tag has no translation request outstanding is
dropped and counted in ``ATS_DROPS``. How an Invalidate Request treats the window
Translation Requests in flight is given under Invalidation completions. ``ats_ready`` never waits for a read to
retire. It falls only in reset, in the initialization walk, and while 33
Invalidate Requests wait to start. The engine advertises an Invalidate Queue Depth
of 32 (encoded as 0). A host that keeps to the ITag space has at most 32 waiting,
even while a programming holds them back, so it never sees ``ats_ready`` fall for
that reason.

Invalidation completions
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``invc_valid``
     - out
     - An Invalidation Completion is offered.
   * - ``invc_itag[4:0]``
     - out
     - The ITag of the completed request.
   * - ``invc_ready``
     - in
     - The link takes the completion in each cycle with ``invc_valid`` and
       ``invc_ready`` high.

A queue is affected by an Invalidate Request when one of its windows, one of its
reads in flight or one of its staged blocks lies in the range. Reads and blocks
left from the queue's previous ring count too, so an invalidation of an old ring's
page can rewind the new ring. Every read in flight and every staged block of an
affected queue is discarded, whatever page it came through, and the queue is
rewound to its consumed index. A queue that is not affected keeps its reads and
blocks and is not rewound, so it reads no ring position a second time.

Invalidate Requests are processed one at a time in arrival order, and their
completions leave in that order on this posted port, which never waits for
``req_ready``. Once offered, a completion stays valid and unchanged until it is
taken. When a completion leaves:

* no window and no cache entry in the range remains, apart from those filled by
  translation requests sent after the Invalidate Request was taken;
* every read that was in flight through a page in the range has retired;
* every descriptor fetched through such a page and not yet delivered has been
  discarded, and its queue, unless stopped on an error, has been rewound to its
  consumed index;
* every descriptor whose buffer was translated through a cleared cache entry has
  been delivered.

Window Translation Requests are treated by the page that they asked for. A window
request is in flight from the cycle in which it is offered on ``req`` until its
Translation Completion is taken. When the engine compares the range with its
tables, each window request in flight whose page (the ring's IOVA page, as sent in
``req_addr``) lies in the range is marked stale. Its completion is dropped and the
request is sent again once the invalidation has released the engine. Every other
window request in flight is kept: its completion fills its window and wakes its
queue as usual, also while the invalidation is walking the windows. For example, a
queue reading ring page 7 with a request in flight for page 8 keeps that request
when an invalidation covers page 7 alone. The queue is rewound, but page 8 is not
asked for a second time. A window request that is not yet offered waits until the
invalidation has released the engine. A completion taken before the compare is
written before the walk reads any window, so the walk clears it if its page is in
the range. The compare cannot be seen at the ports, and it comes at least five
cycles after the Invalidate Request is taken.

A window request of a queue that has been programmed again is dropped whatever
its page. If an invalidation's range holds its page while it is still in flight,
before or after the programming, it may be sent once more, and the answer to that
is dropped too.

Before release 1.1 every window request in flight was marked stale, whatever its
page.

A completion waits only for the reads that are marked stale. These are the reads
in flight of the queues that the invalidation affects, and the reads that a queue
had in flight when it was programmed again (see Registers), until they retire. A
read of any other queue never holds a completion back, however long the link keeps
it. Once the flush below has ended and no stale read is left, the completion is
offered within 16 cycles, behind any earlier completion that the link has not yet
taken.

Before the completion leaves, the engine asks the packet engine to finish with
the descriptors it already holds (``desc_flush_valid``, below), because the packet
engine's buffer accesses use the delivered translations.

Descriptors out
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``desc_valid``
     - out
     - A translated descriptor is offered.
   * - ``desc_data[191:0]``
     - out
     - The translated descriptor, below.
   * - ``desc_ready``
     - in
     - The packet engine takes the descriptor in each cycle with ``desc_valid``
       and ``desc_ready`` high.
   * - ``desc_flush_valid``
     - out
     - The engine asks the packet engine to finish every buffer access that uses
       a descriptor delivered before this request was raised.
   * - ``desc_flush_ready``
     - in
     - The packet engine has finished those accesses. The request ends in the
       cycle with ``desc_flush_valid`` and ``desc_flush_ready`` high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - Buffer address as in the ring (IOVA)
   * - ``[95:64]``
     - Length
   * - ``[111:96]``
     - Buffer id
   * - ``[127:112]``
     - Flags
   * - ``[179:128]``
     - Translated page of the buffer address (zero when the fault code is not 0);
       the physical byte address is ``{[179:128], [11:0]}``
   * - ``[188:180]``
     - Queue
   * - ``[191:189]``
     - Fault code: 0 none, 1 translation failed (R and W both zero), 2 read
       permission missing, 3 write permission missing, 4 buffer crosses its 4 KB
       page. When more than one applies, the lowest code is given (1 before 2
       or 3, and those before 4).

The buffer needs write permission when flag bit 1 (``VIRTQ_DESC_F_WRITE``) is
set and read permission otherwise. A buffer crosses its page when the sum of
address bits ``[11:0]`` and the 32-bit length is more than 4096, so a zero length
never crosses. A faulted descriptor is delivered like any other, so one bad buffer
stalls no queue.

The engine raises ``desc_flush_valid`` once for each Invalidate Request, after
its cache walk and once no descriptor is left in the output path, and holds it
until ``desc_flush_ready``. The Invalidation Completion leaves after that. A packet
engine that keeps no translated address can tie ``desc_flush_ready`` high.

Once offered, a descriptor stays valid and unchanged until it is taken. Each
queue's descriptors leave in ring order, without gaps or repeats, except
after a rewind, which repeats descriptors that were fetched and discarded but never
delivered. Descriptors of different queues may interleave in any order.

Buffer translations
~~~~~~~~~~~~~~~~~~~

Buffer pages are translated through a cache of 1,024 translations, four ways of
256 sets, where IOVA bits ``[19:12]`` choose the set. Descriptors are translated in
the order they leave. A descriptor whose buffer page the cache holds raises no
Translation Request. On a miss the engine sends one Translation Request and the
descriptor, with every descriptor behind it, waits for the completion. The
following rules fix which translations the cache holds:

* A translation with R or W set is written into the cache. A failed one (R and W
  both zero) serves its descriptor only.
* A translation goes into the lowest-numbered invalid way of its set. When all
  four ways are valid it replaces the way named by a replacement counter, which
  is 0 after reset and steps by one, modulo 4, at every translation written into
  any set.
* A core reset clears the cache. An Invalidate Request clears the entries in its
  range and leaves the counter alone.

For example, after reset the pages ``0x10``, ``0x110``, ``0x210``, ``0x310`` and
``0x410`` (all in set ``0x10``) fill ways 0 to 3 and then replace way 0, so page
``0x10`` misses again while the other four hit.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_valid``
     - in
     - A flit arrives from the previous node (``ring_clk``).
   * - ``ring_in_data[95:0]``
     - in
     - The flit.
   * - ``ring_out_valid``
     - out
     - A flit leaves for the next node.
   * - ``ring_out_data[95:0]``
     - out
     - The flit.

.. list-table:: Flit fields
   :header-rows: 1

   * - Bits
     - Field
   * - ``[95:94]``
     - Kind: 0 read request, 1 write request, 2 response, 3 error response
   * - ``[93:89]``
     - Node number; this node is ``RING_NODE`` (parameter, default 0)
   * - ``[88:80]``
     - Sequence number, returned unchanged in the response
   * - ``[79:64]``
     - Register address
   * - ``[63:0]``
     - Write data, or read data in a response

The ring has no back-pressure. A flit that is not a request for this node is passed
on unchanged one ``ring_clk`` cycle later. A request for this node is taken off the
ring, and its response is sent in place of a later empty slot with the request's
node, sequence number and address. The node handles one request at a time. A
request for this node that arrives while another is being served, during a core
reset or the initialization walk, or in the refusal periods after either reset
(see Clocks and resets) gets an error response with data zero at once, in place
of the request. A write's response carries the written data.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4450_4500_0000_0001``
   * - ``0x0001``
     - ``STATUS``
     - RO
     - ``[5:0]`` ``TRACKER_DEPTH``, ``[8]`` an invalidation is in progress,
       ``[21:16]`` Invalidate Requests taken and not yet started (the one in
       progress is not counted)
   * - ``0x0002``
     - ``DB_DROPS``
     - RO
     - Doorbells dropped for a queue number of 512 or more, 32 bits, saturating
   * - ``0x0003``
     - ``CPL_DROPS``
     - RO
     - Completion beats dropped for a tag with no read outstanding, 32 bits,
       saturating
   * - ``0x0004``
     - ``ATS_DROPS``
     - RO
     - Translation Completions dropped for a tag with no request outstanding,
       32 bits, saturating
   * - ``0x8000 + 4q``
     - ``Q_BASE``
     - RW
     - Ring IOVA base of queue ``q``, ``[63:4]`` (``[3:0]`` read as zero)
   * - ``0x8000 + 4q + 1``
     - ``Q_CTRL``
     - RW
     - ``[15:0]`` ring size in descriptors (1 to 32768, 0 means 32768), ``[16]``
       enable
   * - ``0x8000 + 4q + 2``
     - ``Q_STATUS``
     - RO
     - ``[15:0]`` fetch index, ``[31:16]`` consumed index, ``[47:32]`` shadow
       index, ``[48]`` enabled, ``[49]`` stopped on an error

Other addresses read as zero and ignore writes, and bits outside the listed fields
read as zero. Indices are ``{wrap, offset}``. After a core reset ``Q_BASE`` and
``Q_CTRL`` read 0, and ``Q_STATUS`` reads 0 apart from the shadow index, which is
``{1, 0}``.

The engine holds one written ``Q_BASE`` value, with the queue it was written for,
and only the next ``Q_CTRL`` write for that queue uses it. A ``Q_CTRL`` write for
another queue keeps that queue's programmed base, so a queue's ``Q_BASE`` and
``Q_CTRL`` must be written without a ``Q_BASE`` write of another queue between
them. Reading ``Q_BASE`` returns the queue's programmed base. A write of
``Q_CTRL`` programs the queue in this order:

1. the queue's pending bit is cleared, and its in-flight reads, staged blocks and
   window translation requests are marked stale (their data is discarded);
2. its windows are cleared and its shadow index is set to ``{1, 0}``;
3. the new base, size and enable are written, with fetch and consumed indices
   ``{1, 0}`` and the error status cleared.

The response is sent after step 3. A queue whose read ended in error, or whose
ring page was translated without read permission, is stopped with
``Q_STATUS[49]`` set, and stays stopped until ``Q_CTRL`` is written again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A doorbell for a queue that is being fetched
     - The doorbell's shadow write is seen by the next pick of the queue. The
       fetch in progress reads up to the old or the new shadow index, and the
       queue is pending again afterwards, so no descriptor is stranded.
   * - Two doorbells to one shadow word in consecutive cycles
     - Each writes its own 16-bit lane, and a pick reading the word in the cycle
       of a write sees the written lane.
   * - An Invalidate Request against a Translation Completion
     - A completion taken before the range compare is written before the
       invalidation's walk starts, so the walk clears it if it is in the range. A
       completion for a window or cache request that the compare marked stale
       (its page is in the range) is dropped and the translation is requested
       again. The completion of any other window request fills its window, during
       the walk too.
   * - An Invalidate Request against a read in flight
     - The read is marked stale, its queue is rewound to its consumed index, and
       the completion waits until the read's last beat has arrived.
   * - An Invalidate Request against a half-delivered block
     - A block whose first descriptor has left staging is delivered whole before
       the walk, and the queue's consumed index moves past it. A block cut short
       by an error beat is the exception (see Completions). Blocks not yet
       started are discarded and fetched again.
   * - Ring programming against traffic on the same queue
     - Programming is carried out between picks, in the order above. Beats of
       the queue's old reads are discarded, and an error beat on one of them
       never stops the new ring. A doorbell taken between the
       ``Q_CTRL`` write and its response may apply to the old ring or to the new
       one. A doorbell that arrives after the ``Q_CTRL`` response applies to the
       new ring.
   * - An error completion under an invalidation
     - The errored read retires at its ``cpl_last`` beat, which lets the
       invalidation complete. The queue stops at the error beat and is neither
       rewound nor woken by the invalidation.
   * - Picks without a tag and staging block when an Invalidate Request arrives
     - Picks that have no tag and block yet are cancelled with their context
       unchanged and their queues left pending, so the invalidation never waits
       for staging space. Picks held for room (next row) stay held and go again
       after the invalidation.
   * - Picks against a full request table or a full request slot
     - A pick whose window misses with all eight table entries taken, or whose
       read finds the request slot full, keeps its turn. It and the picks behind
       it go again in pick order, before any new pick, once there is room. So the
       next window Translation Request after an entry frees is that queue's, and
       reads leave in round-robin order however ``req_ready`` falls.
   * - A register read against error beats on their way
     - A ``Q_STATUS`` read waits until each error beat taken before it has stopped
       its queue, so it shows every such stop, also in a burst of error beats.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - 1 in scan test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains and opens every clock gate.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on ``ring_clk``.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs.

In functional operation ``test_mode`` and ``scan_en`` are 0. The test enable of
every clock gate is ``scan_en`` alone, so during shift every gated register loads,
and with ``scan_en`` at 0 each gate follows its functional enable, in capture as in
functional operation. With ``test_mode`` at 1 each reset pin acts at the next rising
edge of its clock, without the synchronizer's delay, and releases the same way.
Everything else works as in functional operation: with ``test_mode`` at 1 and
``scan_en`` at 0 the engine fetches, translates, delivers and invalidates exactly as
it does with ``test_mode`` at 0.
