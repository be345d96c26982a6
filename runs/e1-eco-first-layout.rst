e1: first ECO layout
====================

``make eco`` ran ``flow/eco.tcl`` on the routed base of run ``r3`` (the frozen RTL of
3685356), with the ECO constraints of 2a508b4: completion inputs and the descriptor
interface at 500 ps, readies included. The script took 40 s on 4 threads and wrote
the same DEF when run again. Sign-off then ran only some checks on the result, each
with its own output folder, under ``signoff/dpe_eco.toml``; the whole ECO run has not
been made yet.

What the ECO changed, from sign-off's frozen check and the own count:

.. code-block:: text

   eco: 1221 clock tree cells and 1223 clock nets kept
   eco: 196 descriptor pins on the south edge up to x = 21.804 um
   eco: 196 cells legalized, wires of 392 of 392 nets cleared
   eco: 3 cells legalized, wires of 3 of 7 nets cleared
   cells_added 2, cells_removed 0, cells_resized 1, cells_moved 196, nets_rerouted 423
   eco_count: 199 instances added, moved or resized, limit 2000; 0 macros or taps moved or removed: pass

The 196 descriptor pins stand on every second M5 track of the south edge from the
southwest corner. The last 49 lie under the edge of the first cache macro, which is
flush with the south edge, and their wires reach them on M5 over it. Each pin's port
buffer moved below its pin; 49 of them were legalized into the west strip, up to
11.9 um away. Repair on the extracted wires added two hold buffers and resized one
cell.

.. list-table::
   :header-rows: 1

   * - Check (own output folder)
     - Result
   * - slack
     - setup +12.0 ps at SS (``desc_ready`` to the enable of the output slice's
       clock gate), hold +1.4 ps at FF (the base's tracker scan path), both modes
   * - electrical, routing, placement, macros
     - pass; 0 router markers, 0 opens, 0 shorts
   * - frozen
     - clock tree, outline, pins and placement: 0 changes outside the listed
       descriptor pins and port buffers
   * - sdc
     - pass in both modes at 3 corners, and each of the tighter 500 ps port entries binds ports
   * - equiv
     - 376 outputs, 18,526 registers and 1,836 macro inputs proved equal to the
       synthesized netlist

Global-route estimates read -30 ps on the ``desc_ready`` path and -49 ps on an
untouched tracker path where sign-off reads +12 ps and positive, so the script
repairs on extracted wires only, to avoid changing logic that the ECO does not touch.

Not run on this layout: the rtl, bench, gatesim, coverage, mutants, drc, lvs, ir,
clocks and record checks of a whole run, and the own checks other than the count.
The output stage is not all at the southwest corner as the plan expected: 108 of the
192 descriptor data registers are there and about 80 sit along the south edge at
x = 150 to 180 um, which the 500 ps output budget still covers (+80 ps at SS).
