Runs
====

One row for each run of the flow that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) unless the column says otherwise. Slack is in ps on
``clk``. A dash means the run did not reach that stage. Each run has a record in
this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS (FF)
     - Overflow
     - Router markers
     - Cells
     - Area (um2)
   * - ``t1`` first synthesis
     - working tree before 30c549d, 40 tags
     - synthesis
     - 0 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 75,516
     - 27,848 with macros
   * - ``t2`` trial placement
     - as ``t1``
     - detailed placement, ideal clocks
     - +39.5
     - 0
     - \-
     - \-
     - \-
     - 86,487 with taps
     - 13,254 cells, 52.1% of free area
   * - ``t3`` trial clock tree and route
     - as ``t1``
     - detailed route, fill, GDS
     - +31 (estimate after global route +17.6)
     - 0
     - +0.6 (estimate)
     - 281 edges at global route
     - 1,759
     - 2,993 hold buffers added
     - \-
   * - ``r1`` first clean route
     - f367056, 36 tags
     - detailed route, fill, GDS; sign-off slack, electrical, routing, placement
     - +29.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1,602 tracks on 1,590 edges at global route, all with free tracks
     - 0
     - 90,356 standard cells, 4,453 of them hold cells
     - 13,366 cells, 54.1% of free area
   * - ``r2`` first whole sign-off
     - 86fa63b, 36 tags
     - GDS; whole sign-off, 25 checks passed
     - +39.2 (sign-off)
     - 0
     - -7.6 (sign-off, input ports)
     - \-
     - 0 (sign-off routing check)
     - \-
     - \-
   * - ``r3`` sign-off from a clean checkout
     - 3685356 (frozen), flow of 3acdf46
     - GDS; whole sign-off, 27 checks passed, own checks passed
     - +11.8 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 415 edges over adjusted capacity by 436 tracks, all with free tracks
     - 0 (sign-off routing check)
     - 91,852 standard cells
     - 13,637 cells, 54.1% of free area
   * - ``e1`` first ECO layout
     - 3685356 (frozen), ECO of b54ad95 on ``r3``
     - ECO to GDS; sign-off slack, electrical, routing, placement, macros,
       frozen, sdc and equiv
     - +12.0 (sign-off)
     - 0
     - +1.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 199 instances added, moved or resized
     - 13,637 cells
   * - ``e2`` ECO moving only the pins
     - 1b896aa, ECO of 98ca0f6 on ``r4``
     - ECO to GDS; sign-off slack, electrical, routing, placement, macros,
       frozen, equiv
     - +17.4 (sign-off)
     - 0
     - +0.7 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 5 instances resized, none added or moved
     - 13,641 cells
   * - ``r4`` sign-off passes
     - 1b896aa (freeze plus the cache fix)
     - GDS; whole sign-off PASS (28 checks), own checks passed
     - +27.6 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 537 edges over adjusted capacity by 563 tracks, all with free tracks
     - 0 (sign-off routing check)
     - 91,397 standard cells
     - 13,641 cells, 54.1% of free area
   * - ``t4`` margins, first layout of the new RTL
     - 06b87b4 (clock-gate test enable), flow of 6291a7d
     - GDS and ECO; sign-off slack of both revisions, own clock check
     - +42.5 (sign-off); ECO -40.7
     - 0; ECO -58.1
     - +5.8 (sign-off)
     - \-
     - 0
     - 91,894 standard cells
     - 13,662 cells, 54.2% of free area
   * - ``t5`` base closed to the ECO's budgets, repair on extracted wires
     - 06b87b4, flow of da3e421
     - GDS and ECO; sign-off slack of both revisions, own clock check
     - +50.0 (sign-off); ECO +38.7
     - 0
     - +5.0 (sign-off), both revisions
     - \-
     - 0
     - \-
     - \-
   * - ``t6`` hold repaired to 8 ps
     - 06b87b4, flow of 4486fd0
     - GDS and ECO; sign-off slack of both revisions, own clock check, views
     - +50.0 (sign-off); ECO +41.0
     - 0
     - +6.4 (sign-off), both revisions
     - \-
     - 0
     - 91,346 standard cells
     - \-
   * - ``r5`` record run, base
     - 06b87b4 (freeze, cache fix, clock-gate test enable), flow of aa4d2d4
     - GDS; whole sign-off PASS (29 checks, 20 faults caught), own checks passed
     - +50.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,346 standard cells
     - 13,616 cells, 54.0% of free area
   * - ``e3`` record run, ECO
     - 06b87b4, ECO of aa4d2d4 on ``r5``
     - ECO to GDS; whole sign-off PASS (29 checks), own checks passed
     - +41.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances added, moved or resized; 196 pins moved
     - 13,616 cells, 54.0% of free area
   * - ``r6`` release, base
     - 06b87b4, flow of 2eb2836
     - GDS; whole sign-off with the release bars PASS (30 checks, record compared), own checks passed
     - +50.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,346 standard cells
     - 13,616 cells, 54.0% of free area
   * - ``e4`` release, ECO
     - 06b87b4, ECO of 2eb2836 on ``r6``
     - ECO to GDS; whole sign-off with the release bars PASS (30 checks, record compared), own checks passed
     - +41.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances added, moved or resized; 196 pins moved
     - 13,616 cells, 54.0% of free area
   * - ``f1`` functional ECO, first layouts (five tries)
     - patched RTL of 1cfafd6 on the layout of ``r5``
     - functional ECO to GDS on the base; the kept try on both revisions
     - -609.5 (try 1, after repair) to +38.1 (try 5, layout tool's extraction)
     - 0 in try 5
     - +8.1 in try 5 (layout tool)
     - \-
     - 0
     - try 1: 600 added, 573 removed; try 5: 54 added, 19 removed
     - \-
   * - ``t7`` the layout tool's own netlist update
     - patched RTL of 1cfafd6 on the layout of ``r5``
     - stopped on the frozen clock tree before any edit
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``f2`` first whole sign-off of ``dpe-fix``
     - 1cfafd6, flow of f17b3de; a trial: the patched copy's bench was renewed
       while it ran, so its checks read the bench of R26 and R27 first and the
       whole 1.1 bench later
     - whole sign-off: 30 checks passed, record failed (no row yet); 2 faults caught
     - +49.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed
     - 13,619 cells
   * - ``f3`` record run, ``dpe-fix``
     - patched RTL of 1cfafd6 and bench of ca8ac3d, ECO of 01fd082 on ``r5``'s layout
     - whole sign-off PASS (30 checks, 2 faults caught), record written; proof
       against the patched RTL and own checks passed
     - +49.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``f4`` record run, ``dpe-eco-fix``
     - as ``f3``, ECO of 01fd082 on ``e3``'s layout
     - whole sign-off PASS (29 checks), record written; proof against the patched
       RTL and own checks passed
     - +41.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``f5`` release, ``dpe-fix``
     - clean checkout of 0bc874c, flow and ECO rebuilt from the RTL
     - whole sign-off with the release bars PASS (31 checks, record 19 of 19
       compared, 2 faults caught); proof and own checks passed
     - +49.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``f6`` release, ``dpe-eco-fix``
     - clean checkout of 0bc874c, as ``f5``
     - whole sign-off with the release bars PASS (30 checks, record 19 of 19
       compared); proof and own checks passed
     - +41.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``f7`` release 1.1, base
     - clean checkout of ec41dbb, ``make signoff`` of all four revisions
     - GDS; whole sign-off with the release bars PASS (30 checks, record 19 of 19
       compared, 20 faults caught), own checks passed
     - +50.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,346 standard cells
     - 13,616 cells, 54.0% of free area
   * - ``f8`` release 1.1, I/O ECO
     - clean checkout of ec41dbb, as ``f7``
     - ECO to GDS; whole sign-off with the release bars PASS (30 checks, record 19
       of 19 compared), own checks passed
     - +41.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances added, moved or resized; 196 pins moved
     - 13,616 cells, 54.0% of free area
   * - ``f9`` release 1.1, ``dpe-fix``
     - clean checkout of ec41dbb, as ``f7``
     - whole sign-off with the release bars PASS (31 checks, record 19 of 19
       compared, 2 faults caught); proof and own checks passed
     - +49.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``f10`` release 1.1, ``dpe-eco-fix``
     - clean checkout of ec41dbb, as ``f7``
     - whole sign-off with the release bars PASS (30 checks, record 19 of 19
       compared); proof and own checks passed
     - +41.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``g1`` first layout of the 1.1 GHz grade
     - 80449fc, release 1.1's patched RTL at 909 ps
     - synthesis to GDS with the base settings; sign-off slack and electrical
       checks passed, clocks check stopped unfinished (taken whole in ``g2``)
     - +25.9 (sign-off; the layout tool +18.8, placement -37.0 with ideal clocks)
     - 0
     - +7.4 (sign-off)
     - 214 edges over adjusted capacity by 227 tracks, all with free tracks
     - 0
     - 75,003 synthesized; 91,640 standard cells, 8.9% SLVT
     - 13,655 cells, 54.2% of free area
   * - ``g2`` record of ``dpe-1100``
     - 80449fc, layout of ``g1``
     - whole sign-off with ``--record`` PASS (29 checks, 2 faults caught); proof and
       own checks passed
     - +25.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - as ``g1``
     - as ``g1``
   * - ``g3`` release 1.2, base
     - clean checkout of 75ed453, ``make signoff`` with the release bars
     - whole sign-off with the release bars PASS (30 checks, 20 faults caught, record 19 of 19 compared); own checks passed
     - +50.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,346 standard cells
     - 13,616 cells, 54.0% of free area
   * - ``g3`` release 1.2, I/O ECO
     - clean checkout of 75ed453, as the ``g3`` base row
     - whole sign-off with the release bars PASS (30 checks, record 19 of 19 compared); own checks passed
     - +41.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances changed; 196 pins moved
     - 13,616 cells, 54.0% of free area
   * - ``g3`` release 1.2, ``dpe-fix``
     - clean checkout of 75ed453, as the ``g3`` base row
     - whole sign-off with the release bars PASS (31 checks, 2 faults caught, record 19 of 19 compared); proof and own checks passed
     - +49.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``g3`` release 1.2, ``dpe-eco-fix``
     - clean checkout of 75ed453, as the ``g3`` base row
     - whole sign-off with the release bars PASS (30 checks, record 19 of 19 compared); proof and own checks passed
     - +41.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``g3`` release 1.2, ``dpe-1100``
     - clean checkout of 75ed453, as the ``g3`` base row
     - whole sign-off with the release bars PASS (30 checks, 2 faults caught, record 19 of 19 compared); proof and own checks passed
     - +25.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,640 standard cells, 8.9% SLVT
     - 13,655 cells, 54.2% of free area
   * - ``s1`` spare-cell layout, first (hold target 14 ps)
     - RTL of ``dpe-1100`` (release 1.1 patched), synthesis of g1
     - route and repair; sign-off slack check only
     - not kept
     - 0
     - +11.6 (sign-off)
     - 254 edges, all with free tracks
     - 0
     - 94 spare groups, 2,256 spare cells
     - \-
   * - ``s2`` spare-cell layout, hold target 15 ps, and its record
     - as ``s1``
     - whole sign-off PASS (29 checks, 2 faults caught, ``--record``); proof and own checks
     - +25.3 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 254 edges, all with free tracks
     - 0 (sign-off routing check)
     - 96,461 placed, 7.8% SLVT
     - 14,045 cells, 55.8% of free area (54.7% without the fabric)
   * - ``m1`` metal-only ECO, first layout (seven tries)
     - fixed RTL of 8118896 on the layout of ``dpe-1100-spare``
     - ECO to GDS; sign-off frozen, equiv, structure and slack, proof and own
       checks but latency passed
     - +16.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - \-
     - \-
     - 60 spares used (52 gates, 8 flops renamed as their registers), no cell added, removed or moved
     - \-
   * - ``s3`` the seven layouts from a clean clone
     - clean clone of 509979c with 2ce6087's change
     - all seven final DEFs, each byte for byte as on record; no sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``m2`` whole sign-off of the metal-only ECO (``--record``)
     - fixed RTL on ``dpe-1100-spare``, layout of ``m1``
     - whole sign-off FAIL: electrical, 12 pins of one rewired net at 398 ps of slew against 320 ps
     - +16.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 60 spares used
     - 14,045 cells, 55.8% of free area
   * - ``m3`` metal-only ECO with the slew round, and its record
     - as ``m2``, engine of 1865e27
     - whole sign-off PASS (30 checks, fault caught, frozen 0 changes, ``--record``); proof, own checks and mask list passed
     - +17.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 61 spares used, no cell added, removed, moved or resized
     - 14,045 cells, 55.8% of free area
   * - ``m4`` release 1.3, base
     - clean checkout of b245227, ``make signoff`` with the release bars
     - whole sign-off with the release bars PASS (30 checks, 20 faults caught, record 19 of 19 compared); own checks passed
     - +50.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,346 standard cells
     - 13,616 cells, 54.0% of free area
   * - ``m4`` release 1.3, I/O ECO
     - clean checkout of b245227, as the ``m4`` base row
     - whole sign-off with the release bars PASS (30 checks, record 19 of 19 compared); own checks passed
     - +41.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances changed; 196 pins moved
     - 13,616 cells, 54.0% of free area
   * - ``m4`` release 1.3, ``dpe-fix``
     - clean checkout of b245227, as the ``m4`` base row
     - whole sign-off with the release bars PASS (31 checks, 2 faults caught, record 19 of 19 compared); proof and own checks passed
     - +49.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``m4`` release 1.3, ``dpe-eco-fix``
     - clean checkout of b245227, as the ``m4`` base row
     - whole sign-off with the release bars PASS (30 checks, record 19 of 19 compared); proof and own checks passed
     - +41.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 54 added, 19 removed; 91,381 standard cells
     - 13,619 cells, 54.1% of free area
   * - ``m4`` release 1.3, ``dpe-1100``
     - clean checkout of b245227, as the ``m4`` base row
     - whole sign-off with the release bars PASS (30 checks, 2 faults caught, record 19 of 19 compared); proof and own checks passed
     - +25.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 91,640 standard cells, 8.9% SLVT
     - 13,655 cells, 54.2% of free area
   * - ``m4`` release 1.3, ``dpe-1100-spare``
     - clean checkout of b245227, as the ``m4`` base row
     - whole sign-off with the release bars PASS (30 checks, 2 faults caught, record 19 of 19 compared); proof, fabric report and own checks passed
     - +25.3 (sign-off)
     - 0
     - +12.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 96,461 placed, 7.8% SLVT
     - 14,045 cells, 55.8% of free area (54.7% without the fabric)
   * - ``m4`` release 1.3, ``dpe-1100-metal``
     - clean checkout of b245227, as the ``m4`` base row
     - whole sign-off with the release bars PASS (31 checks, fault caught, frozen 4 of 4, record 19 of 19 compared); proof, own checks and mask list passed
     - +17.0 (sign-off)
     - 0
     - +12.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 61 spares used, no cell added, removed, moved or resized
     - 14,045 cells, 55.8% of free area
   * - ``p1`` layouts 1 to 5 and record, ``dpe``
     - e8856d0 (layout 5; layouts 1 to 4 from 643569f to 9979828)
     - detailed route, fill, GDS; record run (9 checks, ``--record --only``)
     - +24.1 (sign-off record run)
     - 0
     - +6.8 (sign-off record run)
     - \- (not read)
     - 0 (sign-off routing check)
     - 79,513 synthesized
     - 14,128 cells, 56.1% of free area
   * - ``p1`` ``dpe-eco``
     - as the ``p1`` ``dpe`` row
     - I/O ECO to GDS; record run (9 checks)
     - +24.1 (sign-off record run)
     - 0
     - +6.7 (sign-off record run)
     - \-
     - 0 (sign-off routing check)
     - 0 instances changed; 196 pins moved
     - 14,128 cells, 56.1% of free area
   * - ``p1`` ``dpe-1100``
     - as the ``p1`` ``dpe`` row
     - detailed route, fill, GDS; record runs (5 checks at ``-j 2``, then 3 audit checks at ``-j 1``; a first record run lost its router to the out-of-memory killer)
     - +27.3 (sign-off record run)
     - 0
     - +6.5 (sign-off record run)
     - \-
     - 0 (sign-off routing check)
     - 79,470 synthesized
     - 14,183 cells
   * - ``p1`` ``dpe-1100-spare``
     - as the ``p1`` ``dpe`` row
     - detailed route, fill, GDS; record runs as ``dpe-1100``; own checks: clock skew 45.7 ps over 45, utilization 57.9% over 57%
     - +25.3 (sign-off record run)
     - 0
     - +11.6 (sign-off record run)
     - \-
     - 0 (sign-off routing check)
     - 79,470 synthesized, 2,256 spares, 1,909 hold buffers
     - 14,599 cells, 57.9% of free area (56.9% without the fabric)
   * - ``p2`` release 1.4, ``dpe``
     - layouts of ``p1``, ``make signoff-run-base SIGNOFF_ARGS=--release`` (``-j 4``)
     - whole sign-off with the release bars PASS (30 checks, 30 faults caught, record 19 of 19 compared); own checks passed
     - +24.1 (sign-off)
     - 0
     - +6.8 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 96,256 standard cells, 3.5% SLVT
     - 14,128 cells, 56.1% of free area
   * - ``p2`` release 1.4, ``dpe-eco``
     - as the ``p2`` ``dpe`` row (``-j 4``, after a first run at ``-j 3`` lost its driver to the out-of-memory killer)
     - whole sign-off with the release bars PASS (30 checks, frozen 5 of 5, record 19 of 19 compared); own checks passed
     - +24.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances changed; 196 pins moved
     - 14,128 cells, 56.1% of free area
   * - ``p2`` release 1.4, ``dpe-1100``
     - as the ``p2`` ``dpe`` row (``-j 3``)
     - whole sign-off with the release bars PASS (30 checks, 10 faults caught, record 19 of 19 compared); own checks passed but the clock check (skew 46.3 ps, over 45)
     - +27.3 (sign-off)
     - 0
     - +6.5 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 96,661 standard cells, 7.5% SLVT
     - 14,183 cells, 56.3% of free area
   * - ``p2`` release 1.4, ``dpe-1100-spare``
     - as the ``p2`` ``dpe`` row (``-j 8``, alone, after a first run at ``-j 3`` lost its driver to the out-of-memory killer)
     - whole sign-off with the release bars PASS (30 checks, 10 faults caught, record 19 of 19 compared); proof, fabric report and own checks passed but the clock check (skew 45.7 ps, over 45) and the utilization (57.9%, over 57%)
     - +25.3 (sign-off)
     - 0
     - +11.6 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 79,470 synthesized, 2,256 spares, 8.5% SLVT
     - 14,599 cells, 57.9% of free area (56.9% without the fabric)
   * - ``q1`` layouts 1 to 5 and record, ``dpe``
     - 3cfde66 (layouts 1 and 2 from 65d94ee), flow of dd93814
     - detailed route, fill, GDS; record run (6 checks, ``--record --only``), then the 3 audit checks
     - +38.4 (sign-off record run)
     - 0
     - +6.0 (sign-off record run)
     - \- (not read)
     - 0 (sign-off routing check)
     - 79,361 synthesized (sign-off's count)
     - 14,238 cells, 56.5% of free area
   * - ``q1`` ``dpe-eco``
     - as the ``q1`` ``dpe`` row
     - I/O ECO to GDS; record runs as ``dpe``
     - +25.8 (sign-off record run)
     - 0
     - +6.0 (sign-off record run)
     - \-
     - 0 (sign-off routing check)
     - 196 pins moved
     - 14,238 cells, 56.5% of free area
   * - ``q1`` ``dpe-1100``
     - as the ``q1`` ``dpe`` row, grade hook of 70dddca
     - detailed route, fill, GDS; record runs as ``dpe``; own clock check: skew 45.9 ps over 45
     - +27.6 (sign-off record run)
     - 0
     - +7.2 (sign-off record run)
     - \-
     - 0 (sign-off routing check)
     - 79,422 synthesized (sign-off's count)
     - 14,109 cells, 56.0% of free area
   * - ``q1`` ``dpe-1100-spare``
     - as the ``q1`` ``dpe-1100`` row; hold margin 19 ps (a first layout at 15 ps recorded +8.5 ps of hold)
     - detailed route, fill, GDS; record runs as ``dpe``; own checks: clock skew 48.9 ps over 45, utilization 58.3% over 57%
     - +33.4 (sign-off record run)
     - 0
     - +12.3 (sign-off record run)
     - \-
     - 0 (sign-off routing check)
     - 79,422 synthesized, 2,256 spares, 3,745 hold buffers from the repair stage
     - 14,700 cells, 58.3% of free area (57.3% without the fabric)
   * - ``q2`` release 1.5, ``dpe``
     - layouts of ``q1``, ``make signoff-run-base SIGNOFF_ARGS=--release`` (``-j 4``), third run (q2a: two faults masked and the record's audit figures; q2b: routing tile ended by the out-of-memory killer)
     - whole sign-off with the release bars PASS (30 checks, 33 faults caught, record 19 of 19 compared); own checks passed but the clock check (skew 51.8 ps, over 50)
     - +38.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 97,230 standard cells, 3.1% SLVT
     - 14,238 cells, 56.5% of free area
   * - ``q2`` release 1.5, ``dpe-eco``
     - as the ``q2`` ``dpe`` row, first run
     - whole sign-off with the release bars PASS (30 checks, frozen 5 of 5, record 19 of 19 compared); own checks passed but the clock check (skew 51.8 ps, over 50)
     - +25.8 (sign-off)
     - 0
     - +6.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances changed; 196 pins moved
     - 14,238 cells, 56.5% of free area
   * - ``q2`` release 1.5, ``dpe-1100``
     - as the ``q2`` ``dpe`` row, third run (q2a as ``dpe``; q2b: the record's audit figures recorded after the check had read them)
     - whole sign-off with the release bars PASS (30 checks, 13 faults caught, record 19 of 19 compared); proof and own checks passed but the clock check (skew 45.9 ps, over 45)
     - +27.6 (sign-off)
     - 0
     - +7.2 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 96,140 standard cells, 9.2% SLVT
     - 14,109 cells, 56.0% of free area
   * - ``q2`` release 1.5, ``dpe-1100-spare``
     - as the ``q2`` ``dpe`` row, first run
     - whole sign-off with the release bars PASS (30 checks, 13 faults caught, record 19 of 19 compared); proof, fabric report and own checks passed but the clock check (skew 48.9 ps, over 45) and the utilization (58.3%, over 57%)
     - +33.4 (sign-off)
     - 0
     - +12.3 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 79,422 synthesized, 2,256 spares, 9.0% SLVT
     - 14,700 cells, 58.3% of free area (57.3% without the fabric)
   * - ``u1`` make signoff, ``dpe``
     - clean clone of b88a9fe (RTL of release 1.5, bench with ``walk_upper``), ``make signoff SIGNOFF_ARGS=--release``
     - synthesis to GDS of all four layouts, then whole sign-off with the release bars PASS (30 checks, 34 faults caught, record 19 of 19 compared); own checks passed but the clock check (skew 51.8 ps, over 50)
     - +38.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 97,230 standard cells, 3.1% SLVT
     - 14,238 cells, 56.5% of free area
   * - ``u1`` make signoff, ``dpe-eco``
     - as the ``u1`` ``dpe`` row
     - whole sign-off with the release bars PASS (30 checks, frozen 5 of 5, record 19 of 19 compared); own checks passed but the clock check (skew 51.8 ps, over 50), ECO count 0
     - +25.8 (sign-off)
     - 0
     - +6.0 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 0 instances changed; 196 pins moved
     - 14,238 cells, 56.5% of free area
   * - ``u1`` make signoff, ``dpe-1100``
     - as the ``u1`` ``dpe`` row
     - whole sign-off with the release bars FAIL: timing audit cut off at 60 minutes (clocks, sdc, constrained, exceptions; record 14 of 15 with 4 audit figures not measured), all other checks passed, 14 faults caught; proof and own checks passed but the clock check (skew 45.9 ps, over 45)
     - +27.6 (sign-off)
     - 0
     - +7.2 (sign-off)
     - \-
     - 0 (sign-off routing check)
     - 96,140 standard cells, 9.2% SLVT
     - 14,109 cells, 56.0% of free area
   * - ``u1`` make signoff, ``dpe-1100-spare``
     - as the ``u1`` ``dpe`` row
     - no verdict: timing audit cut off at 60 minutes, then the run ended by the out-of-memory killer in its faults check; every other check that ended passed; proof, fabric report and own checks passed but the clock check (skew 48.9 ps, over 45) and the utilization (58.3%, over 57%)
     - slack check passed (no report)
     - 0
     - slack check passed (no report)
     - \-
     - 0 (sign-off routing check)
     - 79,422 synthesized, 2,256 spares
     - as ``q2``
   * - ``u1b`` grade sign-offs again
     - as ``u1``, with the time-outs of 7abb12e (patience 5), ``signoff run --release`` of ``dpe-1100`` and ``dpe-1100-spare`` at ``-j 4`` beside the end of ``u1``
     - stopped unfinished after 88 minutes, at gate-level simulation and routing, before either timing audit had ended; no verdict (started beside ``u1``, it ran the machine out of memory and the out-of-memory killer ended ``u1``'s spare run)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
