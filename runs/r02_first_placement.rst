==========================
r02: first placement
==========================

Each level was placed at full size with scan flops swapped and stitched, from the
netlists of the sources of about commit c02c441. The partitions were placed first
and the top took their placed views.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Die (um)
     - WNS (ps)
     - TNS (ns)
     - Overflow
   * - sf_bank
     - 37,838
     - 414.2 x 70.2
     - -90.5
     - -2.08
     - 81,564
   * - sf_pred
     - 6,808
     - 29.8 x 108.5
     - +113.7
     - 0
     - 0
   * - sf_slice
     - 25,329
     - 470.1 x 335.9
     - -362.4
     - -12.24
     - 63

The bank's worst paths were all in the one-cycle B4 loop::

   -90 ps  b3_same_set_prev -> u_resolve.b4_primary[*]     16 endpoints
   -67 ps  u_update.armed_way -> b4_victim_tag, b4_victim_presence
   -47 ps  u_queue.slot_set -> u_history.forward_tag

The B4 logic was then restructured so that the previous lookup's data is selected
once at the end and the victim entry is selected for each RRPV level (r03).

Almost every failing path of the top started at ``rsp0_ready``, whose input budget
of 380 ps leaves about 540 ps inside, and ran through the back-invalidation
reservation adder and the credit and count registers (-362 ps at worst). A 15 um
column for top logic beside the predictor took the top from -341 to -211 ps on an
earlier netlist, at the cost of an outline of 470 x 336 um in place of 457 x 327.

At the specified 62% utilization, the bank's logic band overflowed in global
routing. A trial at 58% (bank 74.8 um high) still overflowed by 16,600 tracks at
-61 ps, and a soft blockage under the sampler made it worse (43,000 tracks,
-160 ps). The congestion was therefore not taken to be a utilization matter alone
(r03).

Not run: clock trees, routing, the fast corner.
