q2: release run of the four revisions, release 1.5
==================================================

The layouts of q1 (commit 3cfde66 for the RTL, the flow of 56a4b88; ``make
signoff-layouts`` found every stage up to date) were signed off with the release
bars by ``make signoff-run-REVISION SIGNOFF_ARGS=--release`` (``-j 4``, two at a
time), and each revision's proofs and own checks then ran as ``make
signoff-checks-REVISION``. The whole runs of ``dpe`` and ``dpe-1100`` had to
be made three times:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Verdict
     - Cause
   * - q2a
     - ``dpe``, ``dpe-1100`` (19:58 to 21:13)
     - SIGNOFF FAIL, 28 passed
     - Faults ``stop_at_head`` and ``stop_gap`` not caught; record: the audit
       figures were release 1.4's
   * - q2b
     - ``dpe``, ``dpe-1100`` (21:29 to 22:50)
     - SIGNOFF FAIL, 29 passed each
     - ``dpe``: routing check ERROR, a tile router of 8.1 GB ended by the
       out-of-memory killer while four audit record runs shared the machine;
       ``dpe-1100``: record, its audit figures were recorded about 10 minutes after
       the check had read them
   * - q2
     - ``dpe-eco`` (22:49 to 23:49)
     - SIGNOFF PASS, 30 checks, frozen 5 of 5, record 19 of 19
     - \-
   * - q2c
     - ``dpe-1100`` (22:41 to 23:56)
     - SIGNOFF PASS, 30 checks, 13 of 13 faults, record 19 of 19
     - \-
   * - q2c
     - ``dpe`` (23:49 to 01:06)
     - SIGNOFF PASS, 30 checks, 33 of 33 faults, record 19 of 19
     - \-
   * - q2
     - ``dpe-1100-spare`` (23:50 to 00:58)
     - SIGNOFF PASS, 30 checks, 13 of 13 faults, record 19 of 19
     - \-

In q2a the two faults of release 1.4 that move the error stop were masked by the
new wait for error reports: no read commits while any report waits in staging, so
a stop taken late or a block freed early no longer let a read through. Each fault
now also takes that wait away (56a4b88), and both are caught again (13 of 13 faults
on ``dpe-1100`` in a faults-only run, then in q2b). The record failed on the
endpoint count of the timing audit, which q1 had left out of its record runs:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 4216, recorded as 4206 (within 0.02)

In q2b every check of ``dpe`` passed but routing, whose design-rule routing of one
tile was killed (``openroad exited with -9``); in q2a the same layout had passed
routing 5 of 5. The machine then held two sign-off runs, four audit record runs and
the own clock checks of the spare layout, about 41 GB of 47 GB. Later runs kept to
two sign-off runs in their heavy checks (the last two started while ``dpe-1100``
was in its faults check) and at most three audit record runs, which were made the
first for the killer to end.

From the ``dpe-1100`` run (lines shortened):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD  2.4263 % (at most 3) ... drop/VSS  2.532 % (at most 3)
   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught
           survivors 17, 27, 28 (all), 100, 108 (control)
   PASS  coverage     3 of 3 items passed
           lines 98.091 %, branches 97.125 %
   PASS  faults       13 of 13 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dpe-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``dpe-1100-spare`` gave +33.4 / +12.3 ps, 2.4249 % and 2.5309 % of IR drop, and
the same coverage and mutants; ``dpe-eco`` gave +25.8 / +6.0 ps, 2.212 % and 2.3089 % of IR drop, and its frozen
check 5 of 5; ``dpe`` gave +38.4 / +6.0 ps, the same IR drop, 98.329 % of lines and
97.284 % of branches covered, the same mutants and 33 of 33 faults (q2c, as in
q2b).
Mutant 108 is the one that was 107 in release 1.4 (the context engine's error term
in the stop that fetch sees).

The proofs and own checks of ``dpe`` (the latency check also on the bench logs of
q2c), ``dpe-eco`` and
``dpe-1100`` pass but the clock checks (skew 51.8 ps on ``dpe`` and ``dpe-eco``,
45.9 ps on ``dpe-1100``), which ``signoff/pending`` lists. The ECO count is 0
instances added, removed, moved or resized. Those of ``dpe-1100-spare`` pass but
the clock check (48.9 ps) and the utilization (58.3%), with 188 dead spares set
aside by the scan checks and a fabric report of 94 groups and a reach of 14.6 um. Both grade layouts were proved EQUIVALENT to the
RTL by the equivalence checker.

The landing checks passed 7 of 7 in 13 min 29 s on a clean clone of 56a4b88, the
last commit that changes code or flow, with an empty ``HOME`` and the record runs
of q1 beside them.


Not run in q2: a clean-checkout rebuild of the layouts (q1 built them in this
checkout, from committed files) and one whole ``make signoff`` command; the runs
were made one revision at a time, as the table shows, so that a failed run could be
repeated alone. ``make views`` then wrote the hand-off views of the four signed-off
layouts (LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode, GDS).
