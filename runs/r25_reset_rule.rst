====================================================================
r25: make signoff from a clean checkout (069e0d7), the reset rule
====================================================================

``make signoff THREADS=8`` ran from a fresh clone of commit 069e0d7 with an empty
build folder, each layout at eight threads, the two partitions side by side and the
slice's sign-off at eight jobs. It took about 3,000 s (50 minutes) from synthesis to
the last project check, timed from the start of the make call to the file that
holds its exit status. Every project check passed (exit status 0). ``make
handoff`` was not run: the layouts are those of run r24.

.. code-block:: text

   SIGNOFF OPEN sf_bank (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The change
==========

Commit 069e0d7 changes the documents, the slice bench and the erratum lists, and
no RTL, constraint or flow file. Release 1.4 listed the ports' outputs in the first
cycle in which ``rst_n`` is low as erratum E3, against an interface sentence that
asked for them to be low in that cycle too. That needs a path from the ``rst_n``
pin to the five output pins, which the port budgets leave no room for (trial r22,
``r22_reset_gating_trial.rst``). The documents now state the behaviour as the
rule: the edge that samples ``rst_n`` low clears the registers behind the five
outputs, so they are low from the second cycle, and a request that transfers at
the edge that ends the first is dropped with the requests in flight. The slice
bench's ``reset_edge`` run, which added only the first-cycle check to the resets
of the ``reset`` run, was removed with that check, and ``tb/errata`` lists no run
of any level, so ``make signoff`` no longer runs ``make errata-sf_slice``, which
fails on an empty list.

Result
======

- The final DEF of every level equals that of run r24 by SHA-256 (bank
  6734e39d..., predictor 5290d28d..., slice 4925cace...).
- Each level's sign-off figures line equals run r24's, field by field: slack,
  power, cells, area, wire length and the slice bench's figures (sustained 1.633,
  peak 2, latency 10 at each bank).
- The mutants tables of the bank and the slice equal run r24's in every row's
  number, draw, verdict and catching run: the bank's 25 of 30 caught against 26,
  the slice's item passes.
- The slice's drc ``tool:`` row, tried again with sign-off 1.6d, gives 5,942
  markers of M4.W.3, as in run r24, and ``make macro-pin-width-sf_slice`` passes.
- Equivalence, scan shift, four-state reset, clock at both corners, route,
  spare, layout compare, floorplan, flat timing, scan enable timing and the soft
  error bench on the bank's final netlist all passed.

What was not run or stays open
==============================

- ``make handoff`` and the models were not run.
- The bank is not signed off, on the mutants item alone; the slice is not signed
  off, on its drc ``tool:`` row and its ``levels`` item behind the bank.
- The third review's T2 is left as it was.
