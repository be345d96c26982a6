p1: layouts of the mended RTL, and their record
===============================================

**p1** lays out all four revisions of release 1.4 from ``rtl/``, which now holds
the changes of releases 1.1 and 1.3 and the mends of the port faults (the design
review, R33 to R40), and renews their record in ``runs/signoff.csv``. The stage
scripts and settings are those of release 1.3, with one placement step added on
the way. Synthesis of the released RTL (e8856d0) gave 79,528 cells at 1.0 ns and
79,485 at 909 ps, against 75,016 and 75,003 in release 1.3: the report bits of
the staging blocks and their selection, the stop compare of the walk, the pick's
pointer registers and the 33rd entry of the invalidation queue.

The layouts were judged at the repair stage, from the layout tool's own timing on
extracted wires (worst setup at SS, ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL, flow
     - ``dpe``
     - ``dpe-1100``
     - ``dpe-1100-spare``
   * - 1
     - 643569f, the first mends
     - +10.3 (the pick into ``u_fetch.queue4``)
     - +29.6 (``u_req_arb.np_out``)
     - +5.9 (``desc_ready`` into the head gate's enable)
   * - 2
     - e3e0fec, the pick's first bit and upper bit in parallel
     - +34.6 (``u_sched.word[15].upper_bit``)
     - +43.5 (``u_sched.word[13].upper_bit``)
     - -18.0 (the head gate's enable, not repaired)
   * - 3
     - e3e0fec, clock gates placed at their ports (fcfffb2)
     - +46.5 (the pick)
     - not run
     - +30.0 (a context bank's address)
   * - 4
     - 9979828, error reports held through a hold
     - +40.2 (the pick)
     - +38.5 (the pick)
     - +26.0 (``u_staging.output_row[1].end_index``)
   * - 5 (released)
     - e8856d0, the queue's head a defined select
     - +13.6 (the pick)
     - +18.1 (the pick)
     - +19.2 (``u_req_arb.np_out[30]``)

The first layout of ``dpe`` lost 40 ps on the pick against release 1.3 (+50 ps at
sign-off), because each word chose between its bits above the pointer and all of
its bits before finding the lowest, which put a 32-bit OR in series with the
prefix OR. Computing both lowest bits and choosing after, as release 1.3 did, with
a registered bit in each word for the winner's queues above it, brought it back.

The second layout of the spare revision missed by 18 ps on ``desc_ready`` into
the enable of ``u_desc_out``'s head gate, which the repair could not mend:

.. code-block:: text

   u_xlate.r_descriptor[10]/CLK, the port budgets' reference    428.7
   input external delay                                       + 400.0
   desc_ready, input buffer, four repair inverters, OR2       + 115.3   arrival 944.0
   u_desc_out.u_head_gate.u_cell/CLK                            135.3
   period 909.0, uncertainty -30.0, setup -68.0                         required 946.2

A clock gate hangs near the root, about 300 ps ahead of the mean register
arrival that the budgets count from, and placement, with ideal clocks, had put the
gate at (115, 59) um and its OR at (98, 97) um beside the ``desc_valid``
register, 100 um from the ``desc_ready`` pin at (0, 22) um. The grade without
spares had the same structure with 47 ps more room (a lower mean arrival and a
shorter buffer chain). After global placement, every clock gate whose enable an
input port reaches within two logic levels now moves next to that port with the
cells on the path. That moved the head gate and the completion port's gate in
every revision, and the spare layout went to +30.0 ps with the head gate out of
the ten worst paths.

The fourth layout follows the RTL change for the error reports that the new test
``error_program`` found (R40). The landing checks on it ended the equivalence
proof of the placed base INCONCLUSIVE after 1,063 s ("no relation between the
registers was found"), where release 1.3 proved in about 25 s. The 33-entry
invalidation queue was read with a 6-bit pointer, so pointer values 33 to 63
read past the array, which synthesis may implement in any way (gatesyn SV-276).
The synthesized netlist of that RTL against its reference was also INCONCLUSIVE
(480 s), and the same with the head read by a defined 33-way select was
EQUIVALENT in 24 s. The fifth layout is of that RTL; the placed base then proved
EQUIVALENT in 20 s. A change of a few cells moved the worst setup of ``dpe`` from
+40.2 to +13.6 ps at the repair stage, still above the +10 ps that the repair aims
at.

The record runs (``signoff run CONFIG --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions``, two at a
time at ``-j 4``) renewed the figures that the release run compares:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS / hold at FF
     - Cells (synthesis)
     - Cell area
     - Wire length
     - Power at TT
   * - ``dpe``
     - +24.1 / +6.8 ps
     - 79,513
     - 14,128 um\ :sup:`2`
     - 970,630 um
     - 140.8 mW
   * - ``dpe-eco``
     - +24.1 / +6.7 ps
     - 79,513
     - 14,128 um\ :sup:`2`
     - 974,796 um
     - 140.9 mW
   * - ``dpe-1100``
     - +27.3 / +6.5 ps
     - 79,470
     - 14,183 um\ :sup:`2`
     - 979,485 um
     - 154.9 mW
   * - ``dpe-1100-spare``
     - +25.3 / +11.6 ps
     - 79,470
     - 14,599 um\ :sup:`2`
     - 997,792 um
     - 155.1 mW

The base pair ran with the landing checks beside it and took about an hour, most of
it in the single-threaded timing audits of the sdc, constrained and exceptions
checks. To save time the grade's pair was started beside those audits, and with
four sign-off runs side by side the machine ran out of memory: the kernel killed
the routing check's router of ``dpe-1100`` (8.5 GB). The grade's record was then
taken in two runs each: ``size,placement,routing,power,slack`` at ``-j 2``, then
``sdc,constrained,exceptions`` at ``-j 1``. The bench figures of the grade were
left as recorded, since its bench and workload are unchanged (1.0000 descriptors a
cycle, 8 and 7 cycles of latency). The audit runs showed why they were needed:
the excepted endpoints went from 4,038 to 4,206, 4% more, which the release run's
record check would have failed at its 2%.


The sign-off's mutants check (``make ci-function``) decided three bench changes on
the way. On ef1dd93's bench it caught 25 of 30 mutants over all modules (83.3%,
at least 85 needed): 24 (a purge not dropping a waiting error report), 26 and 28
(the pick's above-pointer compare and its upper mask in one word) survived, with
90 (err_ready inverted) among the control survivors. error_burst and
error_program caught 90 and, hand-applied on every entry, the kind of 24, but the
check's 24 hits block entry 10 alone and survived again (25 of 30). pick_order and
error_program_entries then caught 24 and 26 at any entry or word: 27 of 30 and 18
of 20 in p2, with 28 left as redundant logic (see the integration notes).
