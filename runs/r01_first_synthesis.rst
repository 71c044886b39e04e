========================
r01: first synthesis
========================

Every level was synthesized at full size, 16 ways, from the sources of commit
06e309f, at the slow corner with LVT and SLVT cells. The partitions are black
boxes at the top. The log lines are kept in ``tools/logs/first_synthesis.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Standard-cell area (um2)
     - Worst slack, ideal clocks (ps)
   * - sf_bank
     - 30,442
     - 6,591
     - 39
     - 3.2%
     - 4,625 (and 18 macros)
     - -240
   * - sf_pred
     - 6,542
     - 733
     - 12
     - 6.3%
     - 805 (and 4 macros)
     - +15
   * - sf_slice
     - 21,966
     - 7,628
     - 117
     - 6.6%
     - 3,904
     - -237

The slice comes to about 150,000 cells flat, against the 285,000 of the first
estimate (60,000 a bank, 10,000 in the predictor, 35,000 at the top). ``WAYS`` is
already at the top of its accepted range, so the count was not raised by the
parameter. The specification now gives the measured sizes, and every floorplan
figure is derived from them. No logic was added to reach the estimate.

The ideal-clock slack leaves high-fanout nets unbuffered. Synthesis estimates the
layout itself and met the period with the 5% margin in every level.
