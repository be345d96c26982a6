e2: ECO that moves only the pins
================================

Run ``e1`` moved the 196 port buffers of the descriptor interface next to their new
pins. The frozen check needs those buffers listed by name, and the names come from
the base's port buffering, so they changed with the base netlist of 1b896aa
(``output12137`` became ``output11602``) and the list went stale. The ECO now leaves
every cell in place: it moves the pins, routes their nets again from the buffers,
which stand at most about 40 um away on the west edge, and repairs on the extracted
wires. The frozen check then excepts the pins alone.

The run used the base of 1b896aa (the layout of run ``r4``, byte-identical DEF) and
the ECO of 98ca0f6, under ``signoff/dpe_eco.toml``, with only these checks (equiv
in a run of its own):

.. list-table::
   :header-rows: 1

   * - Item
     - Setup margin 0
     - Setup margin 10 ps (kept)
   * - Setup WNS, ``func`` SS
     - +4.2 ps (``desc_ready`` to ``u_desc_out.slice_ready``)
     - +17.4 ps (``desc_ready`` to the output slice's clock-gate enable)
   * - Descriptor outputs, SS
     - +89.3 ps
     - +89.3 ps
   * - Hold WNS, FF
     - +0.7 ps
     - +0.7 ps (the base's staging-to-tracker scan path)
   * - Cells added, moved, resized
     - 0, 0, 3
     - 0, 0, 5
   * - Nets routed again
     - 212
     - 217

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       5 of 5 items passed
           note: pins: frozen.except allows 196 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   eco_count: 5 instances added, moved or resized, limit 2000; 0 macros or taps moved or removed: pass

Not run on this layout: the whole ECO sign-off (rtl, bench, gatesim, drc, lvs,
ir, sdc, clocks, record and the rest) and the own checks other than the count. The
sdc check passed on the ``e1`` layout, under the same constraints.
