====================================================================
r24: release 1.4, make signoff from a clean checkout (44c6f59)
====================================================================

``make signoff SIGNOFF_JOBS=12 THREADS=8`` ran from a fresh clone of commit
44c6f59 with an empty build folder, each layout at eight threads, the two
partitions side by side. It took 2,602 s (43 minutes) from synthesis to the last
project check, timed around the make call, and ``make handoff`` then ran in the
same checkout and passed its pin table check. Every project check passed, the
slice's erratum run among them. The final DEF of every level equals that of trial
r23 (below) by checksum, and the predictor's equals release 1.3's (run r20).

.. code-block:: text

   SIGNOFF OPEN sf_bank (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed at every level on the figures that ``runs/signoff.csv`` took
from trial r23. The bank's ``mutants`` item is open as in release 1.3, with the
same survivors (25 of 30 caught, against 26). The slice's ``drc`` item is the
``tool:`` row of release 1.1, tried again with sign-off 1.6d: 5,942 markers of
M4.W.3, and ``make macro-pin-width-sf_slice`` passes. The slice's ``levels`` is open
because the bank's run is. Each level's check lines are in
``signoff_excerpts.rst``.

The change
==========

Release 1.4 mends three behaviours of release 1.3 in the RTL and lays the bank and
the slice out again, with the same outlines, pins, pin order, macro places, grids
and targets:

- Every answer that carries status bit 5 (a poisoned set) gives presence
  16'hFFFF, so that the grant rule never grants a READ_SHARED requester the line
  exclusive beside other holders (``sf_bank_update.sv``).
- Each set's RRPVs are written at their own half of the RRPV row at every way
  count, which only the six-way build showed (``sf_bank.sv``).
- A bank's victim room is counted free in the cycle in which its reservation
  returns, from a register loaded one cycle early through a 7-stage copy of each
  request's allocating flag, and the back-invalidation queue holds 24 entries, so
  READ_SHARED hits that change nothing run at one a cycle at a bank and two for the
  slice (``sf_slice_bank_port.sv``, ``sf_pkg.sv``).

The fourth, the ports' outputs in the first cycle of a reset, stays open as erratum
E3 (trial r22, ``r22_reset_gating_trial.rst``).

Trial r23
=========

With the gating of r22 taken back and the victim room made a register, synthesis of
the slice gave 25,620 cells and met the clock by its layout estimate with 2 ps to
spare; its worst path ran into the new room register. Laid out at eight threads
from commit 5b88b62 with the RTL files of 44c6f59, the slice's flow report gave
-1.02 ps of setup, on ``scan_en`` to the predictor's pin alone, which only the
layout times over one functional cycle, with register paths at +33.78 ps and hold
at +7.28 ps. Sign-off's record runs on that build (the partitions whole, the slice's
size, placement, routing, power, slack, constrained and exceptions checks) wrote
the figures committed at 44c6f59. The predictor's whole run there gave SIGNOFF
PASS. The bank's whole run failed its bench, coverage, mutants and gatesim items,
because that clone held release 1.3's benches, which expect presence 0 in a
poisoned set.

Figures
=======

.. list-table:: Release 1.3 (r20) against release 1.4 (r24), sign-off figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Level
     - r20
     - r24
   * - Synthesized cells
     - bank / predictor / top
     - 37,140 / 6,512 / 21,865
     - 36,706 / 6,512 / 25,620
   * - Cell area (um2)
     - bank / slice
     - 7,970.4 / 5,610.9
     - 7,816.7 / 6,579.8
   * - Setup slack (ps)
     - bank / predictor / slice
     - +54.3 / +91.5 / +16.1
     - +93.8 / +91.5 / +32.2
   * - Hold slack (ps)
     - bank / predictor / slice
     - +5.2 / +5.6 / +5.8
     - +7.7 / +5.6 / +6.4
   * - Power (mW)
     - bank / slice
     - 106.3 / 464.7
     - 105.4 / 463.1
   * - Wire length (um)
     - bank / slice
     - 606,446 / 358,897
     - 579,236 / 409,840
   * - Sustained lookups a cycle
     - slice bench, workload
     - 1.625
     - 1.633
   * - READ_SHARED hits a cycle, one bank / four banks
     - slice bench
     - 0.889 / 1.199
     - 1.000 / 2.000
   * - M4.W.3 markers (``tool:`` row)
     - slice
     - 6,170
     - 5,942

Flat timing found no miss. The worst port against the mesh stop's window is an
output, ``req1_ready`` from ``u_port1.crowded_q[1]``, with +5.13 ps of setup at the
window's early end at SS; the worst input has +11.02 ps at its late end. The bank's
clock has a mean of 280.4 ps at SS (265.3 to 302.9 ps, skew 37.5 ps) and 172.6 ps at
FF, and the predictor's sinks sit 7.2 ps and 6.0 ps from it. ``make
scan-enable-timing`` passed at every level. The slice's final congestion report
counts 2 tracks over capacity (3 in r20); the partitions have none.

What was not run or stays open
==============================

- The bank is not signed off, on the mutants item alone, as in release 1.3.
- The slice is not signed off: its drc ``tool:`` row, and its ``levels`` item
  behind the bank.
- Erratum E3: the five port outputs keep their registered values in the first
  cycle in which ``rst_n`` is low (``make errata-sf_slice`` passes only while the
  ``reset_edge`` run fails there).
- The third review's T2, a READ_UNIQUE miss in a poisoned set that also snoops its
  own requester, is left as it was.
- The six-way build was run in the bank's benches only. The slice bench's existing
  single-bank miss check, built at six ways outside CI, ran at 0.435 lookups a
  cycle against its 0.5, and the soft error bench cannot be built at six ways,
  since it names the 16 ways' macros.
