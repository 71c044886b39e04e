==========================
Sign-off report excerpts
==========================

Lines of the sign-off command's own output, from the release run r24: ``make
signoff`` on a clean checkout of commit 44c6f59, every level run whole, the
partitions side by side and then the slice on their views. Each level's check
lines are given in the order in which they reported, with the failing and open
items and the notes of the ``mutants``, ``drc``, ``levels`` and ``record`` checks.
Long lines are cut at 150 characters. The record of the run is
``r24_release_1_4.rst``. The clone lay outside the folder that holds the locked
limits, so ``lock`` had nothing to compare there (N/A).

Bank, whole run::

   N/A   lock         [its reason, a path outside the project, left out]
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    4 of 4 items passed, 208 s
   PASS  bench        14 of 14 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 272 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  slack        54 of 54 items passed, 274 s
   PASS  corners      14 of 14 items passed, 274 s
   PASS  routing      6 of 6 items passed, 353 s
   PASS  rtl          7 of 7 items passed, 377 s
   PASS  macros       15 of 15 items passed, 423 s
   PASS  power        3 of 3 items passed, 523 s
   PASS  gatesim      22 of 22 items passed, 538 s
   PASS  ir           2 of 2 items passed, 570 s
   PASS  drc          3 of 3 items passed, 597 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 63 of the die's 312 windows; --seed draws others
           note: 52897 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 647 s
   PASS  constrained  26 of 26 items passed, 647 s
   PASS  clocks       15 of 15 items passed, 647 s
   PASS  sdc          29 of 29 items passed, 647 s
   OPEN  mutants      1 of 2 items passed, 688 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see build/signoff/sf_bank/mutants/mutants.csv [op
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 0 (all): rtl/bank/sf_bank_ecc_decode.sv:47: g_way[12].u_way.syndrome[4] inverted in 'syndrome == (ENTRY_CHECK_W'(1) << position
           note: survivor 3 (all): rtl/bank/sf_bank_entry_update.sv:20: u_resolve.g_stage_update[6].u_update.cluster_bit[3] stuck at 0 in 'old_presence &
           note: survivor 6 (all): rtl/bank/sf_bank_history.sv:135: bit 1 of the value after 'if (source_hit[source] && (source_primary[source][way] || s
           note: survivor 18 (all): rtl/bank/sf_bank_ecc_decode.sv:53: g_way[7].u_way.u_decode.flip[3] stuck at 1 in '|flip', in the logic of g_way[7].u_
           note: survivor 30 (all): rtl/bank/sf_bank_history.sv:111: bit 9 of 'source_double[slot + 1][slot_inject_way[slot]] = slot_inject[slot] && slot
           note: survivor 95 (control): rtl/bank/sf_bank_resolve.sv:353: 'hit && read_op' stuck at 1 in '(hit && read_op) || allocate', in the logic of u
           note: survivor 109 (control): rtl/bank/sf_bank_update.sv:250: 'b4_hit_way[way] && newest_row[FIELD_W*way + 13]' stuck at 1 in 'hit_valid | (b4
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=36706 die_area_um2=28925 core_area_um2=11599 cell_area_um2=7816.7 wire_length_um=5.7924e+05 power_mw=105.39 period_ns=0.952 setup
   SIGNOFF OPEN sf_bank (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Predictor, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [its reason, a path outside the project, left out]
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 3 s
   PASS  grid         7 of 7 items passed, 4 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 20 s
   PASS  macros       7 of 7 items passed, 21 s
   PASS  lvs          7 of 7 items passed, 25 s
   PASS  routing      6 of 6 items passed, 37 s
   PASS  bench        11 of 11 items passed, 55 s
   PASS  crossings    4 of 4 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 77 s
   PASS  electrical   19 of 19 items passed, 77 s
   PASS  corners      14 of 14 items passed, 77 s
   PASS  slack        54 of 54 items passed, 77 s
   PASS  power        3 of 3 items passed, 106 s
   PASS  ir           2 of 2 items passed, 120 s
   PASS  gatesim      16 of 16 items passed, 131 s
   PASS  clocks       15 of 15 items passed, 139 s
   PASS  constrained  26 of 26 items passed, 139 s
   PASS  exceptions   3 of 3 items passed, 139 s
   PASS  sdc          29 of 29 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 145 s
           note: survivor 96 (control): rtl/pred/sf_pred.sv:225: 'lookup0_high || high_read0' stuck at 1 in '!test_mode && (lookup0_high || high_read0)',
   PASS  drc          3 of 3 items passed, 146 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 36 of the die's 39 windows; --seed draws others
           note: 14669 markers lie in 12 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=6512 die_area_um2=3247.7 core_area_um2=1362.2 cell_area_um2=992.96 wire_length_um=63401 power_mw=31.114 period_ns=0.952 setup_sla
   SIGNOFF PASS sf_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slice, whole run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         [its reason, a path outside the project, left out]
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 201 s
   PASS  corners      14 of 14 items passed, 202 s
   PASS  slack        54 of 54 items passed, 205 s
   PASS  crossings    4 of 4 items passed, 213 s
   PASS  bench        15 of 15 items passed, 268 s
   PASS  macros       11 of 11 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 325 s
   PASS  routing      6 of 6 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  exceptions   3 of 3 items passed, 414 s
   PASS  constrained  26 of 26 items passed, 414 s
   PASS  clocks       15 of 15 items passed, 414 s
   PASS  sdc          29 of 29 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 421 s
   PASS  power        3 of 3 items passed, 472 s
   PASS  ir           2 of 2 items passed, 617 s
   OPEN  drc          3 of 4 items passed, 1060 s
           fail rule/M4.W.3: 5942 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (232.27, 14.90) in sf_slice, (232.39
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
           note: 140791 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1166 s
           note: survivor 1 (all): rtl/bank/sf_bank_history.sv:142: 'source_primary[source][way] || source_scrub[source][way]' stuck at 1, in the logic o
           note: survivor 5 (all): rtl/bank/sf_bank_way.sv:207: u_bank2.g_way[7].u_way.g_store[0].word[9] inverted (Yosys's $dff, pin Q, bit 9 of 55)
           note: survivor 14 (all): rtl/bank/sf_bank_ecc_encode.sv:30: u_bank0.g_way[14].u_way.u_scrub_check.check[0] inverted
           note: survivor 31 (all): rtl/bank/sf_bank_history.sv:138: bit 1 of a constant inverted in 'source_primary[source][way] ? source_state[source] 
           note: survivor 93 (control): rtl/bank/sf_bank_update.sv:250: u_bank1.u_resolve.b4_hit_way[5] stuck at 1 in 'b4_hit_way[way] && newest_row[FIEL
           note: survivor 95 (control): rtl/top/sf_slice_bank_port.sv:247: rst_stage2_q stuck at 1 as the condition of 'allocating_pipe_q <= '0;', in the
           note: survivor 96 (control): rtl/bank/sf_bank.sv:356: u_bank1.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_bank1.b3_valid
           note: survivor 99 (control): rtl/bank/sf_bank.sv:421: u_bank3.g_way[2].read stuck at 1 in 'read || write', in the logic of u_bank3.g_way[2].u_
           note: survivor 102 (control): rtl/top/sf_slice_config.sv:59: u_config.packet stuck at 1 as the condition of 'if (packet) begin', in the logic 
           note: survivor 103 (control): rtl/top/sf_slice_issue.sv:76: u_issue.bi_level_q[21] stuck at 1 in '!bi_level_q[BI_SLOTS - k]', in the logic of 
   OPEN  levels       1 of 2 items passed, 0 s
           fail sf_bank: build/signoff/sf_bank/report.json says OPEN [open: listed at the block's level]
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_sustained_lookups_per_cycle=1.633 bench_peak_lookups_per_cycle=2 bench_bank0_latency_cycles=10 bench_bank1_latency_cycles=10 bench_bank
   SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults
