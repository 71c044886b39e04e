==========
Flow runs
==========

One row for each run that decided something. Timing is at the slow corner in
``func`` mode, with scan flops, clock gates, 5% OCV, the 10% macro derate and the
30 ps uncertainty in, before any clock tree unless the stage says otherwise.
Overflow is the global router's count of tracks over capacity: on the placed
layout for placement runs, and the total of its final congestion report, before
detailed routing, for final runs. Rows r10 and r11 gave 0 here, a figure that their
records do not hold: run r13, whose partition sign-off figures equal r11's to the
last digit, counted 10,641 and 2 in the partitions' reports. It is taken back as not
read. The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 10 10 10 10 12 16

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - all
     - synthesis
     - see record
     - see record
     - not run
     - not run
     - not run
     - 30,442 / 6,542 / 21,966
     - ``r01_first_synthesis.rst``
   * - r02
     - sf_bank
     - placement
     - -90.5
     - -2.08
     - not run
     - 81,564
     - not run
     - 37,838
     - ``r02_first_placement.rst``
   * - r02
     - sf_pred
     - placement
     - +113.7
     - 0
     - not run
     - 0
     - not run
     - 6,808
     - ``r02_first_placement.rst``
   * - r02
     - sf_slice
     - placement
     - -362.4
     - -12.24
     - not run
     - 63
     - not run
     - 25,329
     - ``r02_first_placement.rst``
   * - r03
     - sf_bank
     - placement
     - -44.3
     - -0.81
     - not run
     - 63,595
     - not run
     - 41,260
     - ``r03_bank_congestion.rst``
   * - r04
     - sf_bank
     - placement
     - -26.0
     - -0.33
     - not run
     - 3,804
     - not run
     - 29,944 synthesized
     - ``r04_bank_rework.rst``
   * - r05
     - sf_slice
     - placement
     - +39.1
     - 0
     - not run
     - not read
     - not run
     - not read
     - ``r05_top_timing.rst``
   * - r06
     - sf_bank
     - placement
     - see record
     - see record
     - not run
     - 12,000
     - not run
     - not read
     - ``r06_bank_outline.rst``
   * - r07
     - sf_bank
     - placement
     - +77.5
     - 0
     - not run
     - 2,220
     - not run
     - 33,047
     - ``r07_placed_all_levels.rst``
   * - r07
     - sf_pred
     - placement
     - +132.3
     - 0
     - not run
     - 0
     - not run
     - 6,812
     - ``r07_placed_all_levels.rst``
   * - r07
     - sf_slice
     - placement
     - +71.4
     - 0
     - not run
     - not read
     - not run
     - 24,815
     - ``r07_placed_all_levels.rst``
   * - r08
     - all
     - gate-level scan and reset checks on the placed and final netlists
     - not read
     - not read
     - not read
     - not read
     - not read
     - 200,977 flat, final
     - ``r08_gate_checks.rst``
   * - r09
     - sf_slice, flat
     - final
     - +71.6
     - 0
     - +16.7, -0.3 at the fast corner
     - not read
     - not run
     - not read
     - ``r09_flat_timing.rst``
   * - r10
     - sf_bank
     - final, sign-off
     - +72.2
     - 0
     - +6.0
     - not read
     - 0
     - 40,243
     - ``r10_routed_signoff.rst``
   * - r10
     - sf_pred
     - final, sign-off
     - +78.6
     - 0
     - +7.4
     - not read
     - 0
     - 7,414
     - ``r10_routed_signoff.rst``
   * - r10
     - sf_slice
     - final
     - +26.1
     - 0
     - +9.1
     - not read
     - 0
     - not read
     - ``r10_routed_signoff.rst``
   * - r11
     - sf_bank
     - final, sign-off
     - +72.2
     - 0
     - +6.0
     - not read
     - 0
     - 40,243
     - ``r11_closure.rst``
   * - r11
     - sf_pred
     - final, sign-off
     - +78.6
     - 0
     - +7.4
     - not read
     - 0
     - 7,414
     - ``r11_closure.rst``
   * - r11
     - sf_slice
     - final, sign-off
     - +12.1
     - 0
     - +6.7
     - not read
     - 0
     - 32,736
     - ``r11_closure.rst``
   * - r12
     - sf_slice
     - final, sign-off
     - +12.1
     - 0
     - +6.7
     - see record
     - 1,390 (M7.W.2)
     - 32,736
     - ``r12_first_release_run.rst``
   * - r13
     - sf_bank
     - final, sign-off
     - +72.2
     - 0
     - +6.0
     - 10,641
     - 0
     - 40,243
     - ``r13_release_run.rst``
   * - r13
     - sf_pred
     - final, sign-off
     - +78.6
     - 0
     - +7.4
     - 2
     - 0
     - 7,414
     - ``r13_release_run.rst``
   * - r13
     - sf_slice
     - final, sign-off
     - +27.6
     - 0
     - +9.0
     - 4
     - 0
     - 32,685
     - ``r13_release_run.rst``
   * - r14
     - sf_bank
     - final, flow report
     - +65.7
     - 0
     - +8.6
     - not read
     - 0
     - 39,821
     - ``r14_spare_cells.rst``
   * - r14
     - sf_pred
     - final, flow report
     - +70.9
     - 0
     - +7.9
     - not read
     - 0
     - 7,476
     - ``r14_spare_cells.rst``
   * - r14
     - sf_slice
     - final, flow report
     - +16.9
     - 0
     - +8.2
     - not read
     - 0
     - 33,217
     - ``r14_spare_cells.rst``
   * - r15
     - sf_slice
     - final, flow report
     - +4.5
     - not read
     - not read
     - 24
     - not read
     - not read
     - ``r15_slice_outline.rst``
   * - r16
     - sf_bank
     - final, flow report (g4)
     - +97.2
     - 0
     - +7.1
     - 0
     - 0
     - 40,065
     - ``r16_congestion_and_clock.rst``
   * - r16
     - sf_pred
     - final, flow report (g4)
     - +106.4
     - 0
     - +7.1
     - 0
     - 0
     - 7,491
     - ``r16_congestion_and_clock.rst``
   * - r16
     - sf_slice
     - final, flow report (g4)
     - +12.4
     - 0
     - +7.2
     - 3
     - 0
     - 34,725
     - ``r16_congestion_and_clock.rst``
   * - r17
     - sf_bank
     - final, sign-off
     - +103.7
     - 0
     - +7.6
     - 0
     - 0
     - 40,065
     - ``r17_release_1_1.rst``
   * - r17
     - sf_pred
     - final, sign-off
     - +117.0
     - 0
     - +6.7
     - 0
     - 0
     - 7,491
     - ``r17_release_1_1.rst``
   * - r17
     - sf_slice
     - final, sign-off
     - +30.4
     - 0
     - +4.1
     - 3
     - 6,170 markers of M4.W.3 (pending, ``tool:``)
     - 34,870
     - ``r17_release_1_1.rst``
   * - r18
     - sf_bank
     - metal change, sign-off (record failed)
     - +47.4
     - 0
     - +7.6
     - 0
     - 0
     - 40,065
     - ``r19_release_1_2.rst``
   * - r19
     - sf_bank
     - metal change, sign-off
     - +47.4
     - 0
     - +7.6
     - 0
     - 0
     - 40,065
     - ``r19_release_1_2.rst``
   * - r19
     - sf_pred
     - final, sign-off
     - +117.0
     - 0
     - +6.7
     - 0
     - 0
     - 7,491
     - ``r19_release_1_2.rst``
   * - r19
     - sf_slice
     - final, sign-off
     - +30.4
     - 0
     - +4.1
     - 3
     - 6,170 markers of M4.W.3 (pending, ``tool:``)
     - 34,870
     - ``r19_release_1_2.rst``
   * - r20
     - sf_bank
     - final, sign-off
     - +54.3
     - 0
     - +5.2
     - 0
     - 0
     - 52,405
     - ``r20_release_1_3.rst``
   * - r20
     - sf_pred
     - final, sign-off
     - +91.5
     - 0
     - +5.6
     - 0
     - 0
     - 7,442
     - ``r20_release_1_3.rst``
   * - r20
     - sf_slice
     - final, sign-off
     - +16.1
     - 0
     - +5.8
     - 3
     - 6,170 markers of M4.W.3 (pending, ``tool:``)
     - 35,144
     - ``r20_release_1_3.rst``
   * - r22
     - sf_slice
     - final (flow)
     - -209.2
     - -0.94
     - -98.0
     - not read
     - 0
     - 25,627 synthesized
     - ``r22_reset_gating_trial.rst``
   * - r23
     - sf_bank
     - final (flow)
     - +66.8
     - 0
     - +6.6
     - 0
     - 0
     - 36,706 synthesized
     - ``r24_release_1_4.rst``
   * - r23
     - sf_slice
     - final (flow)
     - -1.0
     - -0.001
     - +7.3
     - 2
     - 0
     - 25,620 synthesized
     - ``r24_release_1_4.rst``
   * - r24
     - sf_bank
     - final, sign-off
     - +93.8
     - 0
     - +7.7
     - 0
     - 0
     - 52,696 final
     - ``r24_release_1_4.rst``
   * - r24
     - sf_pred
     - final, sign-off
     - +91.5
     - 0
     - +5.6
     - 0
     - 0
     - 7,850 final
     - ``r24_release_1_4.rst``
   * - r24
     - sf_slice
     - final, sign-off
     - +32.2
     - 0
     - +6.4
     - 2
     - 5,942 markers of M4.W.3 (pending, ``tool:``)
     - 45,652 final
     - ``r24_release_1_4.rst``
   * - r25
     - sf_bank
     - final, sign-off
     - +93.8
     - 0
     - +7.7
     - 0
     - 0
     - 52,696 final
     - ``r25_reset_rule.rst``
   * - r25
     - sf_pred
     - final, sign-off
     - +91.5
     - 0
     - +5.6
     - 0
     - 0
     - 7,850 final
     - ``r25_reset_rule.rst``
   * - r25
     - sf_slice
     - final, sign-off
     - +32.2
     - 0
     - +6.4
     - 2
     - 5,942 markers of M4.W.3 (pending, ``tool:``)
     - 45,652 final
     - ``r25_reset_rule.rst``
