Nukualofa-DPE integration notes
===============================

These notes are for the chip team that places ``dpe`` at the top level. The block
is one flat hard macro in ASAP7, L-shaped, with the northeast quarter of its
bounding box left free for the PCIe transaction-layer block. Four revisions are
delivered from one RTL. All have the same outline, and all but ``dpe-eco`` the
same pins:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk``
     - Descriptor interface
     - Views
   * - ``dpe``
     - 1.0 ns
     - west edge, 400 ps budgets
     - ``build/dpe/views/``
   * - ``dpe-eco``
     - 1.0 ns
     - west half of the south edge, 500 ps on the descriptor and completion
       ports (the I/O ECO of ``dpe``)
     - ``build/dpe_eco/views/``
   * - ``dpe-1100``
     - 0.909 ns
     - west edge, the base budgets in ps
     - ``build/dpe_1100/views/``
   * - ``dpe-1100-spare``
     - 0.909 ns
     - as ``dpe-1100``, with spare cells in the base layers
     - ``build/dpe_1100_spare/views/``

Figures below come from the release run q2 (sign-off) and the project's own checks
on the same layouts, unless a row names another run.

Release 1.5
-----------

Release 1.5 lays all four revisions out again from RTL that mends two more faults
at the ports, which every revision of release 1.4 carried. The outline, the pins and
the port budgets are unchanged, so a top built on a release 1.4 revision takes the
matching 1.5 revision without moving a wire. At the ports:

* A pick that finds the request table or the request slot full keeps its turn and
  goes again before any new pick. Before, it went back into the rotation, and a
  queue whose window missed while other queues kept the table full could wait
  without bound for its window Translation Request (one case: 32 picks and 467
  reads of 47 other queues). Now a queue waits through at most one read of each
  other pending queue when staging, the request slot or the request table is
  full.
* In a burst of error beats on several queues, every queue stops within 8 cycles of
  its own beat and ``Q_STATUS`` shows each stop, where before the later stops came
  up to about 50 cycles late, and a read could be requested in between.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dpe``
     - ``dpe-eco``
     - ``dpe-1100``
     - ``dpe-1100-spare``
   * - Setup at SS / hold at FF, every mode
     - +38.4 / +6.0 ps
     - +25.8 / +6.0 ps
     - +27.6 / +7.2 ps
     - +33.4 / +12.3 ps
   * - Power, workload at TT
     - 140.9 mW
     - 140.9 mW
     - 154.6 mW
     - 154.6 mW
   * - Static IR drop, ``VDD`` / ``VSS`` (estimate)
     - 2.21% / 2.31%
     - 2.21% / 2.31%
     - 2.43% / 2.53%
     - 2.42% / 2.53%
   * - ``clk`` skew and latest insertion at SS
     - 51.8 / 447.5 ps, skew 1.8 ps over its 50 ps target
     - 51.8 / 447.5 ps, skew 1.8 ps over its 50 ps target
     - 45.9 / 425.1 ps, skew 0.9 ps over its 45 ps target
     - 48.9 / 418.6 ps, skew 3.9 ps over its 45 ps target
   * - SLVT share
     - 3.1%
     - 3.1%
     - 9.2%
     - 9.0%
   * - Utilization of the free area
     - 56.5%
     - 56.5%
     - 56.0%
     - 58.3% (57.3% without spares), over the check's 57%

Release 1.4
-----------

Release 1.4 lays all four revisions out again from RTL that mends four faults at
the ports, which every revision of releases 1.0 to 1.3 carried. The outline, the
pins and the port budgets are those of release 1.3, so a top built on a release
1.3 revision takes the matching 1.4 revision without moving a wire. Its views must
be taken from the new build folders. At the ports:

* After an error beat the queue stops within 8 cycles, where before it stopped
  only when staging reached the errored block and kept reading until then, and a
  read committed in that gap could be delivered after the gap. An invalidation no
  longer rewinds or wakes a stopped queue, and an old ring's error beat no longer
  stops a queue that has been programmed again.
* A Translation Completion with S set gives the requested page's place in its
  range, where before the range's first page was taken, so reads and buffers went
  to the wrong memory.
