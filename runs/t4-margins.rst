t4 to t6: hand-off margins and the ECO's budgets
================================================

The review of run r4 asked for +5 ps of hold at FF and +10 ps of setup at SS in
both revisions, and the clock gates' test enable changed to ``scan_en`` alone
(06b87b4). These trial layouts were judged with ``signoff run --only slack`` on
each revision and with the own clock check. Each is a rebuild of the flow at
8 threads, which takes about 5 minutes to the base GDS and one more for the ECO.

**t4** (flow of 6291a7d). The first layout of the new RTL, with the hold target on
the global routes raised from 0 to 8 ps. The base signed off at +42.5 ps of setup
and +5.8 ps of hold, but the own clock check failed: 55.0 ps of skew at SS
against 50 ps, with 333 staging block-table registers in a late group. The ECO
missed setup by 40.7 ps:

.. code-block:: text

   Startpoint: desc_ready (input port clocked by clk)
   Endpoint: u_desc_out.u_head_gate.u_cell (rising clock gating-check end-point clocked by clk)
       412.8  clock network delay, mean register arrival that the budget counts from
       500.0  input external delay (the ECO's budget)
      1046.7  data arrival time at ENA, after the port buffer, two inverters and an OR2
      1111.7  clock at the gate's CLK, which hangs from the second level of the tree
      1006.1  data required time (30 ps uncertainty, 75.6 ps setup of the gate)
       -40.7  slack (VIOLATED)

The head gate of the output slice is clocked 300 ps before the mean register
arrival, so a port path into its enable has about 95 ps, and the ECO may not
touch the tree. Its repair on extracted wires resized four cells and stopped at
-31 ps by its own timing. A second path, ``desc_ready`` into the slice's ready
register through the count logic, missed by 17.4 ps.

**t5** (flow of da3e421). Two changes. The flow now closes the base to the ECO's
budgets (its ``FUNC_SDC`` is the ECO's functional constraints), the tighter of the
two, while each revision still signs off at its own. And a new repair stage
extracts the routed layout and repairs setup to 10 ps and hold to 6 ps before the
final stage, because the global-route estimates had read the worst scan input
(between the gated subtrees of two staging output rows) at +7.9 ps where sign-off
read +3.0 ps. The ECO then needed no setup repair at all, and the clock tree came
out at 33.7 ps of skew at SS. Both revisions signed off at exactly +5.0 ps of
hold: a scan input that the flow's extraction read at +6.4 ps.

**t6** (flow of 4486fd0). The repair stage and the ECO aim hold at 8 ps. The
repair added 29 hold buffers and resized 6 cells, and both revisions signed off
with the margins.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, base
     - Hold, base
     - Setup, ECO
     - Hold, ECO
     - Clock skew at SS
   * - r4 (1b896aa, ECO e2)
     - +27.6 ps
     - +0.7 ps
     - +17.4 ps
     - +0.7 ps
     - 44.8 ps
   * - t4
     - +42.5 ps
     - +5.8 ps
     - -40.7 ps
     - +5.8 ps
     - 55.0 ps (fails)
   * - t5
     - +50.0 ps
     - +5.0 ps
     - +38.7 ps
     - +5.0 ps
     - 33.7 ps
   * - t6
     - +50.0 ps
     - +6.4 ps
     - +41.0 ps
     - +6.4 ps
     - 33.7 ps

Setup is at SS and hold at FF, both from sign-off's slack check, every mode. The
whole sign-off of the final commit is run r5 (base) and e3 (ECO).
