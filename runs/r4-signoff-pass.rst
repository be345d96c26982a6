r4: whole sign-off passes
=========================

Two things changed after run ``r3``. The bench gained six directed tests and three
port checks for the mutants that survived (26f514e), and one of the new tests,
``cache_burst``, failed on the RTL: when misses in one set of the translation cache
follow each other, the descriptor behind a miss had read its set before that miss's
fill was written, so it chose the same invalid way again (pages 0x10 and 0x110 both
went to way 0), and it could still hit a way that the fill had just replaced. The
fix (1b896aa) counts the last fill as a taken way in the victim choice and masks the
way it replaced. It is the one RTL change since the freeze, made for that failing
test. A trial layout of it met sign-off's slack check before this run was started.

``make signoff-base THREADS=10 SIGNOFF_ARGS=--record`` then ran in a fresh clone of
67f794b, rebuilt synthesis and the flow to GDS and ran the whole sign-off and the own
checks, in 104 minutes. The bench's larger C++ model took most of that: each
Verilator build of it runs for about 20 minutes on one core.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): rtl/dpe_tracker.v:103: 'queue == stale_queue1' inverted
           note: survivor 17 (all): rtl/dpe.v:87: a_init_done stuck at 1 in 'a_init_done & b_init_done'
           note: survivor 24 (all): rtl/dpe_fetch.v:277: u_fetch.page_cut7 stuck at 1
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS dpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r3 (3685356)
     - r4 (1b896aa)
   * - Setup WNS, ``func`` SS
     - +11.8 ps
     - +27.6 ps (``u_sched.word[12].pointer[2]`` to ``u_fetch.queue4[0]``)
   * - Hold WNS, FF
     - +1.4 ps
     - +0.7 ps (a scan input of the tracker)
   * - Hold at the completion port, SS
     - +3.2 ps
     - +11.2 ps
   * - Mutants, all modules / control
     - 20 of 30 / 15 of 20
     - 27 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 97.6% / 96.1%
     - 98.2% / 96.9%
   * - Cells synthesized / routed
     - 74,891 / 91,852
     - 74,809 / 91,397
   * - Utilization of the free area
     - 54.1%
     - 54.1% (13,641 um2)
   * - Static IR drop, VDD / VSS (estimate)
     - 2.18% / 2.28%
     - 2.17% / 2.27%

The three surviving mutants: 17 and 24 change nothing at the ports by reading (both
initialization walks end on the same edge; the slot bit that 24 feeds only matters on
a window miss, where the next page's slot is protected anyway), and 4 delays an
Invalidation Completion behind a read of an unaffected queue, which the interface
neither allows nor forbids. None of them was proved equivalent by the check itself.

The own checks, on the same layout:

.. code-block:: text

   mode corner    clock      sinks  ins min  ins max   skew   slew  limit
   func SS        clk        18256    316.3    407.1   44.8  106.7   none
   func FF        clk        18256    158.4    213.3   31.0   67.0   none
   func SS        ring_clk     285    288.8    333.2    6.3   88.5   none
   clock_check: pass
   vt_share: SLVT 5.4 % of 91397 cells, limit 28 %: pass
   scan_shift: 18526 of 18526 scan flops on 16 chains, 0 bits wrong
   RESET X PASS
   PASS  db_to_req_cycles     8 cycles (bound 9)
   PASS  cpl_to_desc_cycles   7 cycles (bound 7)
   PASS  utilization    54.1% = 13641 um2 of cells / 25193 um2 free

The hold margin of +0.7 ps at FF is thin; it sits on a scan input, which the hold
repair pads like any other path. The landing checks passed on 67f794b in a clean
clone with an empty HOME (6 passed, 0 failed), in 91 minutes on a machine shared
with this run, 86 of them in the sign-off steps that build the bench.