* Pending queues are picked in queue order after each winner, so queues in one
  group of 32 no longer share one pick a round, and picks no longer race for
  staging blocks.
* ``ats_ready`` stays high with all 32 ITags waiting behind a programming, which
  had stopped the Translation Completion that the programming waited for and hung
  the engine.

The changes of releases 1.1 and 1.3 are in every revision: ``req_kind``,
``req_tag`` and ``invc_itag`` read 0 after a core reset, an Invalidate Request
sends again only the window requests in its range, and the walk keeps a window that
a fill wrote after the walk read it. The functional ECO revisions of release 1.1
(``dpe-fix``, ``dpe-eco-fix``) and the metal-only revision of release 1.3
(``dpe-1100-metal``) are not delivered any more, since these revisions hold their
changes. Their flows run at commit aed2088.

As in every release, the setup and hold figures are the block's hand-off margins,
kept for the top's own parasitics and clock arrival. The IR drop uses the
specification's macro power, scaled to 6.6, 3.3 and 2.2 mW for the 1.1 GHz grade.

The 1.1 GHz grade
-----------------

``dpe-1100`` runs the core clock at 909 ps at SS (0.63 V, 100 C), hold at FF, with
30 ps of setup and 8 ps of hold uncertainty and 5% OCV. ``ring_clk`` and
``shift`` keep 4.0 ns and 10 ns, and the port budgets are the base revision's in
ps, counted from the mean register clock arrival (doorbell 450 ps, host link and
descriptors 400 ps, ring 1.6 ns).

The workload run keeps 500 cycles of host read latency, which is 455 ns at
1.1 GHz, and delivers 1.0000 descriptors a cycle on RTL and on the final netlist.
The rate is bounded by the 36 read tags, which carry about 542 descriptors when
ring bases are only 16-byte aligned. One loop of a tag takes the read latency plus
about 10 cycles, so the rate is about 542 / (latency + 10) descriptors a cycle, up
to one. The rows below other than 455 ns are that estimate, not runs.

.. list-table::
   :header-rows: 1

   * - Host read latency
     - 1.0 GHz grade, a cycle / G a second
     - 1.1 GHz grade, a cycle / G a second
   * - 400 ns
     - 1.0 / 1.0
     - 1.0 / 1.1
   * - 455 ns (500 cycles at 1.1 GHz)
     - 1.0 / 1.0
     - 1.0 / 1.1 (workload run)
   * - 480 ns
     - 1.0 / 1.0
     - 1.0 / 1.1
   * - 500 ns
     - 1.0 / 1.0 (workload run)
     - 0.97 / 1.06
   * - 600 ns
     - 0.89 / 0.89
     - 0.81 / 0.89

The 1.1 GHz grade delivers more descriptors a second than the 1.0 GHz grade up to
about 530 ns. Beyond that the tags bound both grades to about 542 descriptors per
read latency.

Spare cells
-----------

``dpe-1100-spare`` carries a fabric of spare cells in its base layers, so that a
later fix can be made in the metal layers alone. The fabric is 94 groups on a
20 um grid over the standard-cell area, and every row lies within 14.6 um of a
group. Each group holds 24 cells, with their inputs tied to the group's
``TIELOx1`` and their outputs open:

.. list-table::
   :header-rows: 1

   * - Cells
     - In a group
     - Vt
   * - ``INVx1``, ``INVx3``, ``BUFx2``, ``BUFx4``
     - 2, 1, 1, 1
     - LVT
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2, 2, 2, 1
     - LVT
   * - ``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - LVT
   * - ``HB1xp67``, ``HB2xp67``, ``HB4xp67`` (hold delay)
     - 1 each
     - RVT
   * - ``SDFHx1`` (state, with scan)
     - 2
     - RVT
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - RVT

A fix of about 50 gates and 10 flops around one unit finds its cells nearby.
Release 1.3 showed this on the previous layout of the grade: its metal-only fix of
the walk took 61 spares (52 gates at a mean of 2 to 23 um from the logic that each
served, 8 flops and a buffer), rerouted 206 nets on M2 to M7 and changed only the
metal and via masks (runs m1 to m3). That fix is now in the RTL. Spare flops that
are not used have their clock and scan enable tied off and are on no chain. The
layout keeps about +12 ps of hold at FF, so a reroute that moves a neighbour's hold
by a few ps stays above the 5 ps margin, and delay cells in the groups mend larger
losses.

