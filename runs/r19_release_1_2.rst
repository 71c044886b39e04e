====================================================================
r19: release 1.2, make signoff from a clean checkout (f606f96)
====================================================================

``make signoff SIGNOFF_JOBS=12 THREADS=4`` ran from a fresh clone of commit
f606f96 with an empty build folder, each layout at four threads, the two
partitions side by side. It took 5,403 s (90 minutes) from synthesis to the last project check,
timed around the make call. ``make handoff`` then ran in the same checkout.
Both partitions were signed off. The slice was not: its verdict is SIGNOFF
OPEN, on the one item listed in ``signoff/pending``, the drc rule M4.W.3, whose
reason starts with ``tool:``. That row was tried again with sign-off 1.6d, and
the rule still finds the same 6,170 markers at the slice. Every project check
passed, the checks of the metal change among them.

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The clone lay outside the folder that holds the locked limits, so ``lock`` had
nothing to compare there, as in run r17. Each level's check lines are in
``signoff_excerpts.rst``.

Run r18, the same ``make signoff`` on a clean clone of commit 90e8947, which
differs from f606f96 only in ``runs/signoff.csv``, was stopped during the slice's
sign-off. The bank's run failed one item, ``record``: its worst setup slack,
0.047441 ns on the changed corrected count, lay outside 2% of the period from
release 1.1's recorded 0.103666 ns. Every other item of the bank and the whole
run of the predictor passed, and so had 26 items of the slice when it was
stopped. ``signoff run --record --only slack`` on the same bank layout wrote the
new figure (commit f606f96).

The change
==========

The soft error bench showed the bank adding the number of erroneous ways of a
lookup to each error count, where the specification's error handling adds one
for each lookup and kind (runs ``two_ways`` and ``count_once``). The RTL now steps
each count by one when its B4 count of ways is not zero, and holds in bit 2 of
the uncorrectable count's B4 copy whether bits 2 and up are set. Release 1.1's
form of the two changed stages is kept in ``rtl/base``, and the bank's base
layers are synthesized from it.

Before the change the flow checks each level's rebuilt final DEF and netlist
against run r17 by checksum (``flow/base``). In this run all six matched. The
stage ``flow/scripts/eco_metal.tcl`` then read the bank's routed database and the
change list ``flow/eco/sf_bank.tsv``, moved 40 pins, routed the 27 nets that they
touch with the other 41,045 routed nets held fixed, and left no routing fault.
The router warned (DRT-9933) that at 3 places a new route keeps only the default
spacing beside a fixed clock wire, where the clock's rule asks for double. The
final report, GDS and timing views of the bank were written again from the
changed layout.

.. list-table:: Trial forms of the change (the flow's final report, slow corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Form
     - Worst path
     - Slack
   * - OR of the five count bits at each adder's bit 0
     - ``b4_poison_count[4]`` to ``err_uncorrectable[8]``
     - -27.31 ps
   * - uncorrectable count's bit 1 as "two or more", OR of four count bits
       before the B4 register
     - into ``b4_poison_count[1]``
     - -8.13 ps
   * - bit 2 as "four or more", beside the count's registers (the release)
     - ``b4_poison_count[2]`` to ``err_uncorrectable[8]``
     - +42.90 ps

In the first form the latest count bits, which reach the adder at its last stage,
went through the OR to its first. The router, before the other nets were held
fixed, also moved nine or more untouched nets, two clock nets among them, to
clear one spacing fault.

Checks of the change
====================

- Layout against release 1.1 (``make layout-compare-LEVEL``): no cell added,
  removed, resized, renamed or moved at any level, power grid, pins and floorplan
  equal. The bank has 27 changed nets, 10 of them new, on M1 to M6 and V1 to V5,
  which is the mask list; the predictor and the slice have none.
- Sign-off's frozen check at the bank against its release 1.1 DEF: 7 of 7 items
  (ports, clock tree, placement, base layers, pins, pin order, outline), with
  cells added, removed, resized and moved all 0 and 27 nets rerouted.
- Spare check: the 40 pins of the change list on their nets, 10 spares used (2
  inverters, 4 NAND2, 4 NOR2) and every other spare tied and open.
- Equivalence: ``make equiv-sf_bank`` proves the changed netlist equal to release
  1.2's RTL from the reset (about two minutes); from free start states it ended
  inconclusive after 13 minutes, finding no relation between the registers, so
  the proof names the reset. ``make equiv-base-sf_bank`` finds the same netlist
  not equivalent to release 1.1's RTL, at ``cfg_err_corrected[2]`` in frame 22.
  The slice's equivalence treats the banks as boxes, as before. Sign-off's equiv
  and rtl checks pass at every level.
- The soft error bench on the bank's final netlist (``make
  gates-error-sf_bank``): its six own runs pass, in 33 s; on release 1.1's
  netlist ``two_ways`` and ``count_once`` fail, as on its RTL.
- The bench on the RTL: ``make sim-sf_bank`` passes 17 of 17 runs in the
  simulator, and the soft error runs pass in Verilator. ``make errata-sf_bank``
  passes: ``write_back_all`` and ``history_expiry`` fail at their listed checks
  on release 1.2 as on release 1.1. On release 1.1's RTL, ``count_once`` failed
  with "counts rose by 2 corrected and 0 uncorrectable, expected 1 and 0" and
  "0 and 2, expected 0 and 1", ``write_back_all`` with "way 3 stores
  0016777bfaf00408 after the lookup that corrected it, not the corrected word
  0016777ffaf00408", and ``history_expiry`` with "the lookup after the strike
  reported no correction, status 00".
