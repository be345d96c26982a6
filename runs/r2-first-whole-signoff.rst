r2: first whole sign-off
========================

The flow ran from synthesis to GDS on commit 86fa63b (the three-row staging output
queue), 8 threads, and the whole ``signoff run signoff/dpe.toml`` (6 cores) ran on
the result, in both modes at SS, TT and FF. Lines from its log:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": ats_addr[0], ...
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        30 of 36 items passed
           fail hold/func/FF: -0.007593 ns (at least 0), cpl_data[22] to u_cpl_intake.port_data[22]$_DFF_P_/D; 14 of 38824 endpoints miss
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of dpe_tb does not pass on the RTL as Yosys reads it
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dpe: run once with --record, and commit it
   SIGNOFF FAIL dpe (not signed off): 25 passed; failed: mutants, structure, slack, record

Setup slack on ``clk`` at SS was +39.2 ps, and ``ring_clk`` had +1,381 ps. Paths
that touch the SRAMs are estimates, because their timing views are typical only.
Power and IR drop are estimates too, since the macros' power is the specification's
figure per macro.

The own clock check, measuring from a written SPEF since commit 5e14720, then
read on the same layout:

.. code-block:: text

   mode corner    clock      sinks  ins min  ins max   skew
   func SS        clk        18256    302.1    395.1   43.4
   func FF        clk        18256    158.3    207.3   25.8
   shift SS       clk        18256    302.1    395.1   43.4
   func SS        ring_clk     285    248.2    293.4   13.2
   clock_check: pass

So the 55.4 ps of ``r1`` does not recur on this layout. The run took 98 minutes on 6 cores. Its failures and what followed:

* structure: ``ats_addr[11:0]`` is unread, because translations and Invalidate
  Requests name 4 KB pages. The configuration now allows those twelve bits with
  that reason (commit 67fc5c4).
* slack: hold misses of up to 7.6 ps on input-port paths into the completion
  port register, at every corner and in both modes. The inputs have a minimum
  delay of zero and the hold uncertainty is 8 ps, and the hold repair leaves those
  paths just short. This stays open in ``signoff/pending``.
* mutants: the mutant harness runs the bench on the RTL as Yosys reads it, where
  a write of the consumed-index queue at a position set by its pointer came out as
  a shift by a negative amount and lost updates. The entries are now written at
  constant positions (commit 2942a09). The landing checks then drew 30 mutants and
  caught 20, which is below the bar and stays open in ``signoff/pending``.

* record: no run has been recorded in ``runs/signoff.csv`` yet, because the
  figures were still moving. The next whole run on a frozen RTL is to be made with
  ``--record``. This stays open in ``signoff/pending``.
