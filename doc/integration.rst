Nukualofa-DPE integration notes
===============================

These notes are for the chip team that places ``dpe`` at the top level. The block
is one flat hard macro in ASAP7, L-shaped, with the northeast quarter of its
bounding box left free for the PCIe transaction-layer block. Two revisions are
delivered from one frozen RTL: the base, with the descriptor interface on the
west edge, and the ECO, with that interface on the west half of the south edge
and longer budgets on the completion and descriptor ports. Everything else is the
same in both, pin for pin. Figures below come from runs r5 (base) and e3 (ECO),
whose layouts the release runs r6 and e4 rebuilt, unless a row names another run.
Release 1.1 changes both revisions' logic by a functional ECO (see Release 1.1),
release 1.2 adds a speed grade at 1.1 GHz (see Release 1.2: the 1.1 GHz grade),
and release 1.3 adds that grade with spare cells and a metal-only fix on it (see
Release 1.3: spare cells and a metal-only fix).

Release 1.1
-----------

Release 1.1 adds two revisions, made by a functional ECO on the routed databases
of 1.0: ``dpe-fix`` from the base and ``dpe-eco-fix`` from the I/O ECO. Each keeps
its 1.0 revision's outline, pins, port budgets, clock trees and macros, and the
place of every cell but 19 that it removes. It adds 54 cells. At the ports two
things change:

* ``req_kind``, ``req_tag`` and ``invc_itag`` are 0 after a core reset (see
  Resets), where 1.0 left them unknown until the first request.
* An Invalidate Request sends again only the window Translation Requests in flight
  whose page lies in its range, so the link sees fewer Translation Requests after
  an invalidation and the windows of untouched queues fill sooner.

Nothing else changes at the ports: the pin shapes and places, the timing budgets,
the reset lengths and every other rule of the interface specification are those of
1.0. The views of the 1.1 revisions must still be taken from their own folders,
since the logic behind the request ports changed. A top built on a 1.0 revision
takes the matching 1.1 revision without moving a wire.

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 adds a second speed grade, ``dpe-1100``, with the core clock at
909 ps. It is the logic of release 1.1 (``dpe-fix``), laid out afresh on the base
revision's outline and pin plan, so a top built on ``dpe-fix`` takes it without
moving a wire. Its cells, clock tree and wires are its own, and its views are in
``build/dpe_1100/views/``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dpe-1100``
   * - ``clk``
     - 909 ps at SS (0.63 V, 100 C), hold at FF, 30 ps setup and 8 ps hold
       uncertainty, 5% OCV
   * - ``ring_clk``, ``shift``
     - 4.0 ns and 10 ns, as in 1.0
   * - Port budgets
     - the base revision's in ps, from the mean register clock arrival
       (doorbell 450 ps, host link and descriptors 400 ps, ring 1.6 ns)
   * - Setup at SS, every mode
     - +25.9 ps (``db_valid`` into the doorbell port register)
   * - Hold at FF, every mode
     - +7.4 ps (a scan input)
   * - Power at 1.1 GHz, workload activity
     - 154.6 mW at TT (141.0 mW for the base at 1.0 GHz)
   * - Static IR drop, ``VDD`` / ``VSS``
     - 2.42% / 2.53% (estimate, macro power scaled to 6.6, 3.3 and 2.2 mW)
   * - ``clk`` insertion, earliest to latest, and skew
     - SS 320.9 to 398.5 ps, skew 30.6 ps; TT 217.5 to 274.1 ps, 23.0 ps; FF
       159.0 to 208.2 ps, 24.7 ps
   * - ``ring_clk`` insertion and skew
     - SS 196.7 to 227.9 ps, 5.7 ps; FF 102.7 to 120.2 ps, 4.0 ps
   * - SLVT share
     - 8.9% of the standard cells

The figures come from run g2 (sign-off) and the project's clock check on the same
layout. As for 1.0, the setup and hold figures are the block's hand-off margins,
kept for the top's own parasitics and clock arrival.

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

Release 1.3: spare cells and a metal-only fix
---------------------------------------------

Release 1.3 adds two revisions of the 1.1 GHz grade. ``dpe-1100-spare`` is the
grade laid out afresh with a fabric of spare cells in its base layers, so that a
later fix can be made in the metal layers alone. ``dpe-1100-metal`` is such a fix,
made on the routed ``dpe-1100-spare`` database: the invalidation walk no longer
clears a window that a fill wrote after the walk read it (see Known weaknesses).
Both keep the grade's outline, pin plan, port budgets, clocks and macros, so a top
built on ``dpe-1100`` takes either without moving a wire. Their views are in
``build/dpe_1100_spare/views/`` and ``build/dpe_1100_metal/views/``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dpe-1100-spare``
     - ``dpe-1100-metal``
   * - Setup at SS / hold at FF, every mode
     - +25.3 / +12.0 ps
     - +17.0 / +12.0 ps
   * - Power at 1.1 GHz, workload at TT
     - 154.5 mW
     - 154.5 mW
   * - Static IR drop, worst rail (estimate)
     - 2.53%
     - 2.53%
   * - ``clk`` latest insertion and skew at SS
     - 412.9 ps, 41.4 ps
     - 413.1 ps, 41.5 ps
   * - SLVT share
     - 7.8%
     - 7.8%
   * - Utilization of the free area
     - 55.8% with the fabric, 54.7% without
     - the same cells

