==========================
Sign-off report excerpts
==========================

Lines of the sign-off command's own output, from the release run r19: ``make
signoff`` on a clean checkout of commit f606f96, every level run whole, the
partitions side by side and then the slice on their views. Each level's check
lines are given in the order in which they reported, with the notes and failing
items of the ``frozen`` and ``drc`` checks. Long lines are cut at 150 characters.
The record of the run is ``r19_release_1_2.rst``. The clone lay outside the folder
that holds the locked limits, so ``lock`` had nothing to compare there (N/A).

Bank, whole run::

   N/A   lock         [its reason, a path outside the project, left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  frozen       7 of 7 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 886 s
   PASS  crossings    4 of 4 items passed, 905 s
   PASS  power        3 of 3 items passed, 1098 s
   PASS  rtl          7 of 7 items passed, 1328 s
   PASS  parasitics   3 of 3 items passed, 1342 s
   PASS  electrical   19 of 19 items passed, 1342 s
   PASS  routing      6 of 6 items passed, 1344 s
   PASS  slack        54 of 54 items passed, 1349 s
   PASS  corners      14 of 14 items passed, 1349 s
   PASS  ir           2 of 2 items passed, 1477 s
   PASS  coverage     3 of 3 items passed, 1479 s
   PASS  macros       15 of 15 items passed, 1497 s
   PASS  bench        13 of 13 items passed, 1565 s
   PASS  gatesim      20 of 20 items passed, 1876 s
   PASS  exceptions   3 of 3 items passed, 1902 s
   PASS  clocks       15 of 15 items passed, 1903 s
   PASS  constrained  26 of 26 items passed, 1903 s
   PASS  sdc          29 of 29 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2335 s
   note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
   note: the deck ran on 63 of the die's 312 windows; --seed draws others
   note: 43496 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2412 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS sf_bank: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Predictor, whole run::

   N/A   lock         [its reason, a path outside the project, left out]
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 10 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  macros       7 of 7 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 72 s
   PASS  crossings    4 of 4 items passed, 92 s
   PASS  routing      6 of 6 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  electrical   19 of 19 items passed, 312 s
   PASS  corners      14 of 14 items passed, 312 s
   PASS  slack        54 of 54 items passed, 312 s
   PASS  bench        11 of 11 items passed, 571 s
   PASS  power        3 of 3 items passed, 610 s
   PASS  rtl          6 of 6 items passed, 618 s
   PASS  exceptions   3 of 3 items passed, 651 s
   PASS  constrained  26 of 26 items passed, 651 s
   PASS  clocks       15 of 15 items passed, 652 s
   PASS  sdc          29 of 29 items passed, 652 s
   PASS  coverage     3 of 3 items passed, 653 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  gatesim      16 of 16 items passed, 684 s
   PASS  drc          3 of 3 items passed, 729 s
   note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
   note: the deck ran on 36 of the die's 39 windows; --seed draws others
   note: 14708 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 732 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS sf_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slice, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [its reason, a path outside the project, left out]
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 262 s
   PASS  electrical   19 of 19 items passed, 263 s
   PASS  slack        54 of 54 items passed, 267 s
   PASS  corners      14 of 14 items passed, 270 s
   PASS  bench        15 of 15 items passed, 420 s
   PASS  macros       11 of 11 items passed, 435 s
   PASS  crossings    4 of 4 items passed, 460 s
   PASS  rtl          6 of 6 items passed, 522 s
   PASS  coverage     3 of 3 items passed, 535 s
   PASS  routing      6 of 6 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 654 s
   PASS  power        3 of 3 items passed, 748 s
   PASS  exceptions   3 of 3 items passed, 750 s
   PASS  clocks       15 of 15 items passed, 751 s
   PASS  constrained  26 of 26 items passed, 751 s
   PASS  sdc          29 of 29 items passed, 752 s
   PASS  gatesim      24 of 24 items passed, 756 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  mutants      2 of 2 items passed, 1632 s
   OPEN  drc          3 of 4 items passed, 1745 s
   fail rule/M4.W.3: 6170 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (232.27, 14.90) in sf_slice, (232.39, 14.90)
   note: the deck ran on 282 of the die's 1408 windows; --seed draws others
   note: 127818 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