Outline and views
-----------------

The die is 310.284 x 206.82 um, with the notch at x = 155.142 um and
y = 103.41 um (bounding box 64,173 um\ :sup:`2`, L 48,130 um\ :sup:`2`). The
abstract LEF's size is the bounding box. Its obstructions cover the L alone, on
every layer from the device layers to M9, so the notch is free for the
transaction-layer block and the top reaches the block only at its pins. The
signal pins are on M4 and M5 at the die edge, and the supply pins are the block's
own M8 and M9 straps.

``make views`` writes, for each revision, into its folder of the table above:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dpe.lef``
     - Abstract: outline, pins, obstructions
   * - ``dpe_SS.lib``, ``dpe_TT.lib``, ``dpe_FF.lib``
     - Timing models, each written in its own session from the functional
       constraints without the block's driving cells
   * - ``dpe_SS.spef``, ``dpe_TT.spef``, ``dpe_FF.spef``
     - Parasitics of the final layout. The kit has one extraction rule set, so
       the three files are the same extraction.
   * - ``dpe_func.sdc``, ``dpe_shift.sdc``
     - Constraints of each mode, clocks propagated
   * - ``dpe.v``
     - Netlist of the final layout, without fill and tap cells
   * - ``dpe.gds``
     - GDS with the standard cells merged. The kit's SRAM macros have no
       layout, so their cells are empty and the top merges its own.

Pins
----

Signal pins sit on M4 on the west edge and the west face of the notch, and on M5
on the north and south edges and the south face of the notch, two tracks apart.
The tables are printed by ``scripts/pin_table.py`` from each revision's final DEF.
From and To give the span along the edge: x on the north and south edges and the
notch's south face, y on the west edge and the notch's west face.

Base revision and the 1.1 GHz grade:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``db_*``
     - North
     - M5
     - 34
     - 131.15
     - 134.32
   * - ``cpl_*``
     - Notch, south face
     - M5
     - 256
     - 157.16
     - 181.64
   * - ``cpl_*``
     - Notch, west face
     - M4
     - 268
     - 105.42
     - 131.53
   * - ``clk``, ``rst_n``
     - Notch, west face
     - M4
     - 2
     - 132.64
     - 132.73
   * - ``ats_*``
     - Notch, west face
     - M4
     - 76
     - 133.84
     - 141.04
   * - ``invc_*``
     - Notch, west face
     - M4
     - 7
     - 142.14
     - 142.72
   * - ``req_*``
     - Notch, west face
     - M4
     - 77
     - 143.82
     - 151.12
   * - ``scan_*``, ``test_mode``
     - South
     - M5
     - 34
     - 280.19
     - 285.37
   * - ``ring_clk``, ``ring_rst_n``
     - South
     - M5
     - 2
     - 286.48
     - 286.57
   * - ``ring_*``
     - South
     - M5
     - 194
     - 287.68
     - 307.21
   * - ``desc_*``
     - West
     - M4
     - 196
     - 3.08
     - 21.80

ECO revision:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - From (um)
     - To (um)
   * - ``db_*``
     - North
     - M5
     - 34
     - 131.15
     - 134.32
   * - ``cpl_*``
     - Notch, south face
     - M5
     - 256
     - 157.16
     - 181.64
   * - ``cpl_*``
     - Notch, west face
     - M4
     - 268
     - 105.42
     - 131.53
   * - ``clk``, ``rst_n``
     - Notch, west face
     - M4
     - 2
     - 132.64
     - 132.73
   * - ``ats_*``
     - Notch, west face
     - M4
     - 76
     - 133.84
     - 141.04
   * - ``invc_*``
     - Notch, west face
     - M4
     - 7
     - 142.14
     - 142.72
   * - ``req_*``
     - Notch, west face
     - M4
     - 77
     - 143.82
     - 151.12
   * - ``desc_*``
     - South
     - M5
     - 196
     - 3.08
     - 21.80
   * - ``scan_*``, ``test_mode``
     - South
     - M5
     - 34
     - 280.19
     - 285.37
   * - ``ring_clk``, ``ring_rst_n``
     - South
     - M5
     - 2
     - 286.48
     - 286.57
   * - ``ring_*``
     - South
     - M5
     - 194
     - 287.68
     - 307.21