The figures come from runs s2 and m3 (sign-off) and the project's clock check on
the same layouts. The release run m4 rebuilt both layouts byte for byte from a
clean checkout and gave the same figures with the release bars.

What the fabric offers a later fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric is 94 groups on a 20 um grid over the standard-cell area, and every row
lies within 14.6 um of a group. Each group holds 24 cells, with their inputs tied
to the group's ``TIELOx1`` and their outputs open:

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

A fix of about 50 gates and 10 flops around one unit finds its cells nearby. The
release 1.3 fix found its 52 gates and 8 flops at a mean of 2 to 23 um, by type,
from the logic that each serves, and the farthest at 44 um. Spare flops that are not used have their clock and scan enable tied off
and are on no chain. The layout keeps about +12 ps of hold at FF, so a reroute
that moves a neighbour's hold by a few ps stays above the 5 ps margin, and delay
cells in the groups mend larger losses.

The metal-only fix and its mask list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix took 61 spares (52 gates, 8 flops and one buffer that drives two far
loads), added, removed, moved or resized no cell and left the fill as it was. It
rerouted 206 nets, with 3,710 um more wire on M2 to M7 (0.39% of the layout's).
Each used flop is clocked from a leaf of the ``clk`` tree and stitched into a
chain of ``clk``, so the 16 chains are whole and keep full scan, with
lengths and output polarity changed on the chains that took a flop. The sign-off
confirms that the base layers, pins, outline and ports are those of
``dpe-1100-spare``. The layers that differ between the two GDS files are:

.. code-block:: text

   layer       gds      class  polygons    area um2   texts
   M2 drawing  20/0     metal      1376     10.7367       0
   V1 drawing  21/0     via        1352      0.4380       0
   V2 drawing  25/0     via        2096      0.6791       0
   M3 drawing  30/0     metal      1542     15.6363       0
   V3 drawing  35/0     via        1436      0.6204       0
   M4 drawing  40/0     metal      1085     30.4448       0
   V4 drawing  45/0     via         931      0.5363       0
   M5 drawing  50/0     metal       670     26.0580       0
   V5 drawing  55/0     via         554      0.4255       0
   M6 drawing  60/0     metal       655     74.0243       0
   V6 drawing  65/0     via         788      0.8069       0
   M7 drawing  70/0     metal       380     56.9940       0

A top that has taped out with ``dpe-1100-spare`` therefore takes
``dpe-1100-metal`` with new masks for these layers only.

Outline and views
-----------------

The die is 310.284 x 206.82 um, with the notch at x = 155.142 um and
y = 103.41 um (bounding box 64,173 um\ :sup:`2`, L 48,130 um\ :sup:`2`). The
abstract LEF's size is the bounding box. Its obstructions cover the L alone, on
every layer from the device layers to M9, so the notch is free for the
transaction-layer block and the top reaches the block only at its pins. The
signal pins are on M4 and M5 at the die edge, and the supply pins are the block's
own M8 and M9 straps.

``make views`` writes, for each revision, into ``build/dpe/views/`` (base) and
``build/dpe_eco/views/`` (ECO):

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

Base revision:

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
clock check (latest arrival at every register and macro clock pin, functional
mode):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, earliest (ps)
     - Insertion, latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 315.9
     - 396.4
     - 33.7
   * - ``clk``
     - TT
     - 216.2
     - 278.3
     - 28.6
   * - ``clk``
     - FF
     - 160.7
     - 213.7
     - 29.6
   * - ``ring_clk``
     - SS
     - 254.7
     - 299.1
     - 11.9
   * - ``ring_clk``
     - TT
     - 179.7
     - 211.8
     - 9.3
   * - ``ring_clk``
     - FF
     - 135.6
     - 161.6
     - 8.7

The ECO keeps the clock tree as it is, and its clock check gave the same figures
(the own clock check on the ECO's final layout). In ``shift`` both trees are the same, with every clock gate open.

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
  for this node gets an error response until about 3 ``ring_clk`` cycles after
  the memories are cleared. The host link's reset must be asserted with
  ``rst_n``, so that no completion of an earlier read arrives after it. From
  release 1.1, ``req_kind``, ``req_tag`` and ``invc_itag`` read 0 from the cycle
  in which ``req_valid`` and ``invc_valid`` fall until the first request or
  Invalidation Completion.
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

Both revisions were signed off with at least +10 ps of setup at SS and +5 ps of
hold at FF in every mode (base +50.0 ps of setup and +6.4 ps of hold, ECO +41.0 ps
and +6.4 ps), and so were the 1.1 revisions (``dpe-fix`` +49.9 ps and +6.3 ps in
run f3, ``dpe-eco-fix`` +41.5 ps and +6.3 ps in run f4), and so was the 1.1 GHz grade
(``dpe-1100`` +25.9 ps and +7.4 ps in run g2). These are hand-off margins
that the block keeps for the top's own
parasitics and clock arrival at its pins, which the block's sign-off cannot see.
No run of this project has measured how far flat timing at the top moves the
block's paths.

Power
-----

``VDD`` and ``VSS`` are supply pins on M8 (horizontal) and M9 (vertical) straps
1.6 um wide on a 21.6 um pitch. The top connects to the M9 straps from its own
grid. Inside, the block's grid runs M1 and M2 rails, M5 and M6 straps every
5.4 um, M7 every 10.8 um and the M8/M9 mesh.

The block's static IR drop is 2.18% on ``VDD`` and 2.27% on ``VSS`` (ECO 2.17% and 2.27%), computed with the grid fed at every M9
strap. That leaves about 0.7% of the 3% limit for the top's own grid and bumps.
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

Chains 0 to 13 hold 1,216 flops each, chain 14 holds 1,217, and chain 15 holds the
285 flops of the ring clock domain. The flows stitch the chains by location after
a first placement. The scan flops have only an inverting output, so each flop
inverts the data it passes on: chains 14 and 15 hold an odd number of flops and
return the complement of what was shifted in, the others return it unchanged.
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
* From release 1.1, a window fill that lands within three cycles of the
  invalidation walk's visit to its own word, on an entry whose old page was in the
  range, is cleared with it. The fill is never in the range, so only a translation
  is lost, and its queue asks for the page again when it reaches it. This holds
  for every revision but ``dpe-1100-metal``, which fixes it (see Release 1.3).
* Control mutants 100 and 108 survive: 100 only delays another queue's pick by two
  cycles, which the interface does not bound, and 108 is equivalent (see the
  design review, R26).
* The latency figures (8 cycles from doorbell to read request, 7 from completion
  beat to descriptor) come from isolated probes in the bench, without contention.
* The bench's sweep covers 64 of the 512 queues.
* The throughput margin is one read tag: at 36 tags the workload run gives
  exactly 1.0 descriptor a cycle, 35 tags still give it, and 34 fall short.
* The 16-cycle bound from the end of an invalidation's flush to its completion was
  taken from the RTL's behaviour (3 to 7 cycles seen), not derived.
* The bench sends no register request during the initialization walk, so the
  walk's gate on the register ring is covered by its check only in principle
  (see the design review, Findings without a fault).
* Of the mutants that survive the sign-off's mutants check, 17 is proved
  equivalent by the equivalence checker at the ports of the unit around it, not at
  the top. Mutant 24 changes which window slot a miss fills after a read that the
  shadow index cut short. A directed sequence showed that it can change the
  ports (one more Translation Request, and an invalidation that then affects the
  queue or not), but both behaviours are allowed, since the interface leaves the
  choice of slot to the design (see the design review, R25).
* In the ECO, 49 descriptor pins lie below the edge of the first cache macro (see
  Pins).
* The SRAM timing views are typical only, and their power is the specification's
  figure (scaled to 1.1 GHz for ``dpe-1100``).
* The 1.1 GHz grade keeps one descriptor a cycle up to about 530 cycles (480 ns)
  of host read latency. At 500 ns the 36 tags bound it to about 0.97 a cycle.
* ``walk_fill``, the directed test of the release 1.3 fix, times fills against
  the walk's visit to one word (word 4, the even queue's pair of banks) in an
  otherwise idle engine, and which offset is which walk cycle was found by
  measurement, not from the interface. A fill in the cycle of the clear passes
  with and without the fix, so that case is not shown to have happened.
* In ``dpe-1100-spare`` the repair on the routed layout added 2,171 hold buffers
  to reach +12 ps of hold at sign-off, since the hold target on the global routes
  stayed at 8 ps. ``clk`` skew is 41.4 ps at SS, 3.6 ps under its target.
* The fabric report and the check that every spare survives the flow find spares
  by their names; only the scan checks work by structure. The number of groups
  that the grid leaves is set by hand for this floorplan, and the spares stage
  stops if the floorplan changes it.
* In ``dpe-1100-metal`` the worst setup path is an old one, ``fill_queue[1]`` to
  the clock-gate enable of ``u_sched.word[12]``, which lost about 61 ps to the
  loads and wires of the fix's compares. Setup is checked and not repaired in a
  metal-only change. The router also moved the root wire of ``clk``, so hold was
  checked at every ``clk`` endpoint (none under 8 ps), and the tree was not
  balanced again.
* The metal-only engine builds a patch where the change begins by trying
  candidates in turn, and rests on its proofs and the equivalence check. Its mask
  step handles two-input AND and OR terms only, so another fix may fall back to
  copying cones, which the fabric can't hold. Constants from tie cells and delay
  cells for hold were not needed by this fix; delay-cell insertion was tried only
  at an artificial target on an earlier build of the spare layout.
* In the 1.1 GHz grade the input ports have the least setup margin (+25.9 ps at
  the doorbell). The budget's reference is taken with the late derate and the
  port register's clock with the early one, which costs about 10% of the insertion
  delay on every input path.
