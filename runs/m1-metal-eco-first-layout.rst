m1: first layout of the metal-only ECO
======================================

The fix of the walk's clear (the plan, "Release 1.3: spare cells and a metal-only
ECO") was built on the routed database of ``dpe-1100-spare`` (final DEF MD5
``86f4ff74``, 94 spare groups) with ``make final-1100-metal``. The fixed RTL of
8118896 was synthesized at 909 ps on the group's thirteen logic cells, the flops,
clock gates and tie cells (101,127 cells, clock met by 19 ps on the estimate). The
patch script then ran with ``--spares`` and ``flow/fix.tcl`` with ``FIX_METAL=1``,
on 4 threads.

The new registers held at 0 give back the routed netlist, so the script rectifies
where the change begins. It found 62 changed endpoints (the address, enable and
write pins of the four window banks, the two context banks' enables, the shadow's
read enable, nine fetch queue bits, the landing bits and one status request), all
behind the walk's clear. Four OR2 spares mask ``walk_clear`` at its one load in each
bank's clear, and the two new registers' inputs are copied from the new synthesis.

.. list-table::
   :header-rows: 1

   * - Try
     - How the patch was built
     - Cells
     - Setup WNS (flow extraction)
   * - 1
     - Release 1.1's engine, each endpoint's cone copied (on the grade's netlist
       with four groups added)
     - 1,461
     - not laid out
   * - 2
     - Old twins of the changed nets rewired whole
     - 116
     - -478 ps: a copied OAI21x1 drove the sixteen loads of a bank's clear
   * - 3
     - Only the twins' loads that lead to changed endpoints, copies of the twins
       followed through repair's buffers
     - 69
     - -119.5 ps: the fill compares loaded a fill word bit's INVx1
   * - 4
     - As 3, taps on the strongest buffered copy of a signal
     - 69
     - -80.2 ps: the purge term ran through three copied spares
   * - 5
     - Masks of ``walk_clear`` at its loads, nets that already carry the new values
       read as they are
     - 60
     - -44.4 ps: an inverter copy still tapped
   * - 6 (kept)
     - As 5, taps on the strongest buffer or inverter copy
     - 60
     - +9.6 ps (+9.4 on the earlier database of tries 2 to 6)
   * - 7
     - As 6, every tap further than 10 um from its driver through the nearest free
       BUFx4
     - 112
     - -15.1 ps: most buffers sat 30 to 85 um from their drivers; dropped

Tries 2 to 6 ran on an earlier build of the spare layout with the same fabric, and
try 7 on the final one.

Spares used, and distance from the mean place of the placed cells that each connects
to:

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Mean (um)
     - Max (um)
   * - AND2x2
     - 13
     - 10.9
     - 20.0
   * - AOI21x1
     - 4
     - 18.6
     - 25.2
   * - AOI22x1
     - 12
     - 23.2
     - 44.3
   * - INVx1
     - 4
     - 10.7
     - 15.2
   * - NAND2x1
     - 4
     - 9.1
     - 17.1
   * - NOR2x1
     - 4
     - 1.8
     - 5.5
   * - OR2x2
     - 7
     - 12.2
     - 19.4
   * - XOR2x1, XNOR2x1
     - 3, 1
     - 12.0, 0.5
     - 14.8, 0.5
   * - SDFHx1 (registers)
     - 8
     - 4.1
     - 20.0

No constant, no delay cell and no repeater was needed, and no routed cell lost its
last load. Each register took a leaf of the ``clk`` tree within 1.1 um and a place in
a chain of ``clk``. The scan-shift check counts 18,534 flops on the 16 chains and sets
180 dead spares aside.

The router changed 205 nets (60 new, 145 rewired or moved, among them the root
``clk`` net), and their wire went from 6,483 to 10,193 um: M2 +161, M3 +206, M4
+624, M5 +259, M6 +1,150 and M7 +1,310 um, with 2,282 more vias. That is 0.39% of
the layout's 939,614 um. The mask list names M2 to M7 and V1 to V6, and no base
layer.

Hold was checked at 56,899 endpoints behind those nets (every flop of ``clk``, since
its root moved): none was under 8 ps in the flow's extraction, so no delay cell went
in. The new paths have at least +39.2 ps of setup at SS (the fill compares into
``fill_seen``), +100.2 to +168.8 ps through the masks, and +22.0 ps of hold at FF.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 48 s
   PASS  frozen       4 of 4 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  slack        36 of 36 items passed, 789 s
   figures: period_ns=0.909 setup_slack_ns=0.0169 hold_slack_ns=0.012028

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare layout (flow extraction)
     - Metal layout
   * - Setup WNS at SS
     - +18.7 ps
     - +9.6 ps (flow), +16.9 ps (sign-off)
   * - Hold WNS at FF
     - +14.7 ps
     - +14.5 ps (flow), +12.0 ps (sign-off)
   * - Cells added, removed, moved, resized
     - \-
     - 8, 8 (the renamed spare flops), 0, 0

The worst setup path is an old one: ``fill_queue[1]`` to the gate enable of
``u_sched.word[12]``, which had +70.5 ps on the spare layout and lost about 61 ps
to the fill compares' wires on the INVx4 copy that the patch reads. Setup is checked
and not repaired, and it stays above the hand-off margin.

The spare flops carry their registers' names, so that the proofs pair each with the
RTL's register. The frozen check's base layers compare masters and places, and a
renamed instance passes them (a trial on the grade's DEF gave 0 base-layer changes,
one cell added and one removed). ``make equiv-1100-metal`` proved the layout equal to the fixed RTL in 16 s.

Own checks (``make own-checks-1100-metal``) passed the clock check, threshold mix,
scan shift, four-state reset and floorplan checks. The latency check failed, since
no whole sign-off of the revision has run its bench yet. The stage rebuilt the same
DEF and netlist in another folder, and release 1.1's two layouts rebuilt with their
DEF MD5s unchanged. ``make views-1100-metal`` wrote the hand-off views. Not run: a
whole sign-off and its bench.

The slew of one rewired net was over its limit in the flow's own electrical
report, and m1 did not read it. The first whole sign-off failed on it, and the
engine then gained a slew round (see m2 and m3).
