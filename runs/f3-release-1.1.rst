f3 to f10: record and release runs of release 1.1
=================================================

Runs ``f3`` and ``f4`` are the record runs of the two new revisions, ``make
signoff-fix`` and ``make signoff-eco-fix`` with ``SIGNOFF_ARGS=--record`` and
``THREADS=14``, on the layouts that the flow rebuilt from commit 01fd082 (ECO
stage of 479d1d1, bench patch of ca8ac3d). Each wrote its rows of
``runs/signoff.csv`` and then ran the proof of its layout against the patched RTL
and the own checks.

Runs ``f5`` and ``f6`` are the release runs, from a clean checkout of 0bc874c (the
records' commit) with the locked limits beside it: ``make -k signoff-fix
signoff-eco-fix THREADS=14 SIGNOFF_ARGS=--release``. The checkout rebuilt the 1.0
base and I/O ECO from the RTL, then the patched copy, its synthesis and both
functional ECOs, and the four final DEFs had the MD5s of the runs above
(``8a7a44f3``, ``0c90fa56``, ``4be7d851``, ``4b8784ea``), the third clean rebuild
to give them. Both gave SIGNOFF PASS with the release bars, every own check and both
equivalence proofs passed, and make ended with 0 after 126 minutes:

.. code-block:: text

   SIGNOFF PASS dpe-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s

Both records passed every check that applies (30 for ``dpe-fix``, 29 for
``dpe-eco-fix``, whose configuration plants no faults), with the margin goals met. The
``[frozen]`` check passed with the 19 removed cells listed, and nothing else of the
1.0 layout moved. The faults check planted the two faults of release 1.1 in copies
of ``dpe-fix``, and the bench failed on both.

.. code-block:: text

   SIGNOFF PASS dpe-fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS dpe-eco-fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   eco_count: 73 instances added, removed, moved or resized, limit 2000; 0 macros or taps moved or removed: pass
   400 samples of 20 control outputs, 0 unknown
   PASS  db_to_req_cycles     8 cycles (bound 9), worst of 2 in build/signoff_fix/bench/run.test=workload.log
   PASS  cpl_to_desc_cycles   7 cycles (bound 7), worst of 2 in build/signoff_fix/bench/run.test=workload.log

The four-state reset simulation now also watches ``req_kind``, ``req_tag`` and
``invc_itag`` on the 1.1 netlists (20 outputs, against 8 for 1.0), and none of them
was unknown after the reset. The workload run printed ``FIGURE
descriptors_per_cycle 1.0000`` on the RTL and on each final netlist from three
random starts and from all ones (the sign-off's gate-level runs).

.. list-table:: Before and after, at SS (setup) and FF (hold)
   :header-rows: 1

   * - Figure
     - ``r5`` (``dpe``)
     - ``f3`` (``dpe-fix``)
     - ``e3`` (``dpe-eco``)
     - ``f4`` (``dpe-eco-fix``)
   * - Setup slack
     - +50.0 ps
     - +49.9 ps
     - +41.0 ps
     - +41.5 ps
   * - Hold slack
     - +6.4 ps
     - +6.3 ps
     - +6.4 ps
     - +6.3 ps
   * - Cell area
     - 13,616.3 um2
     - 13,619.5 um2
     - 13,616.3 um2
     - 13,619.5 um2
   * - Wire length
     - 924,566 um
     - 926,000 um
     - 927,101 um
     - 928,535 um
   * - Power (workload run)
     - 140.98 mW
     - 140.98 mW
     - 140.98 mW
     - 140.98 mW
   * - Timed endpoints
     - 78,455
     - 78,457
     - 78,455
     - 78,457
   * - Mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 18 of 20
   * - Coverage (lines, branches)
     - 98.2%, 96.9%
     - 98.2%, 97.1%
     - 98.2%, 96.9%
     - 98.2%, 97.1%

The synthesis of the patched RTL has 74,360 cells against 75,016 for the frozen
RTL. That netlist serves only as the ECO's source and as the sign-off's
``files.synth``; the layouts keep the routed 1.0 logic with the patch, 91,381
standard cells.

``runs/layout_routed_fix.png`` (``make fix-picture``) shows the routed layout of
``dpe-fix``; the 73 changed cells are too few to tell it from the base's picture.

Release run of all four revisions
---------------------------------

Runs ``f7`` to ``f10`` are the release run of all four revisions, from a clean
checkout of ec41dbb with the locked limits beside it: ``make -k signoff THREADS=14
SIGNOFF_ARGS=--release``. That commit differs from 0bc874c only in documents, run
records and the make recipe of the layout pictures. The checkout rebuilt the four
layouts from the RTL with the same four DEF MD5s, the fourth clean rebuild to give
them. The sign-off command then gave SIGNOFF PASS with the release bars for
``dpe`` (``f7``), ``dpe-eco`` (``f8``), ``dpe-fix`` (``f9``) and ``dpe-eco-fix``
(``f10``) in turn, each with its record compared. Every own check passed after each
of them, and so did the equivalence proofs of the two 1.1 revisions. make ended with
0 after 3 h 47 min, of which the four sign-offs took 44 to 52 minutes each, most
of it in the single-threaded timing audit (``constrained``, ``clocks``, ``sdc``).
The record check found the figures of ``r5``, ``e3``, ``f3`` and ``f4`` again.

.. code-block:: text

   SIGNOFF PASS dpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS dpe-eco-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

The faults check caught all 20 faults of release 1.0 in ``f7`` and both faults of
release 1.1 in ``f9``. The own instance count gave 0 for ``dpe-eco`` and 73 for
each 1.1 revision, and the four-state reset, the scan shift, the clock check, the
SLVT share, the latency bounds and the floorplan check passed on all four layouts.

Not run in these runs: the landing checks (``.ci/run``), which ran in a clean clone
of their own (see the README).
