s1 and s2: the spare-cell layout of the 1.1 GHz grade, and its record
=====================================================================

**s1** is the first layout of ``dpe-1100-spare``: the grade's synthesis (the
netlist of g1, 75,003 cells) through the grade's stages with
``flow/settings_1100_spare.mk`` read over them, which adds the spares stage
between scan and placement and raises the hold target of the repair on extracted
wires. The stages took about 4 minutes at 8 threads (placement 23 s, clock trees
28 s, routing 56 s, repair 31 s).

The fabric came out at 94 groups, not the plan's estimate of about 63. That
estimate divided the free area by the grid square, but at 63 groups the rows along
the 87 um channels between macros and along the core's strips lay 56 to 93 um from
a group. With every grid point that falls on a macro, halo or the notch moved into
the free part of its square, the 94 groups reach every row within 14.6 um. They
hold 2,256 cells and 256 um2, 1.9% of the cell area.

.. code-block:: text

   groups: 94 (settings 94), 24 cells each by the settings
   reach: 93107 row points every 1 um, farthest 14.6 um from a group (at 1.6, 1.21 um, nearest group 00), limit 30 um
   utilization of the free area (25193 um2): 55.8% with the fabric (14045 um2 of cells), 54.7% without (13789 um2)
   PASS  groups, their content and their reach as the settings and the plan ask

Every spare kept its master, place and connections through placement, the clock
trees, routing, repair and fill (the final stage's check, and the same check on
each stage's DEF). The scan checks set the 188 dead spare flops aside by their
structure and passed on all 16 chains.

With the repair's hold target at 14 ps the layout signed off its slack check at
+11.6 ps of hold at FF. The flow's extraction had read the two worst scan inputs,
between subtrees behind different clock gates, 2.3 and 2.9 ps better than the
sign-off, where the base's experience was about 1.5 ps. **s2** raised the target to
15 ps (``REPAIR_HOLD_MARGIN``), which gave +12.0 ps at sign-off, the plan's target.
The repair on the routed layout added 2,171 hold buffers for it, against 30 in g1,
since the global-route hold target stayed at 8 ps. Routing was still clean.

``signoff run signoff/dpe_1100_spare.toml --record`` (s2) gave SIGNOFF PASS with 29
checks in 1 h 8 min at ``-j 6``, peaking at 13.2 GB. The metal-only ECO (run m1)
was built on this database (final DEF ``86f4ff74``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 490 s
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  faults       2 of 2 items passed, 136 s
   SIGNOFF PASS dpe-1100-spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - g1 and g2 (``dpe-1100``)
     - s1 and s2 (``dpe-1100-spare``)
   * - Register to register
     - +65.0 ps
     - +51.7 ps (``u_sched.word[1].pointer[1]`` to ``u_fetch.queue4[2]``)
   * - From a macro
     - +173.6 ps
     - +166.1 ps (cache way 3 to ``u_xlate.walk_hit[3]``)
   * - Into a macro
     - +112.4 ps
     - +77.8 ps (``u_qctx.err_held`` to a context bank's address)
   * - Input port
     - +27.7 ps (``db_valid``)
     - +25.7 ps (``db_valid``)
   * - Output port
     - +101.8 ps
     - +110.6 ps (``db_ready``)
   * - Clock-gate enable
     - +71.4 ps
     - +53.5 ps (``desc_ready`` to the output slice's head gate)
   * - Setup at SS / hold at FF, sign-off
     - +25.9 / +7.4 ps
     - +25.3 / +12.0 ps (worst hold at a staging bank's input, both modes)
   * - Setup / hold, flow's extraction
     - +18.8 / +8.3 ps
     - +18.7 / +14.7 ps
   * - SLVT share
     - 8.9%
     - 7.8% (8.0% without the spares)
   * - ``clk`` latest insertion and skew at SS
     - 398.5 ps, 30.6 ps
     - 412.9 ps, 41.4 ps (targets 454 and 45 ps)
   * - Power, workload at TT
     - 154.6 mW
     - 154.5 mW
   * - Static IR drop, worst rail (estimate)
     - 2.53%
     - 2.53%
   * - Global route, edges over adjusted capacity
     - 214 (all with free tracks)
     - 254 (all with free tracks), router markers 0
   * - Cell area, utilization of the free area
     - 13,655 um2, 54.2%
     - 14,045 um2, 55.8% with the fabric; 13,789 um2, 54.7% without

The path-class figures come from ``make GRADE=1100_spare path-classes`` (OpenROAD's
extraction, within a few ps of the sign-off's), the skew, insertion and SLVT from
the own checks, the rest from the sign-off. The window banks' path from
``u_inval.walk_clear``, where the fix's mask goes, has +117.2 ps (g1: +112.4 ps),
read once with a script that is not kept.

Setup margins are smaller than g1's in three classes. The placed design missed by
62.9 ps over 55 endpoints before the tree, against 37.0 ps in g1, and the skew rose
to 41.4 ps, 3.6 ps under its target, mostly from a two-level subtree behind the
clock gate of ``u_sched.word[3]``. No spare is on that clock path. Every figure met
its target, so no further attempt was made.

Not checked here: a rebuild of this DEF from a clean checkout (the release run will
do it).
