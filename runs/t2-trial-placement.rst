t2: trial placement
===================

The netlist of ``t1`` was taken through the floorplan, power grid, scan and
placement stages to try the floorplan before the RTL was final.

The outline is derived in the floorplan script from the synthesized area. The scan
netlist's cell area (12,445 um2) plus a 10% allowance for repair, the clock tree
and hold buffers is 13,690 um2. At 54% that needs 25,352 um2 of free area. With
the macros and their 2 um halos (21,826 um2) the L comes to 48,373 um2, in a
bounding box of 311.04 x 207.36 um (64,497 um2) with the northeast quarter
notched at (155.52, 103.68).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS on ``clk`` (ideal clocks)
     - +39.5 ps, 0
   * - Setup WNS on ``ring_clk``
     - +1,527.6 ps
   * - Placed cells
     - 86,487 with taps
   * - Utilization of the free area
     - 52.1%
   * - SLVT share
     - 5.1%
   * - Scan chains
     - 15 of 1,237 to 1,238 flops on ``clk``, one of 286 on ``ring_clk``

The 20 worst paths all end at the scheduler's word index registers and start at
a context error flag or a word summary bit, about 30 logic levels with +39.5 to
+49.9 ps. The round-robin pick is the tightest logic, as the plan expected, and it
fits.

The placer's congestion estimate was 1.13 of target in the worst 1% of the area.
``scan_en`` had no buffer tree yet, with 18,800 loads, which the clock-tree stage
builds.
