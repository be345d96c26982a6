m2 and m3: sign-off of the metal-only ECO, a slew miss and its mend
===================================================================

**m2** was ``signoff run signoff/dpe_1100_metal.toml --record`` on the layout of
m1 (final DEF ``32aad6a8``), at ``-j 7``. It took 1 h 9 min and peaked at 16.4 GB.
Every check passed but one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 685 s
           fail slew/func/SS: 12 pins over; worst spare_g51_and2x2_1/A 0.3983 ns (at most 0.32), spare_g64_nand2x1_1/A 0.3971 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst spare_g51_and2x2_1/A 0.3983 ns (at most 0.32), spare_g64_nand2x1_1/A 0.3971 ns (at most 0.32)
   PASS  frozen       4 of 4 items passed, 438 s
   SIGNOFF FAIL dpe-1100-metal (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record

All twelve pins are on one net, ``_028928_``, driven by an ``AND3x1`` at (99.6,
139.3) um. Its ten old loads sit within 18 um of it, and the patch had added two
spare inputs, ``spare_g64_nand2x1_1`` 40 um away and ``spare_g51_and2x2_1`` about
100 um away, each taken near the other cells on its nets. The weak driver then
drove the long wire with 398 ps of slew at SS. The flow's own report of the ECO
(``electrical.rpt``) had shown the same twelve pins at 415 ps, but m1 had run
only the frozen, equiv, structure and slack checks of the sign-off, so the miss
was first seen here.

Metal can't resize the driver, and moving the two spares would change base
layers. The mend is in the engine (1865e27): after routing, a rewired net over its
slew limit keeps its own loads, and the spare pins that the patch put on it move
behind the free spare ``BUFx4`` nearest to its driver, which then drives the long
wire. Here ``spare_g70_bufx4_0``, 7.2 um from the driver, took the two spare
pins. The flow's report then had no slew violation, hold was unchanged (no
endpoint of the 56,899 behind changed or moved nets under 8 ps) and setup through
the buffer was +307.7 ps at SS. The ECO now uses 61 spares, and its final DEF is
``208232dd``.

**m3** is the same sign-off with ``--record`` on that layout:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 329 s
   PASS  frozen       4 of 4 items passed, 398 s
   PASS  electrical   13 of 13 items passed, 407 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  faults       1 of 1 items passed, 124 s
   SIGNOFF PASS dpe-1100-metal: 30 passed; not applicable: antenna, rebuilt, levels, record

It took 54 min at ``-j 7`` and peaked at 13.5 GB. The frozen check found 0 changes
in base layers, pins, outline and ports against ``dpe-1100-spare``. The proof of
the layout against the fixed RTL (``make equiv-1100-metal``) gave EQUIVALENT, and
every own check passed: ``clk`` skew 41.5 ps and latest insertion 413.1 ps at SS,
SLVT 7.8%, scan shift through all 16 chains (18,534 flops, 180 dead spares set
aside), the four-state reset check, latency 8 and 7 cycles, the floorplan check,
and the mask list (M2 to M7 and V1 to V6, no base layer).

.. list-table::
   :header-rows: 1

   * - Item
     - s2 (``dpe-1100-spare``)
     - m2 (first metal layout)
     - m3 (with the slew round)
   * - Setup at SS / hold at FF, sign-off
     - +25.3 / +12.0 ps
     - +16.9 / +12.0 ps
     - +17.0 / +12.0 ps
   * - Worst slew at SS, limit 320 ps
     - met
     - 398 ps (12 pins, one net)
     - met
   * - Spares used
     - \-
     - 60
     - 61 (one ``BUFx4``)
   * - Nets rerouted, wire added
     - \-
     - 205, 3,710 um
     - 206, 3,710 um
   * - Power, workload at TT
     - 154.5 mW
     - 154.5 mW
     - 154.5 mW
   * - Static IR drop, VDD / VSS
     - 2.42% / 2.53%
     - 2.42% / 2.53%
     - 2.42% / 2.53%
   * - Coverage, mutants, faults
     - 98.0 / 96.9%; 28, 18; 2 of 2
     - 98.0 / 97.0%; 28, 18; 1 of 1
     - 98.0 / 97.0%; 28, 18; 1 of 1

The worst setup path is still the old one that m1 names, ``fill_queue[1]`` to the
clock-gate enable of ``u_sched.word[12]``. Setup is checked and not repaired in a
metal-only change, and it stays 7 ps above the hand-off margin.
