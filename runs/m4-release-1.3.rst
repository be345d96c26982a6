m4: release run of all seven revisions, release 1.3
===================================================

In a clean clone of b245227 with the locked limits beside it, ``make -k signoff
THREADS=6 SIGNOFF_ARGS=--release`` rebuilt the seven layouts from the RTL, ran the
sign-off command with the release bars on each configuration, and ran every
revision's proofs and own checks. Nothing else ran on the machine. b245227 holds
the layouts of s2 and m3; later commits change only documents and run records.

The layouts took 27 minutes (20:12 to 20:39). Every final DEF came out as on
record: ``8a7a44f3`` (``dpe``), ``0c90fa56`` (``dpe-eco``), ``4be7d851``
(``dpe-fix``), ``4b8784ea`` (``dpe-eco-fix``) and ``5c53bec5`` (``dpe-1100``), the
DEFs of releases 1.0 to 1.2, then ``86f4ff74`` (``dpe-1100-spare``, s2) and
``208232dd`` (``dpe-1100-metal``, m3).

make ran the six first sign-offs two at a time at ``-j 4``, a new one starting as
soon as one ended, and then the metal revision's at ``-j 6`` beside the proofs and
own checks of the first six. The machine's memory in use, sampled every 30 s,
peaked at 41.7 GiB of 47 GiB at 22:17, while ``dpe-fix`` and ``dpe-eco-fix``
were both extracting and timing their corners. The largest single process held
15.6 GB.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (start to end)
     - Verdict
     - Setup at SS / hold at FF
   * - ``dpe``
     - 20:42 to 21:56, ``-j 4``
     - SIGNOFF PASS, 30 checks, 20 of 20 faults, record 19 of 19
     - +50.0 / +6.4 ps
   * - ``dpe-eco``
     - 20:42 to 21:48, ``-j 4``
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - +41.0 / +6.4 ps
   * - ``dpe-fix``
     - 21:48 to 23:04, ``-j 4``
     - SIGNOFF PASS, 31 checks, 2 of 2 faults, record 19 of 19
     - +49.9 / +6.3 ps
   * - ``dpe-eco-fix``
     - 21:56 to 23:06, ``-j 4``
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - +41.5 / +6.3 ps
   * - ``dpe-1100``
     - 23:04 to 00:13, ``-j 4``
     - SIGNOFF PASS, 30 checks, 2 of 2 faults, record 19 of 19
     - +25.9 / +7.4 ps
   * - ``dpe-1100-spare``
     - 23:06 to 00:16, ``-j 4``
     - SIGNOFF PASS, 30 checks, 2 of 2 faults, record 19 of 19
     - +25.3 / +12.0 ps
   * - ``dpe-1100-metal``
     - 00:16 to 01:17, ``-j 6``
     - SIGNOFF PASS, 31 checks, 1 of 1 faults, frozen 4 of 4, record 19 of 19
     - +17.0 / +12.0 ps

.. code-block:: text

   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dpe-1100-spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dpe-1100-metal: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: every revision in 313 min, status 0

The record runs s2 and m3 had 29 and 30 checks; with the release bars the record
check joins them. Every figure that the record compares matched, so all
seven revisions signed off with the same slack as on record.

After each sign-off the proofs and own checks passed, the last ones at 01:26:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` skew / latest insertion at SS
     - SLVT share
     - Scan shift
     - Equivalence checker
   * - ``dpe``, ``dpe-eco``
     - 33.7 / 396.4 ps
     - 5.7%
     - 18,526 flops, 16 chains
     - \-
   * - ``dpe-fix``, ``dpe-eco-fix``
     - 33.8 / 396.4 ps
     - 5.7%
     - 18,526 flops, 16 chains
     - EQUIVALENT each
   * - ``dpe-1100``
     - 30.6 / 398.5 ps
     - 8.9%
     - 18,526 flops, 16 chains
     - EQUIVALENT
   * - ``dpe-1100-spare``
     - 41.4 / 412.9 ps
     - 7.8%
     - 18,526 flops, 188 dead spares set aside
     - EQUIVALENT
   * - ``dpe-1100-metal``
     - 41.5 / 413.1 ps
     - 7.8%
     - 18,534 flops, 180 dead spares set aside
     - EQUIVALENT

The four-state reset check and the latency bounds (8 and 7 cycles) passed on all
seven, and the floorplan check on each. The instance count gave 0 for
``dpe-eco`` and 73 for each 1.1 revision, the fabric report gave 94 groups of 24
cells with every row within 14.6 um of a group, and the mask list of the metal
revision named M2 to M7 and V1 to V6 with no base layer.

make exited 0 after 5 h 13 min 30 s (``signoff: every revision in 313 min``),
against the 5 h 30 min planned. The pairs of sign-offs took 66 to 76 minutes each,
and the metal revision's took 61 minutes at ``-j 6`` beside the own checks.
Nothing failed. The command found antenna, rebuilt and levels not applicable on
every revision (the kit has no antenna rules, no rebuilt view is listed, no macro
is a hardened block), frozen on the three revisions that freeze nothing, and
faults on the two I/O ECO revisions, which list none. The landing checks were not
run during this run, so that nothing shared the machine with it.
