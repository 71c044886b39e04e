======================================
r04: bank restructured for its wires
======================================

The bank of r03 sent every way's corrected entry to the central B4 logic, kept
per-way override copies in the forwarding history, and broadcast three 55-bit write
words to every way. The RTL was changed so that each way keeps its own entry, the
correction, the tag compare and the entry's update beside its macro, and sends the
centre only its state, match and two error flags. The hit, victim and scrubbed
entries reach the centre on row gathers. Both runs below are the same flow at 62%
utilization on the 414 um bank, 3 threads: before from commit d942f04, after from
commit 08ca1a5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS / TNS, slow corner
     - -44.3 ps / -0.81 ns
     - -26.0 ps / -0.33 ns
   * - Global-route overflow
     - 63,595
     - 3,804
   * - Die over capacity, worst spot
     - 35.0%, 139%
     - 4.4%, 113%
   * - Wire length
     - 1.02 m
     - 0.61 m
   * - Cells, flops after synthesis
     - 33,016, 6,417
     - 29,944, 7,512
   * - Wires at the cut beside the centre
     - 492
     - 287

The remaining failing paths stay in the one-cycle B4 loop::

   -26.0 ps   b4_primary[*] <- b4_poison[*]   16 endpoints
    -5.7 ps   b4_entry_stage
    -2.7 ps   b4_new_presence

Placed slack of functionally equal netlists ranged from -26 to -185 ps during the
work, because the east ways' registers sometimes landed far west of their macros.
Placement regions for each way would steady it, and were not tried. The bank and
slice benches pass on the new RTL.
