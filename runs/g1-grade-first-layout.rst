g1 and g2: first layout of the 1.1 GHz grade, and its record
=============================================================

**g1** is the first layout of ``dpe-1100``, from commit 80449fc: the patched RTL
of release 1.1 synthesized at 909 ps (``make synth-1100``), then ``make place-1100``
and ``make final-1100`` with the base revision's settings and nothing changed. The
grade's settings file only points the stages at the grade's constraints, netlist
and build folder. Synthesis took 11 s and met 909 ps by its own estimate with
4 ps to spare (75,003 cells, 3.7% SLVT, against 75,016 and 2.5% at 1.0 ns). The
layout stages took 22 s (placement), 20 s (clock trees), 41 s (routing) and 31 s
(repair on extracted wires) at 8 threads.

We read the placed design first. With ideal clocks and estimated wires, four
register paths of ``u_inval`` missed, the worst by 37.0 ps (TNS -101.8 ps), where
the base's placement had missed by 23.7 ps on three count bits of the fetch
stage's read cut. The grade's misses run
from a window read register through the page compare of the invalidation range
to ``u_inval.inv_qstale_valid0``, about 30 cells deep, launched by an SDFHx1 with
109 ps of output slew. The other classes had room at placement:

.. code-block:: text

   class                 dpe-1100 placed    base placed (1.0 ns)
   register to register  -37.0 (u_inval)    -23.7 (u_fetch)
   input port            +76.9 (req_ready)  not taken
   output port           +74.0 (scan_out[3]) +56.4 (desc_data[186])
   from a macro          +156.9             +173.2
   into a macro          +80.6              +24.7
   clock-gate enable     +134.7             +118.0

Global routing left 214 gcell edges over their adjusted capacity by 227 tracks,
all with free tracks (the base: 153 edges by 160 tracks), and the placement picture
showed the same floorplan and cell spread as the base. Since the misses were a few
register paths that the repair after the clock tree had closed in the base, we let
the flow run to the end before changing anything. The clock-tree stage's repair
resized 22,632 cells, 17,491 of them by threshold, and the repair on extracted
wires closed the rest: the layout tool's own timing gave +18.8 ps of setup at SS
and +8.3 ps of hold, with no router marker.

A first sign-off of g1 with ``--only slack,electrical,clocks -j 8`` passed slack
(36 of 36: setup +25.9 ps, hold +7.4 ps) and electrical (13 of 13). We stopped it
after 22 minutes, while the clocks check was still in its single-threaded timing
audit, and ran the whole sign-off instead, which covers the clocks check too.

**g2** is the sign-off of that layout with ``--record`` (``signoff run
signoff/dpe_1100.toml --record -j 7``, 59 min). It passed 29 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk  0.010971 ns (at most 0.04545) ... mean 0.362; 0 of 1121 port registers over
   PASS  ir           2 of 2 items passed
           drop/VDD  2.421 % (at most 3) ... drop/VSS  2.5276 % (at most 3)
   PASS  faults       2 of 2 items passed
   figures: ... power_mw=154.61 period_ns=0.909 setup_slack_ns=0.02594 hold_slack_ns=0.007365 ...
   SIGNOFF PASS dpe-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path is the doorbell input ``db_valid`` into
``u_db_intake.port_value[15]``, at +25.9 ps. Two causes cost it time. The budget
counts from the mean register arrival taken with the late derate (387.6 ps at the
reference register), and the port register's clock is taken with the early derate
(335.0 ps), with no common part of the tree credited between the two. The
register itself sits within about 11 ps of the mean, as the clocks check shows,
so most of the 52.6 ps is the 10% between the derates on about 370 ps of
insertion. The hold repair of the input ports also left two hold buffers on this
path (140 ps at SS). The worst hold is +7.4 ps at FF, on a scan input of
``u_inval``. Both meet the hand-off margins (+10 ps setup, +5 ps hold), so we
changed nothing and took this layout as the grade's.

The own checks passed on the same layout: clock skew 30.6 ps and insertion at
most 398.5 ps at SS (targets 45 and 454 ps at 909 ps), SLVT 8.9%, scan shift
through all 16 chains, the four-state reset check with the three 1.1 request
fields (20 outputs, 0 unknown), the floorplan check, and the latency bounds from
g2's bench logs (8 and 7 cycles). The equivalence checker proved the final
netlist equal to the patched RTL (``make equiv-1100``, 21 s), and ``make views``
wrote the grade's views, whose FF Liberty gives 300 ps on ``desc_valid`` against
570 ps at SS. ``runs/layout_routed_1100.png`` (``make picture-1100``) shows the
routed layout.

The table compares the worst path of each class at SS (``make path-classes`` on
the extracted final layouts, the grade at its own period) and the other figures
with the base's record r5 at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - r5 (base, 1.0 ns)
     - g1 and g2 (grade, 909 ps)
   * - Register to register
     - +51.9 ps
     - +65.0 ps (``u_qctx.read_data0[9]`` to ``u_inval.inv_qstale_valid0``)
   * - From a macro
     - +168.5 ps
     - +173.6 ps (cache way 3 to ``u_xlate.walk_hit[3]``)
   * - Into a macro
     - +114.5 ps
     - +112.4 ps (``u_inval.walk_clear[3]`` to a window bank's address)
   * - Input port
     - +70.1 ps (``ats_valid``)
     - +27.7 ps (``db_valid``); sign-off +25.9 ps
   * - Output port
     - +187.5 ps
     - +101.8 ps (``db_ready``)
   * - Clock-gate enable
     - +109.1 ps
     - +71.4 ps (``desc_ready`` to the output slice's head gate)
   * - Setup at SS / hold at FF, sign-off
     - +50.0 / +6.4 ps
     - +25.9 / +7.4 ps
   * - SLVT share
     - 5.7%
     - 8.9%
   * - ``clk`` insertion (latest) and skew at SS
     - 396.4 ps, 33.7 ps
     - 398.5 ps, 30.6 ps
   * - Power, workload at TT
     - 141.0 mW
     - 154.6 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 2.18% / 2.27%
     - 2.42% / 2.53%
   * - Cell area, utilization of the free area
     - 13,616 um2, 54.0%
     - 13,655 um2, 54.2%
   * - Cells synthesized
     - 75,016
     - 75,003

Unchecked here: the path-class figures come from OpenROAD's extraction in the
project's report, not from the sign-off's own, and differ from it by up to 3 ps
on the paths compared. The power and IR drop rest on the specification's macro
power scaled to 1.1 GHz, not on a power model of the macros.
