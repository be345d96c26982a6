q1: layouts of the RTL with held picks, and their record
=========================================================

**q1** lays out all four revisions of release 1.5 and renews their record in
``runs/signoff.csv``. The RTL holds a pick that finds no room for its read or its
window's Translation Request and issues it again ahead of new picks (the design
review, R41), and makes reads and register reads wait for the error reports on
their way (R42). Synthesis of the released RTL (3cfde66) gave 79,576 cells at
1.0 ns, against 79,528 in release 1.4; the sign-off's own count is 79,361 at 1.0 ns
and 79,422 at 909 ps.

The layouts were judged at the repair stage, first with the layout tool's own
timer on the extracted wires, and for the grade also with the clock check's timer
on the final layout (``make path-classes``, which reads the layout as sign-off
does). Worst setup at SS, ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL, flow
     - ``dpe`` (tool)
     - ``dpe-1100`` (tool)
     - ``dpe-1100`` (clock check's timer)
     - ``dpe-1100-spare`` (tool)
   * - 1
     - 65d94ee, flow of release 1.4
     - +29.4
     - -55.1 (``db_ready``), -32.8 (the pick)
     - -22.9 (the pick), outputs +8.4
     - -54.8
   * - 2
     - 65d94ee, constraints read again on the extracted wires
     - not run
     - -28.7 (a pick word's gate enable), -12.9 (the pick)
     - not run
     - not run
   * - 3
     - 3cfde66 (error reports), as 2
     - +27.0
     - -41.4 (``db_ready``), -40.5 (the pick)
     - -24.9 (the walk's window compare), outputs +0.5
     - not run
   * - 4
     - as 3, grade hook: period priced higher
     - \-
     - -11.4 (``db_ready``), -8.7 (the walk)
     - +1.2 (the walk), outputs +37.4
     - +7.3
   * - 5 (released)
     - as 3, grade hook: also every end within reach
     - \-
     - +15.2 (the pick)
     - +31.6 (the pick), outputs +83.3
     - +15.7, then +16.1 with the hold margin of 19 ps

The first layout of the grade missed on the pick and, in the tool's view, by far more
on ``db_ready``:

.. code-block:: text

   register   start                      slack   skew  logic  buffer  wire  gates  buffers
   db_ready   u_core_reset.stages[1]     -55.1  -53.6   77.1   194.3  89.9      4       14
   queue4     u_sched.word[12].pointer   -32.8  -12.2  732.1     0.0  68.0     24        0

``db_ready`` is the ready flop ANDed with the synchronized reset, which reaches it at
a leaf of the reset's buffer tree, 14 buffers deep. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick when they are
read. The repair stage read them before extraction, so it picked a register about
50 ps early, and every port path read that much worse: read again on the extracted
wires, the same layout gave -23.9 ps on ``db_ready``, and the clock check's timer
+8.4 ps. The repair stage now reads the constraints again once it has extracted
(dd93814).

Every repair still stopped at ``db_ready`` ("Unable to repair all setup
violations"), with the note that room was not short and that further steps gained
less than they cost in area. Behind it the grade's paths of about 24 gates stayed
open, the pick in one layout and the walk's window compare in the next, while SLVT
stood at 8% of its 28% budget. The grade's hook (70dddca) prices 1% of period at
10% of area instead of 1.2%, and has the repair go on to every end that it can
close. The base keeps the tool's defaults, since it met with 27 ps to spare.

The record run of the spare layout read +8.5 ps of hold at FF on a scan input
between two clock leaves 42 ps apart (``u_inval.walk_address[8]`` to
``u_qctx.engine_error``), where the flow had read +14.8 ps. The spare layout aims at
about +12 ps for its metal-only ECOs, so its hold margin went from 15 to 19 ps, for
3,745 hold buffers instead of 1,540.

Record runs (``signoff run ... --record --only bench,size,placement,routing,power,
slack``, ``-j 4``, two side by side):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS / hold at FF
     - Cell area
     - Power, workload at TT
   * - ``dpe``
     - +38.4 / +6.0 ps
     - 14,238 um2
     - 140.9 mW
   * - ``dpe-eco``
     - +25.8 / +6.0 ps
     - 14,238 um2
     - 140.9 mW
   * - ``dpe-1100``
     - +27.6 / +7.2 ps
     - 14,109 um2
     - 154.6 mW
   * - ``dpe-1100-spare``, hold margin 15 ps
     - +33.4 / +8.5 ps
     - 14,571 um2
     - 154.6 mW
   * - ``dpe-1100-spare``, hold margin 19 ps (released)
     - +33.4 / +12.3 ps
     - 14,700 um2
     - 154.6 mW

The bench figures are unchanged: 1.0 descriptor a cycle, 8 cycles from doorbell to
read request and 7 from beat to descriptor. The audit checks (``sdc``,
``constrained``, ``exceptions``) were first left out of the record runs, to save
their hour. The first release runs of ``dpe`` and ``dpe-1100`` then failed the
record on one of their figures, which must match exactly:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 4216, recorded as 4206 (within 0.02)

so each revision's audit figures were recorded too (``--record --only
sdc,constrained,exceptions`` at ``-j 1``).

The own clock check found ``clk`` skew over its target on all three layouts:
51.8 ps on ``dpe`` (target 50 ps, 36.6 ps in release 1.4), 45.9 ps on ``dpe-1100``
and 48.9 ps on both spare layouts (target 45 ps). In each the latest registers sit
behind a clock gate of the pick's pending words (``u_sched.word[12]``, ``[0]`` and
``[8]``), 46 to 52 ps after the earliest. On ``dpe`` 189 of the 18,453 register
clock pins arrive after 440 ps, against a bulk between 400 and 420 ps. These
gates' enables are among the worst setup paths (from ``u_inval.pending_pair``),
and a later gate clock gives such an enable more time, so the tree builder's use
of skew for timing is the likely cause. It was not shown with a layout that bounds
that skew, and the layouts were not changed for it. The floorplan check gave
56.5% (``dpe``), 56.0% (``dpe-1100``), 57.8% and 58.3% (the two spare layouts,
over 57%) of the free area.
