g3: release run of all five revisions, release 1.2
===================================================

In a clean clone of 75ed453 with the locked limits beside it, ``make -k signoff
THREADS=6 SIGNOFF_ARGS=--release`` rebuilt the five layouts from the RTL, ran the
sign-off command with the release bars on each configuration, and ran every
revision's proofs and own checks. 75ed453 holds the grade's record (g2); later
commits change only documents, run records and pictures.

The layouts took 16 minutes. Every final DEF came out as before: ``8a7a44f3``
(``dpe``), ``0c90fa56`` (``dpe-eco``), ``4be7d851`` (``dpe-fix``), ``4b8784ea``
(``dpe-eco-fix``), which are the DEFs of releases 1.0 and 1.1, and ``5c53bec5``
(``dpe-1100``), the layout of g1 and g2.

Memory set how the runs were placed. One sign-off alone at ``-j 7`` (g2) peaked at
25.7 GB of the machine's 47 GB, while extracting and timing every corner, and then
held 12 to 20 GB through its 50-minute single-threaded timing audit. So make runs
the four 1.0 and 1.1 sign-offs two at a time at ``-j 4``, and then the grade's at
``THREADS`` beside the own checks of the first four. Two runs whose extraction
overlapped took the machine to 44.2 GB at 12:18, the highest point of the run, so
two at a time is the most that fits, and only at reduced threads.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (start to end)
     - Verdict
     - Setup at SS / hold at FF
   * - ``dpe``
     - 10:55 to 12:12, ``-j 4``
     - SIGNOFF PASS, 30 checks, 20 of 20 faults, record 19 of 19
     - +50.0 / +6.4 ps
   * - ``dpe-eco``
     - 10:55 to 12:03, ``-j 4``
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - +41.0 / +6.4 ps
   * - ``dpe-fix``
     - 12:03 to 13:05, ``-j 4``
     - SIGNOFF PASS, 31 checks, 2 of 2 faults, record 19 of 19
     - +49.9 / +6.3 ps
   * - ``dpe-eco-fix``
     - 12:12 to 13:13, ``-j 4``
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - +41.5 / +6.3 ps
   * - ``dpe-1100``
     - 13:13 to 14:11, ``-j 6``
     - SIGNOFF PASS, 30 checks, 2 of 2 faults, record 19 of 19
     - +25.9 / +7.4 ps

.. code-block:: text

   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: every revision in 216 min, status 0

After each sign-off, the proofs and own checks passed: the clock check (``clk`` skew 33.7 ps and
latest insertion 396.4 ps at SS on the 1.0 and 1.1 trees, 30.6 ps and 398.5 ps on
the grade's against its 45 and 454 ps), the SLVT share (5.7%, and 8.9% on the
grade), scan shift through all 16 chains, the four-state reset check, the latency
bounds (8 and 7 cycles), the floorplan check, the instance count of the ECOs (0
for ``dpe-eco``, 73 for each 1.1 revision) and the equivalence checker on the three
layouts of the patched RTL (EQUIVALENT each).

make exited 0 after 3 h 36 min (12,987 s). The release run of 1.1 had done four
revisions one after another in 3 h 47 min; this one did five in less, with the
sign-offs two at a time. The landing checks ran in a clean
clone of 5a65f0f with an empty ``HOME`` during the second pair of sign-offs: 8 of
8 passed in 14 min 26 s (the lock, design, bench, coverage and mutants of the base
in 450 s, the bench of 1.1 in 33 s and of the grade in 49 s, the flow through
global placement in 67 s, the equivalence proof in 24 s, early sign-off in 230 s,
the floorplan check in 9 s).
