p2: release run of the four revisions, release 1.4
==================================================

The layouts of p1 (commit e8856d0, final DEFs ``bf636226`` for ``dpe``,
``82daa1bc`` for ``dpe-eco``, ``8db9137e`` for ``dpe-1100`` and ``bfa689dc`` for
``dpe-1100-spare``; ``make signoff-layouts`` found every stage up to date) were
signed off with the release bars by ``make signoff-run-REVISION
SIGNOFF_ARGS=--release``, one revision's configuration each, and each revision's
proofs and own checks then ran as ``make signoff-checks-REVISION``. This is what
``make signoff`` runs, split so that the runs could overlap with the grade's last
record runs. The machine's memory in use, sampled every 30 s, reached its 47 GB
twice, and the out-of-memory killer ended the driver of a sign-off run each time:

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (start to end)
     - Verdict
     - Setup at SS / hold at FF
   * - ``dpe``
     - 13:34 to 15:11, ``-j 4``
     - SIGNOFF PASS, 30 checks, 30 of 30 faults, record 19 of 19
     - +24.1 / +6.8 ps
   * - ``dpe-eco``
     - 13:56, ``-j 3``: ended by the killer at 14:51 (with ``dpe``'s faults,
       ``dpe-1100`` and two audit runs beside it); again 15:11 to 16:15, ``-j 4``
     - SIGNOFF PASS, 30 checks, frozen 5 of 5, record 19 of 19
     - +24.1 / +6.7 ps
   * - ``dpe-1100``
     - 14:44 to 16:30, ``-j 3``
     - SIGNOFF PASS, 30 checks, 10 of 10 faults, record 19 of 19
     - +27.3 / +6.5 ps
   * - ``dpe-1100-spare``
     - 15:47, ``-j 3``: ended by the killer at 15:59, marked as the run to end
       first; again 16:30 to 17:28, ``-j 8``, alone
     - SIGNOFF PASS, 30 checks, 10 of 10 faults, record 19 of 19
     - +25.3 / +11.6 ps

From the ``dpe`` run (lines shortened):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD  2.1736 % (at most 3) ... drop/VSS  2.273 % (at most 3)
   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught
           survivors 17, 27, 28 (all), 100, 107 (control)
   PASS  coverage     3 of 3 items passed
           lines 98.298 %, branches 97.231 %
   PASS  faults       31 of 31 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``dpe-1100`` gave 2.3866 % and 2.4964 % of IR drop, 98.055 % of lines and 97.068 %
of branches covered and the same mutants; ``dpe-1100-spare`` 2.39 % and 2.49 %,
98.1 % and 97.1 %, and the same mutants.

The own checks (``make signoff-checks-REVISION``, for the spare layout the same
checks run by hand before its sign-off, with its latency check after it):

.. list-table::
   :header-rows: 1

   * - Check
     - ``dpe``
     - ``dpe-eco``
     - ``dpe-1100``
     - ``dpe-1100-spare``
   * - ``clk`` skew / latest insertion at SS
     - 36.6 / 402.7 ps, pass
     - 36.6 / 402.7 ps, pass
     - 46.3 / 413.5 ps, FAIL (45 ps)
     - 45.7 / 453.5 ps, FAIL (45 ps)
   * - SLVT share
     - 3.5%
     - 3.5%
     - 7.5%
     - 8.5%
   * - Utilization (floorplan check)
     - 56.1%
     - 56.1%
     - 56.3%
     - 57.9%, FAIL (57%)
   * - Scan shift, 16 chains; four-state reset
     - pass; pass
     - pass; pass
     - pass; pass
     - pass (188 dead spares set aside); pass
   * - Latency (8 / 7 cycles)
     - pass
     - pass
     - pass
     - pass
   * - Equivalence with the RTL; ECO count; fabric report
     - (sign-off); \-; \-
     - (sign-off); 0 instances; \-
     - EQUIVALENT; \-; \-
     - EQUIVALENT; \-; 94 groups, reach 14.6 um

The grade's skew misses are new: release 1.3 had 30.6 and 41.4 ps. The worst pairs
start at registers of ``u_desc_out`` (``skid_data[184]`` to
``u_qctx.engine_word[124]`` in ``dpe-1100``, ``head_data[47]`` to
``u_cpl_intake.port_data[41]`` in the spare layout), whose head gate, like the
completion port's gate, the placement step of p1 now moves next to its port. That
the move cost the skew is likely but was not shown by a layout without it. The
layouts were not changed again in this release; the misses stand in
``signoff/pending``.

Not run in p2: a clean-checkout rebuild of the layouts (p1 built them in this
checkout, from committed files), and a whole ``make signoff`` in one command.
The landing checks passed on a clean clone of 0ded10a, the last commit that changes
code (7 of 7 in 20 min 11 s with an empty ``HOME``, while the record runs shared
the machine).
