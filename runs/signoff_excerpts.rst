==========================
Sign-off report excerpts
==========================

Lines of the sign-off command's own output, from the release run r20: ``make
signoff`` on a clean checkout of commit a2a3d59, every level run whole, the
partitions side by side and then the slice on their views. Each level's check
lines are given in the order in which they reported, with the failing and open
items and the notes of the ``mutants``, ``drc``, ``levels`` and ``record`` checks.
Long lines are cut at 150 characters. The record of the run is
``r20_release_1_3.rst``. The clone lay outside the folder that holds the locked
limits, so ``lock`` had nothing to compare there (N/A). ``record`` failed at every
level because ``runs/signoff.csv`` still held release 1.2's figures, and the
slice's ``levels`` failed because the partitions' runs did; the run record says
how the figures were recorded afterwards.

Bank, whole run::

   N/A   lock         [its reason, a path outside the project, left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    4 of 4 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  routing      6 of 6 items passed, 642 s
   PASS  bench        13 of 13 items passed, 722 s
   PASS  coverage     3 of 3 items passed, 733 s
   PASS  macros       15 of 15 items passed, 734 s
   PASS  electrical   19 of 19 items passed, 990 s
   PASS  parasitics   3 of 3 items passed, 992 s
   PASS  corners      14 of 14 items passed, 996 s
   PASS  slack        54 of 54 items passed, 998 s
   PASS  gatesim      20 of 20 items passed, 1076 s
   PASS  rtl          7 of 7 items passed, 1115 s
   PASS  power        3 of 3 items passed, 1323 s
   PASS  exceptions   3 of 3 items passed, 1445 s
   PASS  constrained  26 of 26 items passed, 1446 s
   PASS  clocks       15 of 15 items passed, 1446 s
   PASS  sdc          29 of 29 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1541 s
      note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
      note: the deck ran on 63 of the die's 312 windows; --seed draws others
      note: 54586 markers lie in 10 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 1653 s
      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/sf_bank/mutants/mut
      note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
      note: survivor 0 (all): rtl/bank/sf_bank_ecc_decode.sv:47: g_way[12].u_way.syndrome[4] inverted in 'syndrome == (ENTRY_CHECK_W'(1) << position)', i
      note: survivor 3 (all): rtl/bank/sf_bank_entry_update.sv:20: u_resolve.g_stage_update[6].u_update.cluster_bit[3] stuck at 0 in 'old_presence & clus
      note: survivor 6 (all): rtl/bank/sf_bank_history.sv:135: bit 1 of the value after 'if (source_hit[source] && (source_primary[source][way] || source
      note: survivor 18 (all): rtl/bank/sf_bank_ecc_decode.sv:53: g_way[7].u_way.u_decode.flip[3] stuck at 1 in '|flip', in the logic of g_way[7].u_way.u
      note: survivor 30 (all): rtl/bank/sf_bank_history.sv:111: bit 9 of 'source_double[slot + 1][slot_inject_way[slot]] = slot_inject[slot] && slot_inje
      note: survivor 95 (control): rtl/bank/sf_bank_resolve.sv:353: 'hit && read_op' stuck at 1 in '(hit && read_op) || allocate', in the logic of u_reso
      note: survivor 109 (control): rtl/bank/sf_bank_update.sv:250: 'b4_hit_way[way] && newest_row[FIELD_W*way + 13]' stuck at 1 in 'hit_valid | (b4_hit_
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       9 of 14 items passed, 0 s
      fail cell_area_um2: 7970.4, recorded as 5893.2 (within 118)
      fail power_mw: 106.27, recorded as 103.98 (within 2.08)
      fail synth_cells: 37140, recorded as 29926 (within 599)
      fail timed_endpoints: 69312, recorded as 49866 (within 997)
      fail wire_length_um: 6.0645e+05, recorded as 5.1027e+05 (within 1.02e+04)
   SIGNOFF FAIL sf_bank (not signed off): 26 passed; failed: record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Predictor, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [its reason, a path outside the project, left out]
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 101 s
   PASS  crossings    4 of 4 items passed, 130 s
   PASS  rtl          6 of 6 items passed, 162 s
   PASS  routing      6 of 6 items passed, 185 s
   PASS  macros       7 of 7 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  corners      14 of 14 items passed, 210 s
   PASS  slack        54 of 54 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  power        3 of 3 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  ir           2 of 2 items passed, 378 s
   PASS  constrained  26 of 26 items passed, 415 s
   PASS  clocks       15 of 15 items passed, 415 s
   PASS  exceptions   3 of 3 items passed, 415 s
   PASS  sdc          29 of 29 items passed, 416 s
   PASS  bench        11 of 11 items passed, 423 s
   PASS  gatesim      16 of 16 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 455 s
      note: survivor 96 (control): rtl/pred/sf_pred.sv:225: 'lookup0_high || high_read0' stuck at 1 in '!test_mode && (lookup0_high || high_read0)', in t
   PASS  drc          3 of 3 items passed, 460 s
      note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
      note: the deck ran on 36 of the die's 39 windows; --seed draws others
      note: 14669 markers lie in 12 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 14 items passed, 0 s
      fail setup_slack_ns: 0.091514, recorded as 0.11699 (within 0.019)
   SIGNOFF FAIL sf_pred (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slice, whole run::

   N/A   lock         [its reason, a path outside the project, left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  rtl          6 of 6 items passed, 473 s
   PASS  bench        15 of 15 items passed, 474 s
   PASS  parasitics   3 of 3 items passed, 509 s
   PASS  electrical   19 of 19 items passed, 511 s
   PASS  slack        54 of 54 items passed, 522 s
   PASS  corners      14 of 14 items passed, 522 s
   PASS  crossings    4 of 4 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  macros       11 of 11 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 720 s
   PASS  routing      6 of 6 items passed, 733 s
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  exceptions   3 of 3 items passed, 979 s
   PASS  clocks       15 of 15 items passed, 980 s
   PASS  constrained  26 of 26 items passed, 980 s
   PASS  sdc          29 of 29 items passed, 981 s
   PASS  power        3 of 3 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1969 s
      note: survivor 1 (all): rtl/bank/sf_bank_history.sv:142: 'source_primary[source][way] || source_scrub[source][way]' stuck at 1, in the logic of u_b
      note: survivor 5 (all): rtl/bank/sf_bank_way.sv:207: u_bank2.g_way[7].u_way.g_store[0].word[9] inverted (Yosys's $dff, pin Q, bit 9 of 55)
      note: survivor 14 (all): rtl/bank/sf_bank_ecc_encode.sv:30: u_bank0.g_way[14].u_way.u_scrub_check.check[0] inverted
      note: survivor 31 (all): rtl/bank/sf_bank_history.sv:138: bit 1 of a constant inverted in 'source_primary[source][way] ? source_state[source] : STA
      note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
      note: survivor 93 (control): rtl/bank/sf_bank_update.sv:250: u_bank1.u_resolve.b4_hit_way[5] stuck at 1 in 'b4_hit_way[way] && newest_row[FIELD_W*w
      note: survivor 95 (control): rtl/bank/sf_bank.sv:356: u_bank1.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_bank1.b3_valid
      note: survivor 98 (control): rtl/bank/sf_bank.sv:421: u_bank3.g_way[2].read stuck at 1 in 'read || write', in the logic of u_bank3.g_way[2].u_tag.c
      note: survivor 102 (control): rtl/top/sf_slice_issue.sv:76: u_issue.bi_level_q[9] stuck at 1 in '!bi_level_q[BI_SLOTS - k]', in the logic of u_issu
   OPEN  drc          3 of 4 items passed, 2009 s
      fail rule/M4.W.3: 6170 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (232.27, 17.98) in sf_slice, (232.39, 17.
      note: the deck ran on 282 of the die's 1408 windows; --seed draws others
      note: 136742 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 2 items passed, 0 s
      fail sf_bank: build/signoff/sf_bank/report.json says FAIL
      fail sf_pred: build/signoff/sf_pred/report.json says FAIL
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 20 items passed, 0 s
      fail power_mw: 464.68, recorded as 455.38 (within 9.11)
   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: levels, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