- Mutants: sign-off's mutants check at the bank passed on the release 1.2 RTL with
  28 of 30 (93.3%) and 18 of 20 in control logic; the survivors are those that the
  specification lists. ``make bench-mutants`` still catches its three.

Release 1.1 against release 1.2
===============================

.. list-table:: Sign-off and project figures, run r17 against run r19
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Bank 1.1
     - Bank 1.2
     - Predictor 1.1
     - Predictor 1.2
     - Slice 1.1
     - Slice 1.2
   * - Cells changed (added, removed, resized, moved)
     -
     - 0
     -
     - 0
     -
     - 0
   * - Nets changed
     -
     - 27, 10 of them new
     -
     - 0
     -
     - 0
   * - Spares used, of the kind's count
     -
     - 2 of 100 INVx2, 4 of 50 NAND2x1, 4 of 50 NOR2x1, 0 AO22x1, 0 SDFHx1
     -
     - none
     -
     - none
   * - Layers changed
     -
     - M1 to M6, V1 to V5
     -
     - none
     -
     - none
   * - Wire length (um)
     - 510,266
     - 510,212
     - 63,724
     - 63,724
     - 363,359
     - 363,359
   * - Worst setup, SS / FF (ps)
     - +103.7 / +223.1
     - +47.4 / +223.1
     - +117.0 / +263.2
     - +117.0 / +263.2
     - +30.4 / +250.7
     - +30.4 / +250.7
   * - Worst hold, SS / FF (ps)
     - +9.7 / +7.6
     - +9.7 / +7.6
     - +25.1 / +6.7
     - +25.1 / +6.7
     - +22.7 / +4.1
     - +22.7 / +4.1
   * - Power, TT (mW)
     - 103.98
     - 103.98
     - 31.12
     - 31.12
     - 455.38
     - 455.38
   * - Static IR drop, VDD / VSS
     - 0.59% / 0.64%
     - 0.59% / 0.64%
     - 0.40% / 0.36%
     - 0.40% / 0.36%
     - 1.74% / 1.70%
     - 1.74% / 1.70%
   * - Clock insertion and skew, SS (ps)
     - 247.2 to 273.9, 26.7
     - 247.2 to 273.9, 26.7
     - 241.6 to 271.3, mean 268.4
     - 241.6 to 271.3, mean 268.4
     - 481.2 to 518.6, 37.4
     - 481.2 to 518.6, 37.4
   * - DRC judged markers
     - 0
     - 0
     - 0
     - 0
     - 6,170 (M4.W.3, pending)
     - 6,170 (M4.W.3, pending)

The bank's worst setup is now on the changed corrected count, from
``b4_single_count[4]`` to ``err_corrected[0]`` at SS in ``func``. Power moved by
0.00005 mW and the bank's clock mean by 0.001 ps. Every figure of the predictor
and the slice is that of run r17, whose layouts these are. Sign-off reads the
bank's synthesized netlist from the RTL of release 1.2 (29,764 cells) where run
r17 read release 1.1's (29,926); the layouts hold the same 40,065 placed cells.

Project checks
==============

Every one passed, on the layouts above: the floorplan and SLVT checks, the
route and spare checks, the layout comparison with release 1.1 at every level,
the macro pin width check, the clock reports at both corners (the top's registers
within 18.9 ps of the mean of all sinks at SS, 11.4 ps at FF, as in run r17),
the scan shift and reset simulations of every level, equivalence of every level
with its RTL, the soft error bench on the bank's final netlist, flat timing
(ports against the mesh stop at worst +9.25 ps, input setup at the late end at
SS, as in run r17) and the scan enable timing. The erratum runs and the benches
ran in CI on the same commit, which passed on a clean clone with an empty home
folder in 2,437 s (``.ci/run``); CI had passed on 90e8947 too.

The partitions' port slack changed where the bank's own views changed: bank
outputs alone at SS from +108.9 to +116.5 ps and bank outputs flat from +101.7 to
+100.5 ps (integration notes, section Partition port budgets).

Hand-off
========

``make handoff`` in the same checkout wrote 36 views, 12 a level, in 39 s, and
the three pin order tables of the integration notes passed against the final
layouts. The bank's LEF and pin order equal run r17's byte for byte; its Liberty
views were written again from the changed layout, one corner a session, and the
slice was timed with them.

Release 1.0
===========

A clean clone of commit e333195 built all three levels to GDS with ``make
final-sf_slice THREADS=4`` in 14 minutes. Its slice GDS holds 186 library cells
drawn more than once, 76 twice and 110 three times (177 standard cells, 9 vias),
each repeating its library's drawing exactly, and no cell drawn differently by two
sources; ``flow/scripts/gds_libraries.py`` put the 186 back to their libraries'
drawing. This is the erratum that the specification's section Release 1.0 states.
Release 1.1's layouts were rebuilt from release 1.2's commit in this run and
matched run r17 by checksum.

What this run leaves open
=========================

- The slice is not signed off: sign-off's drc rule M4.W.3 still judges the
  memories inside the banks without their LEF pins (pending, ``tool:``);
  ``make macro-pin-width-sf_slice`` stands in and passes.
- Errata E1 and E2 of release 1.2 (specification, section Release 1.2).
- Release 1.1's open items, no worse: the top's registers 18.9 of 20 ps from the
  clock mean at SS, and 3 tracks over capacity in the slice's final congestion
  report.
- At 3 places a rerouted net keeps the default spacing beside a fixed clock wire
  rather than the clock's double spacing (DRT-9933); DRC is clean there.
- The bank's equivalence proof starts from the reset; from free start states it
  was inconclusive.
