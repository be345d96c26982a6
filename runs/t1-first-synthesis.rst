t1: first synthesis
===================

The first synthesis of the whole RTL, at full size with 40 read tags, ran on the
working tree just before commit 30c549d (the control units were committed in that
commit without further change to their logic). Synthesis was at the slow corner
with all three thresholds, registers kept by name and the clock gates kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 75,516
   * - Registers
     - 18,848
   * - Area
     - 27,848 um2, of which 16,786 um2 macros (Liberty areas)
   * - Slack by the synthesis estimate
     - 0 ps
   * - SLVT share
     - 6.3%

The worst estimated path ran from the core reset synchronizer to ``db_ready``.
The clock tree's depth was then counted against every output, and a zero clock
latency in the synthesis script cured that.

The count is 51% above the planned 50,000 cells. Registers are a quarter of the
cells, and most of them are in three tables: the staging block table (64 blocks,
each with a 52-bit ring page), the tracker (40 tags with a 52-bit page) and the
invalidation queue (32 requests). The pages are stored whole so that an
invalidation can compare its range against every read and block in one cycle,
as the plan asks. We therefore set ``TRACKER_DEPTH`` to 36, the lowest value that
the throughput budget allows (commit 2e8a4ba). The design is neither padded nor
cut further. A later synthesis of the committed RTL at 36 tags gave 73,315 cells
and 17,983 registers.
