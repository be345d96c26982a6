t3: trial clock tree and route
==============================

The placed database of ``t2`` was taken through the clock tree, hold repair,
routing, fill and GDS to find the faults of the floorplan before the RTL was
final. No sign-off run was made on it.

Global routing was tried with four sets of layer adjustments, one run each.

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Overflow edges
     - Routed WNS
   * - 0.25 on M2 to M7
     - 236
     - not routed
   * - 0.5 on M2 falling to 0.15 on M6 and M7
     - 281
     - +31 ps
   * - 0.35, 0.25, 0.15
     - 69
     - -55 ps
   * - 0.1 on M2 to M7
     - 4
     - not routed

A second run of the graded set gave -40 ps, so routed timing moved by about 70 ps
between runs, and the table is weak evidence.

The router left 1,759 markers. 1,372 were pins on the two notch faces (M4 at
x = 155.52, M5 at y = 103.68), whose shapes lay on the die's edge and touched
the notch, which the router treats as an obstruction. 387 were at the shadow
register file, whose M4 pins stand 24 nm from its own supply bars. Vias inside
the pins left the same markers.

The own clock check measured 79.4 ps of ``clk`` skew at SS against its 50 ps
target, with insertion of 175 to 285 ps. The gated branches (tracker, scheduler,
invalidation queue, completion port) arrived 20 to 30 ps late in OpenROAD's
extraction, which the tree builder's own view did not show. At FF the skew was
41.6 ps. ``ring_clk`` skew was under 9 ps. The scan shift simulation passed
through all 16 chains, and the four-state reset simulation found no unknown
control output.

The next layout moves the notch pins off the notch edge, gives the register
file's pins clear access and balances the gated branches.
