f1: first layouts of the functional ECO
=======================================

The functional ECO of release 1.1 was first built on the routed base of release 1.0
(final DEF MD5 ``8a7a44f3``), from the patched RTL of 1cfafd6 and its synthesis.
Each try below ran ``make fix-base`` on 4 threads: the patch script, then
``flow/fix.tcl`` in the layout tool. The try that was kept then ran on the I/O ECO
revision too (``make fix``). Every step of the layout tool served. Its database edits,
the legalizer with the other cells locked, incremental global routing, the detailed
router and the repair on extracted wires all worked on the routed database, so no
open tool had to stand in. The tool's own command for taking on a new netlist
stopped on the frozen clock tree (trial ``t7`` below).

The script compares the two netlists at their register inputs, macro and clock-gate
pins and outputs, on random values. Every try found the same 29 changed register
inputs: the kind and tag bits of the request slice (7), the ITag bits (5), the retry
bits of the translation request table (8) and the walk address (9).

.. list-table::
   :header-rows: 1

   * - Try
     - How the changed logic was built
     - Cells added / removed
     - Setup WNS after the patch / after repair (layout tool, extracted)
   * - 1
     - Cone of the new synthesis copied down to nets whose simulated values the
       layout has
     - 600 / 573
     - -843.2 / -609.5 ps (repair inserted 1,677 buffers and gave up)
   * - 2
     - Rectification in the old cone, each choice checked on a second set of values
     - 175 / 215
     - not laid out: a third set of values showed 3 endpoints wrong
   * - 3
     - As 2, each choice and each copied cut proved with the SMT solver
     - 594 / 538
     - not laid out: all 8 retry bits fell back to copies
   * - 4
     - As 3, with rectification at single pins of the old cone
     - 240 / 218
     - -433.9 / -347.5 ps (repair set the three copied retry cones apart)
   * - 5 (kept)
     - As 4, with pins that carry a removed term tied off
     - 54 / 19
     - +38.1 / +38.1 ps, hold +8.1 ps at FF, no repair needed, 0 router markers

Try 1 failed on timing, not on logic. The copied cones rebuilt each retry bit's
52-bit range compare, because the old layout has the compare only merged with the
term that the change removes (``~cache | match``). Their inputs come from the range
registers, whose nets reach every compare of the die, so the new cells and the extra
loads slowed the tracker and staging compares too (-145 ps). Tries 2 and 3 showed
that random values cannot stand in for a proof here. A retry condition holds only
when the compare, the entry's state and several priority terms line up, which
happened in a few dozen of 4,096 values, and a rectification that fitted both value
sets still failed a third. Copied cuts failed the same way where a net that is
almost always 0 was taken for a tie cell. From try 3 on, the solver proves each
rectification and each cut before it is taken, and each endpoint again once it is
built.

In the kept try the retry bits are rectified where the removed term enters the old
logic. For entries 0 to 3 and 7 one gate input is rewired or tied. For entries 4 to 6
synthesis had factored ``~cache | match`` into two gates, so the same net's pins are
tied off in both. The request fields get an AND gate each with the inverted core
reset, and the walk address's 9 bits get a copy of the new synthesis's logic (32
cells). Every change is inside the logic of the changed registers, so repair found
nothing to do.

.. code-block:: text

   fix_patch: 29 endpoints changed, 54 cells added, 19 removed
   fix: 54 cells added, 47 nets rewired
   fix: 54 cells legalized, wires of 61 of 115 nets cleared
   worst slack max 38.1
   worst slack min 8.1
   eco_count: 73 instances added, removed, moved or resized, limit 2000; 0 macros or taps moved or removed: pass

The equivalence checker proved the final netlists of both revisions equal to the
patched RTL (``make equiv-fix``, ``make equiv-eco-fix``, under half a minute each),
with ``scan_en`` held at 0. The DEFs are ``4be7d851`` (base) and ``4b8784ea`` (I/O
ECO).

Trial t7: the layout tool's own netlist update
----------------------------------------------

The layout tool has a command that makes a routed design take on a whole new
netlist. It was run on the routed base with the patched synthesis's netlist and no
repair. It found a patch of about the same size as ours (48 new gates, 41 changed
inputs, the scan inputs among them) and then stopped, because the new netlist has no
clock tree and so connects the registers' clock pins differently from the frozen
tree. ``tools/README.rst`` quotes its lines. Giving it a netlist with the tree and the
scan chains would mean writing the routed netlist with the change applied, which is
what our script does, so we kept the script, whose patch the solver proves endpoint
by endpoint, together with the layout tool's own placement and routing steps.