In the ECO the descriptor pins take every second M5 track of the south edge from
x = 3.1 um, in the bit order of the base's west row. The last 49 of them
(x = 17.2 to 21.8 um) lie below the south edge of the first translation-cache
macro, which stands 1.08 um above the die edge. The SRAM abstracts obstruct only
M1 to M4, so the block reaches these pins on M5 over the macro, and the top
reaches them from the die edge on M5 with nothing of the block in the way. The
ECO's global route had no overflow, and the router left no violation there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - Core clock
     - ``clk``
     - 1.0 ns (``func``; 0.909 ns in ``dpe-1100``), 10 ns (``shift``)
     - Asynchronous to ``ring_clk``
   * - Register ring clock
     - ``ring_clk``
     - 4.0 ns (``func``), 10 ns (``shift``)
     - Asynchronous to ``clk``

Port budgets count from the mean clock arrival at the block's registers, so the
top balances its launching and capturing registers against that arrival. The
clock trees' insertion delay and skew on the final layout, from the project's
clock check of ``dpe`` (latest arrival at every register and macro clock pin,
functional mode; at SS the skew is over the check's 50 ps, see Known
weaknesses). The grade's figures are in the table of
Release 1.5:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, earliest (ps)
     - Insertion, latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 343.0
     - 447.5
     - 51.8
   * - ``clk``
     - TT
     - 236.0
     - 310.0
     - 39.2
   * - ``clk``
     - FF
     - 175.6
     - 232.2
     - 32.0
   * - ``ring_clk``
     - SS
     - 175.8
     - 204.7
     - 4.1
   * - ``ring_clk``
     - TT
     - 121.8
     - 144.0
     - 5.1
   * - ``ring_clk``
     - FF
     - 91.6
     - 110.3
     - 6.0

The ECO keeps the clock tree as it is, and its clock check gave the same figures.
In ``shift`` both trees are the same, with every clock gate open.

Resets
------

Both resets are active low and asynchronous, and each is synchronized inside to
its own clock. Each must be held for at least 16 ``ring_clk`` cycles (64 ns, 64
``clk`` cycles) with both clocks running. That length covers both synchronizers
and one round trip of the register handshake between the clock domains.

* ``rst_n`` alone clears every queue context, window, cache entry, pending bit,
  read tag, staging block and queued invalidation, and then the block clears its
  memories for 258 ``clk`` cycles. ``db_ready``, ``cpl_ready`` and ``ats_ready``
  stay low until that ends. The register ring keeps running, and a ring request
  for this node gets an error response until up to 3 ``ring_clk`` cycles after
  the memories are cleared. The host link's reset must be asserted with
  ``rst_n``, so that no completion of an earlier read arrives after it.
  ``req_kind``, ``req_tag`` and ``invc_itag`` read 0 from the cycle in which
  ``req_valid`` and ``invc_valid`` fall until the first request or Invalidation
  Completion.
* ``ring_rst_n`` alone clears the ring node and the ring half of the register
  bridge. Traffic on the core ports goes on. A register request in flight gets no
  response, and the node answers with errors until the core has finished it.

The interface specification (section Clocks and resets) gives the exact edges.

Port budgets
------------

Each budget is the delay outside the block, on inputs and outputs alike, counted
from the mean clock arrival at the block's registers. Inputs get no hold budget
(minimum delay 0).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Base
     - ECO
   * - Doorbell
     - ``db_*``
     - 450 ps
     - 450 ps
   * - Completion
     - ``cpl_*``
     - 400 ps
     - 500 ps, ``cpl_ready`` included
   * - Read and translation request
     - ``req_*``
     - 400 ps
     - 400 ps
   * - Invalidation completion
     - ``invc_*``
     - 400 ps
     - 400 ps
   * - Translation completion and invalidation
     - ``ats_*``
     - 400 ps
     - 400 ps
   * - Descriptor and flush
     - ``desc_*``
     - 400 ps
     - 500 ps, readies included
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns of the 4 ns ``ring_clk`` period
     - 1.6 ns
   * - Test
     - ``test_mode``, ``scan_*``
     - 40% of the 10 ns ``shift`` period
     - 40%

