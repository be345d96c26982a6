r1: first clean route
=====================

The flow ran from synthesis to GDS on commit f367056 (``make final``, 8 threads,
4 min 24 s), after two fixes to the floorplan that ``t3`` called for. Sign-off
then ran its slack, electrical, clocks, routing and placement checks on the
result.

The pins on the two notch faces had lain on the die's edge, and the router took
the notch as an obstruction, so each pin shorted it and broke end-of-line spacing
(1,372 markers). They now stand 96 nm inside the die, more than the 72 nm
wide-metal spacing of M4 and M5. The shadow register file's own M4 obstruction
stops 0.1 um short of its pin edge. In that strip the router dropped vias within
13 nm of the macro's M4 supply bars and ran M5 down the pin column, shorting
neighbouring pins (387 markers). The floorplan now blocks M5 over any macro's open
pin strip, so the router reaches those pins on M4 from the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t3``
     - ``r1``
   * - Router markers
     - 1,759
     - 0
   * - Setup WNS at SS, both modes
     - +31 ps (estimate)
     - +29.5 ps (sign-off)
   * - Hold WNS at FF, both modes
     - +0.6 ps (estimate)
     - +4.3 ps (sign-off)
   * - Standard cells (no fill or taps)
     - \-
     - 90,356, of them 4,453 hold cells
   * - Utilization of the free area
     - 52.1% (placed)
     - 54.1%

Sign-off's placement, slack and routing checks passed, with no negative slack at
any corner or mode. Electrical failed. The setup repair at global route had removed
or rebuilt the port buffers of four inputs (``ats_addr[21]``, ``[23]``, ``[39]``
and ``[57]``), which then drove logic without one.

The own clock check read 72.2 ps of ``clk`` skew at SS. It extracted in its own
session, which left most of the wire capacitance out (4.7 fF on the root net
against 40 fF in sign-off's SPEF), so a path's delay was about its count of
stages, and gated branches looked late. With sign-off's SPEF the skew was 55.4 ps,
and the latest sinks were the two staging SRAM clock pins (481 ps), which hang on
buffers that the clock-tree stage adds after the tree. Registers alone spread from
426 to 477 ps.
