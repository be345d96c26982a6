u1: one make signoff from a clean checkout
==========================================

A clean clone of b88a9fe, with an empty ``build/``, a fresh ``HOME`` and the locked
limits beside it, ran ``make signoff SIGNOFF_ARGS=--release`` as one command from
14:18. It built synthesis, layout and GDS of ``dpe``, ``dpe-eco``, ``dpe-1100`` and
``dpe-1100-spare`` and the bench copy under ``build/bench/src`` (23 minutes), ran
the sign-off command with the release bars on the four configurations, two at a
time at ``-j 4``, and then each revision's proofs and own checks. The RTL and flow
are those of release 1.5. The bench has the new test ``walk_upper`` and the sign-off
has the new fault ``walk_address_7_bits``.

``make signoff`` now builds the bench copy with the layouts (4e6f77f). Without it,
every item that runs the bench (bench, coverage, gate-level simulation, power, IR
drop and the design's file list) failed on a clean checkout, since the sign-off runs
have no rule behind them.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off
     - Setup (SS) / hold (FF)
     - Faults
   * - ``dpe`` (14:41 to 16:49)
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - +38.4 / +6.0 ps
     - 34 of 34
   * - ``dpe-eco`` (14:41 to 16:34)
     - SIGNOFF PASS, 30 checks, frozen 5 of 5, record 19 of 19
     - +25.8 / +6.0 ps
     - \-
   * - ``dpe-1100`` (16:34 to 18:26)
     - SIGNOFF FAIL, 25 passed; clocks, sdc, constrained and exceptions cut off
       at 60 minutes, so the record's four audit figures were not measured
     - +27.6 / +7.2 ps
     - 14 of 14
   * - ``dpe-1100-spare`` (16:49 to between 18:40 and 18:53)
     - no verdict: the same four checks cut off at 60 minutes, then the run was
       ended by the out-of-memory killer in its faults check
     - slack check passed
     - not finished

Every figure of the record matched runs/signoff.csv, which q1 wrote from layouts
built on another machine: the rebuilt layouts give the same slack, wire length,
power and endpoint counts to the last digit. Coverage (98.329% of lines, 97.284% of
branches on ``dpe``) and the mutants (27 of 30 and 18 of 20, survivors 17, 27, 28,
100 and 108) are those of q2, so ``walk_upper`` kills none of the sign-off's own
mutants. From the ``dpe`` run:

.. code-block:: text

   PASS  faults       34 of 34 items passed, 1956 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the new fault's item:

.. code-block:: text

   walk_address_7_bits: caught by bench:run/test=inval,unaffected,unaffected_held,
     window_kept,walk_fill,walk_upper: BENCH FAIL cycle 161563 (161563000) test
     walk_upper: read at physical 0000000080359400 through the translation of IOVA
     page 00000000010bc000 cleared at cycle 161554

``walk_upper`` pairs queues 6 and 262, and 255 and 511, whose context addresses
differ only in the top bit. With that bit dropped from the walk's read address, the
walk of pair 131 compares the windows of pair 3, so the moved page of queue 262
stays in its window and is read after the Invalidate Request's take. The reverse
case, a clear of the upper pair when the lower queue's page moves, does not show:
the walk has already cleared the lower pair's window when it reaches the upper
address, so the second compare finds nothing. A copy of the test with the two moves
in the other order, run on the faulted RTL in the simulator, passed the lower
queue's move and failed the upper one's. The test keeps both moves, and only the
upper queue's move fails on this fault.

The timing audit is one single-threaded STA run over every endpoint. On ``dpe`` it
took 54 minutes (15:05 to 15:59) beside the ``dpe-eco`` run. Each grade audit ran
beside the other grade revision's run and was cut off at the command's time-out of
60 minutes (patience 3) with about three quarters of its endpoint table written
(5.45 MB of the 7.3 MB that ``dpe`` wrote):

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 6081 s
           error openroad had not finished after 60 minutes (patience = 3 triples
           every time-out); see build/signoff_1100/timing/func/SS/audit.log
   FAIL  record       14 of 15 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints,
           exceptions, max_delays_ns, timed_endpoints

The sign-off configurations now give every tool five times its own time-out
(7abb12e). At 18:30, while the spare run was in its faults check, the two grade
revisions were started again with that setting (u1b, ``-j 4`` each, beside u1). The
machine's memory went from 9 GB to all of its 47 GB within ten minutes, and the
out-of-memory killer ended the spare run of u1 (8.1 GB), whose fault runs went on
without it until they were stopped. Every other check of that run that had ended had
passed; its record check was not reached. Three sign-off runs at once do not fit on
this machine. u1b was stopped unfinished after 88 minutes, at gate-level simulation
and routing, before either audit had ended; it gives no verdict.

The proofs and own checks of u1 ran after the sign-off runs, as ``make signoff``
orders them. All pass but the clock checks (skew 51.8 ps on ``dpe`` and ``dpe-eco``,
45.9 ps on ``dpe-1100``, 48.9 ps on ``dpe-1100-spare``) and the spare layout's
utilization (58.3%), the figures of q2, which ``signoff/pending`` lists. Both grade
layouts were proved EQUIVALENT to the RTL, the ECO count is 0 instances, scan shift
passes through every chain, and both latency bounds hold (8 and 7 cycles) on the
bench logs of all four runs.

.. code-block:: text

   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dpe-1100 (not signed off): 25 passed; failed: clocks, sdc, constrained,
     exceptions, record; not applicable: frozen, antenna, rebuilt, levels
   signoff: every revision in 312 min, status 1

The landing checks passed 7 of 7 in 20 min 16 s on a separate clean clone of
b88a9fe with an empty ``HOME`` (signoff-function 711 s, early sign-off 343 s).

After u1, ``make layout-picture``, ``make picture-1100`` and ``make
picture-1100-spare`` in the same clone redrew ``runs/layout_routed.png``,
``runs/layout_routed_1100.png`` and ``runs/layout_routed_1100_spare.png``
byte for byte as committed from q1. Not run: ``make views``, which the run does not
make, and a whole sign-off of the grade revisions with the new time-outs.