Every revision was signed off with at least +10 ps of setup at SS and +5 ps of
hold at FF in every mode (see the table of Release 1.4). These are hand-off
margins that the block keeps for the top's own parasitics and clock arrival at its
pins, which the block's sign-off cannot see.
No run of this project has measured how far flat timing at the top moves the
block's paths.

Power
-----

``VDD`` and ``VSS`` are supply pins on M8 (horizontal) and M9 (vertical) straps
1.6 um wide on a 21.6 um pitch. The top connects to the M9 straps from its own
grid. Inside, the block's grid runs M1 and M2 rails, M5 and M6 straps every
5.4 um, M7 every 10.8 um and the M8/M9 mesh.

The block's static IR drop, in the table of Release 1.4, is computed with the grid
fed at every M9 strap. It leaves about 0.7% of the 3% limit for the top's own
grid and bumps.
The figure is an estimate, because the SRAM power is the specification's
(6 mW a 256x128 macro, 3 mW a 256x64, 2 mW the register file), not a power model.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - 1 shifts every chain and opens every clock gate
   * - ``test_mode``
     - 1 bypasses both reset synchronizers, so the reset pins act at the next
       clock edge
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Chains 0 to 14, on ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15, on ``ring_clk``

In ``dpe``, chains 9 and 14 hold 1,227 flops, the other chains on ``clk`` 1,226
each, and chain 15 the 285 flops of the ring clock domain. The flows stitch the
chains by location after a first placement, so the lengths differ a little between
revisions. The scan flops have only an inverting output, so each flop inverts the
data it passes on: a chain of an odd number of flops (in ``dpe`` chains 9, 14 and
15) returns the complement of what was shifted in, the others return it unchanged.
Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1. Capture runs with
``scan_en`` at 0, where every clock gate follows its functional enable. The
project's scan check shifts a pattern through every chain of each revision's
final netlist.

Estimates
---------

* The SRAM macros have a typical timing view only. Sign-off times paths that touch
  them with twice the derate of the standard cells (10% in place of 5%), at every
  corner.
* The SRAM power is the specification's figure, so the IR drop is an estimate.
* The GDS holds abstract views of the SRAM macros.

Known weaknesses
----------------

These are known and open. None of them breaks a check of the sign-off.

* Failed buffer translations are not cached, so every descriptor whose buffer
  page has no valid translation asks the translation agent again.
* Programming a queue waits for the output path to drain.
* After an error beat, reads of the queue that were picked before the beat can
  still be requested for up to 8 cycles. Their blocks are made stale and their
  data is dropped. Error reports wait while an invalidation or a programming holds
  the engine, so such a stop is written to ``Q_STATUS`` once the hold ends, and
  fetch and register reads are held until then too.
* While an error report waits for the context engine, fetch commits no read of
  any queue, and a register read waits too. The engine takes a report about every
  five cycles, so a burst of ten error beats stalls reads for about 50 cycles.
* A pick held for room stops every other pick until it has gone again. With the
  eight translation requests outstanding, one window miss stops all reads until a
  Translation Completion frees an entry, where other queues with valid windows
  could have read meanwhile. A slow translation agent then costs throughput on
  every queue, not only on those that miss.
* The invalidation queue's 33rd entry keeps ``ats_ready`` high for a host that
  keeps to the 32 ITags. A host that reuses ITags can still lower it, and with a
  programming waiting for a Translation Completion behind the requests, hang the
  engine as before.
