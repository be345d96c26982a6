r3: whole sign-off from a clean checkout
========================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
365840a, the frozen RTL of 3685356 with the input-port hold margin of 3acdf46. It
rebuilt synthesis, the flow to GDS, the whole ``signoff run signoff/dpe.toml`` in both
modes at SS, TT and FF, and the own checks, in 77 minutes. The routed DEF is
byte-identical to the one that the same flow wrote in the working build with 8
threads. Lines from the log:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row dpe:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dpe (not signed off): 27 passed; failed: record; open: mutants

Record failed only on its own pending row, which this run made stale by writing
``runs/signoff.csv``. The row was then removed and the file committed, so the
mutants are the one open item of the base revision.

Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - r2 (86fa63b)
     - r3 (3685356, 3acdf46 flow)
   * - Setup WNS, ``func`` SS
     - +39.2 ps
     - +11.8 ps (``u_sched.word[12].pointer[3]`` to ``u_fetch.queue4[1]``)
   * - Hold WNS, FF
     - -7.6 ps (``cpl_data[22]`` into the completion port register)
     - +1.4 ps (a scan input inside the tracker)
   * - Hold at the completion port, SS
     - -7.2 ps
     - +3.2 ps (``cpl_data[128]``)
   * - Hold buffers added in the routing stage
     - 4,341 + 13 + 44
     - 4,459 + 34 + 38

The hold fix of 3acdf46 repaired the input ports against a minimum input delay
12 ps below the constraint's, because the mean clock arrival that the budgets
count from moved by about 8 ps between global-route estimates and the extracted
layout. It added 118 buffers. Setup fell from +39.2 to +11.8 ps on the one-cycle
round-robin pick, the plan's known risk. The placement is not r2's, because the RTL
changed in between (one-hot row pointers in staging), and routed setup has moved
by tens of ps between layouts of the same RTL before (run t3). The margin is thin
but positive at every corner and mode.

Layout and own checks
---------------------

Die 310.28 x 206.82 um with the northeast notch 155.14 x 103.41 um, so the box is
64,173 um2 (sign-off's ``die_area_um2``) and the L 48,130 um2. Cells take 13,637 um2,
54.1% of the free area, in 91,852 standard cells (74,717 synthesized cells in
sign-off's count, buffers and ties aside). Global routing left 415 gcell edges over
their adjusted capacity by 436 tracks, all with free tracks, and detailed routing
ended with no marker. Static IR drop is 2.18% on VDD and 2.28% on VSS, both estimates
on the specified macro power.

.. code-block:: text

   mode corner    clock      sinks  ins min  ins max   skew   slew  limit
   func SS        clk        18256    302.8    394.9   43.9   96.6   none
   func FF        clk        18256    158.4    206.4   24.7   68.9   none
   func SS        ring_clk     285    249.8    292.4   10.4   57.2   none
   clock_check: pass
   vt_share: SLVT 5.2 % of 91852 cells, limit 28 %: pass
   scan_shift: 18526 of 18526 scan flops on 16 chains, 0 bits wrong
   400 samples of 8 control outputs, 0 unknown
   RESET X PASS
   PASS  db_to_req_cycles     8 cycles (bound 9)
   PASS  cpl_to_desc_cycles   7 cycles (bound 7)
   PASS  utilization    54.1% = 13637 um2 of cells / 25193 um2 free

Open after this run: the mutants (20 of 30 caught, bar 85%). The constraints limit
no clock slew, so the clock check reports slew without a limit.
