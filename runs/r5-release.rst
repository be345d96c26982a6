r5, e3, r6 and e4: both revisions signed off, release 1.0
==========================================================

After trial t6, the bench was restructured (312cc0d: each test a class method,
built in under 30 s instead of about 30 minutes), 20 deliberate faults joined the
base configuration (06f554f), the bench's reset and test pins were moved to module
processes so that the sign-off's simulator sees the R18 fault (ec4aab5), and the
repair stage's comment was corrected (aa4d2d4). None of these changes the layout.

**r5 and e3** are the record runs. In a clean clone of aa4d2d4 with the lock
beside it, ``make signoff THREADS=10 SIGNOFF_ARGS="--record --release"`` rebuilt
both revisions from synthesis to GDS, but the sign-off command refused the two
options together (a release compares figures with the record, so the record is
written in a run of its own), and that make was stopped during the base's own
checks. In the same clone, ``signoff run signoff/dpe.toml --record`` (r5, 46
minutes at ``-j 10``) and then ``signoff run signoff/dpe_eco.toml --record`` (e3,
35 minutes) wrote ``runs/signoff.csv``. The own checks of both revisions ran on
the same layouts in the main checkout, whose final DEFs were identical.

**r6 and e4** are the release: ``make signoff THREADS=10
SIGNOFF_ARGS=--release`` in a clean clone of 2eb2836, which rebuilt both
revisions from synthesis to GDS, ran the sign-off command with the release bars
on both configurations one after the other, and ran the own checks of each
revision.

Base revision, run r5:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  faults       20 of 20 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 17 (all): rtl/dpe.v:87: a_init_done stuck at 1 in 'a_init_done & b_init_done'
           note: survivor 24 (all): rtl/dpe_fetch.v:277: u_fetch.page_cut7 stuck at 1
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... setup_slack_ns=0.049957 hold_slack_ns=0.006416 ...
   SIGNOFF PASS dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

ECO revision, run e3:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... setup_slack_ns=0.041011 hold_slack_ns=0.006416 ...
   SIGNOFF PASS dpe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release, runs r6 and e4:

.. code-block:: text

   PASS  faults       20 of 20 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   PASS  frozen       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_count: 0 instances added, moved or resized, limit 2000; 0 macros or taps moved or removed: pass
   make exit 0, 84 min 23 s

The release runs compared 19 figures each with the record and found them within
2%, and every own check passed on both layouts, as on r5 and e3. The DRC check
notes that its deck ran on 135 of the die's 672 windows, and that 83,628 markers
lie in 14 rules that stock blocks break too and are not judged.

While the ECO's own checks ran, make rebuilt the ECO once more, because the
variable that named its bench logs began with ``ECO_`` and so joined the ECO's
input hash. The rebuilt DEF was the same, byte for byte (MD5 ``0c90fa56``), and
the variable was renamed afterwards.

.. list-table::
   :header-rows: 1

   * - Item
     - r4 (base, 1b896aa)
     - r5 (base)
     - e3 (ECO)
   * - Setup WNS at SS, every mode
     - +27.6 ps
     - +50.0 ps (``u_sched.word[12].pointer[0]`` to ``u_fetch.queue4[1]``)
     - +41.0 ps (``desc_ready`` to the head gate's enable)
   * - Hold WNS at FF, every mode
     - +0.7 ps
     - +6.4 ps (a staging scan input)
     - +6.4 ps
   * - Hold at the completion port
     - +11.2 ps
     - +24.4 ps
     - +26.7 ps
   * - Throughput, workload run (RTL / final netlist)
     - 1.0000 / not taken
     - 1.0000 / 1.0000
     - 1.0000 / 1.0000
   * - Mutants, all modules / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - Deliberate faults caught
     - none planted
     - 20 of 20
     - not planted in the ECO configuration
   * - Coverage, lines / branches
     - 98.2% / 96.9%
     - 98.2% / 96.9%
     - 98.2% / 96.9%
   * - Cells synthesized / routed
     - 74,809 / 91,397
     - 75,016 / 91,346
     - 75,016 / 91,346
   * - Cell area, utilization of the free area
     - 13,641 um2, 54.1%
     - 13,616 um2, 54.0%
     - 13,616 um2, 54.0%
   * - Static IR drop, VDD / VSS (estimate)
     - 2.17% / 2.27%
     - 2.18% / 2.27%
     - 2.17% / 2.27%
   * - Clock skew at SS / FF (own check)
     - 44.8 / 31.0 ps
     - 33.7 / 29.6 ps
     - 33.7 / 29.6 ps
   * - Instances changed by the ECO (own count)
     - 5 (e2)
     - \-
     - 0 (196 pins moved, their nets rerouted)

The own checks of the base on r5's layout (the same DEF, byte for byte, as the
flow in the main checkout built): clock skew and insertion pass (``clk`` 33.7 ps
at SS, insertion 315.9 to 396.4 ps), SLVT 5.7% of 91,346 cells, scan shift
through all 16 chains with 0 bits wrong, the four-state reset simulation with 0
unknown outputs in 400 samples, latency 8 and 7 cycles from r5's bench logs, and
the floorplan check (utilization 54.0%).

Two clean clones of aa4d2d4 built byte-identical final DEFs of both revisions
(base ``8a7a44f3``, ECO ``0c90fa56``, by MD5), and a rebuild after the refactor of
460280c gave the same two. The release run's clean checkout of 2eb2836 built the same two again.

Throughput on each revision is the workload run's ``FIGURE descriptors_per_cycle``
line: from RTL in the bench check, and from each revision's final netlist in the
gate-level check, from three random starts and from all ones.

Landing checks
--------------

``.ci/run`` in a clean clone of 460280c with an empty ``HOME`` passed 6 of 6 in
10 min 3 s, against 91 minutes for 67f794b (run r4's record):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - setup (tool versions)
     - 2 s
   * - function sign-off: lock, design, bench, coverage, mutants
     - 382 s (mutants 380 s, bench 41 s)
   * - flow to global placement
     - 28 s
   * - equivalence of the placed netlist
     - 11 s
   * - early sign-off
     - 173 s
   * - floorplan check
     - 7 s