* The mutants that survive the sign-off's mutants check are 17, 27 and 28 of the
  30 over all modules and 100 and 108 of the 20 in control logic:

  * 17 is proved equivalent by the equivalence checker at the ports of the unit
    around it (``make mutant-proofs``), not at the top.
  * 27 changes which window slot a miss fills after a read that the shadow index
    cut short. It can change the ports (one more Translation Request, and an
    invalidation that then affects the queue or not), but both behaviours are
    allowed, since the interface leaves the choice of slot to the design (see the
    design review, R25).
  * 28 sets a bit of the pick's ``upper_pick`` mask in word 9. That value is
    registered only in a pick cycle, and since no pick can follow a pick in the
    next cycle (a pick needs stage 4 of fetch empty), the next cycle rewrites the
    bit from ``upper_stay`` before any pick reads it. The ``upper_pick`` path is
    therefore redundant logic, and no bench can catch a mutant of it. This is
    argued from the RTL and was seen with a probe in simulation, not proved.
  * 100 only delays another queue's pick by two cycles, which the interface does
    not bound.
  * 108 takes the context engine's error term out of the stop that fetch sees.
    While the engine is busy with a queue, fetch holds that queue in stage 4 and
    the engine starts only when no pick of it is in stages 5 to 7, so the term is
    redundant as well. This too is argued, not proved.
* The latency figures (8 cycles from doorbell to read request, 7 from completion
  beat to descriptor) come from isolated probes in the bench, without contention.
* The bench's sweep rings single doorbells on 64 of the 512 queues. ``pick_order``
  keeps all 512 pending, but only behind a full staging buffer.
* The throughput margin is one read tag: at 36 tags the workload run gives
  exactly 1.0 descriptor a cycle, 35 tags still give it, and 34 fall short.
* The 16-cycle bound from the end of an invalidation's flush to its completion was
  taken from the RTL's behaviour (3 to 7 cycles seen), not derived.
* The bench sends no register request during the initialization walk, so the
  walk's gate on the register ring is covered by its check only in principle
  (see the design review, Findings without a fault).
* In the ECO, 49 descriptor pins lie below the edge of the first cache macro (see
  Pins).
* The SRAM timing views are typical only, and their power is the specification's
  figure (scaled to 1.1 GHz for the grade).
* The 1.1 GHz grade keeps one descriptor a cycle up to about 530 cycles (480 ns)
  of host read latency. At 500 ns the 36 tags bound it to about 0.97 a cycle.
* ``walk_fill``, the directed test of the walk's guard against a late fill, times
  fills against the walk's visit to one word (word 4, the even queue's pair of
  banks) in an otherwise idle engine, and which offset is which walk cycle was
  found by measurement, not from the interface. A fill in the cycle of the clear
  passes with and without the guard, so that case is not shown to have happened.
* The RTL has about 79,400 cells against 75,000 in release 1.3, and the layouts
  use 56.0% (``dpe-1100``) to 58.3% (``dpe-1100-spare`` with its fabric) of the
  free area against the 54% that sized the outline, which stays fixed. The spare
  layout is over the floorplan check's 57% (``signoff/pending``).
* In ``dpe-1100-spare`` the repair on the routed layout added 3,745 hold buffers
  to reach about +12 ps of hold at sign-off (+12.3 ps), since the hold target on
  the global routes stays at 8 ps.
* The ``clk`` skew at SS is over its own target on every layout: 51.8 ps in
  ``dpe`` and ``dpe-eco`` (target 50 ps), 45.9 ps in ``dpe-1100`` and 48.9 ps in
  ``dpe-1100-spare`` (target 45 ps). The latest registers sit behind the clock
  gates of the pick's pending words, whose enables are among the worst setup
  paths; that the tree builder spent skew on them is likely but not shown. All
  stand in ``signoff/pending``; the sign-off's own clock checks (port skew, slews)
  pass.
* The fabric report and the check that every spare survives the flow find spares
  by their names; only the scan checks work by structure. The number of groups
  that the grid leaves is set by hand for this floorplan, and the spares stage
  stops if the floorplan changes it.
* The port budgets' reference is taken with the late derate and the port
  register's clock with the early one, which costs every input path about 10% of
  the insertion delay. In the 1.1 GHz grade this made the doorbell input the worst
  path of release 1.3 (+25.9 ps, run g2).
