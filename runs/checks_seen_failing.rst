=============================
Checks seen failing on purpose
=============================

Each check that the project writes was run once on a bad input, and failed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - Floorplan and scan check (``make checks-sf_pred``)
     - a copy of the placed predictor with ``scan_in[0]`` moved off the west edge
       and one scan input connection deleted
     - exit 1: "off the west edge: scan_in[0]", 3 chains found instead of 4, 177
       flops on no chain
   * - Protocol model (``make model``)
     - write queue depth 2
     - the run fails with a queue overflow
   * - Model counterexamples (``make -C model/murphi counterexamples``)
     - empty case files
     - fails: the traces differ from their committed cases
   * - Predictor bench
     - a window that ignores blocked cycles, no drops expected, a queue depth of 3
     - each fails
   * - Bank bench
     - the write-queue stage shift of B5 broken in the RTL
     - every run tried fails
   * - Flat timing (``make flat-timing``), 800 ps period
     - a copy of the constraints with the slice's period at 800 ps, given as
       ``FLAT_CONSTRAINTS``, in ``func`` at the slow corner
     - exit 2: flat setup WNS -80.36 ps inside every bank, -63.85 ps at the inputs,
       and every mesh stop setup check negative
   * - Flat timing, wrong parasitics
     - the predictor's SPEF given for the bank (``FLAT_SPEF_sf_bank_slow``)
     - the flat session stops with an error on a net that leaves ``u_bank0``, and
       the bank alone reports 40,449 loaded nets without parasitics, which fails
       the table
   * - Flat timing table
     - one added report line that matches no pattern, and a pending row whose
       figure differs from the run's
     - exit 1: "unparsed line", and the changed row is counted as a miss
