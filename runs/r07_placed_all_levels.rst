==================================
r07: every level placed, landing
==================================

Every level was synthesized and placed at full size from commit ac4dff4, with 2
threads, the partitions first and the top on their placed views. This is the run
behind the README's figures. Timing is at the slow corner in ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells placed
     - SLVT
     - WNS (ps)
     - TNS (ns)
     - Overflow
   * - sf_bank
     - 378.2 x 76.4
     - 33,047
     - 1.4%
     - +77.5
     - 0
     - 2,220
   * - sf_pred
     - 25.8 x 125.8
     - 6,812
     - 0.0%
     - +132.3
     - 0
     - 0
   * - sf_slice
     - 468.6 x 334.8
     - 24,815
     - 0.3%
     - +71.4
     - 0
     - not read

The bank's remaining overflow is 2.9% of its die, at most 115% of what detailed
routing can fill, near (197, 2) um. The slice bench figures of the same commit come
from CI's function checks: sustained 1.625 lookups a cycle, peak 2.0, latency 10
cycles at every bank.

Not run here: clock trees, routing, hold, the fast corner.
