==================================
Snoop filter slice design review
==================================

The plan of the slice was reviewed before design work, by reviewers who had no part
in it and worked from the requirements and the plan alone. They worked concrete
cases through it and reported only faults that they could show with a failing case.
The plan was then fixed. A second round of review of the changed plan found six
more failing cases. A third round reviewed the reservation rule, the answer of a
poisoned set and the reset of the ports as release 1.4 changes them, and found three.
The tables keep each finding, its fix or the reason for none, and the test or run
that checks it.

Runs of a testbench are named as ``bench +test=NAME``. The message and pipeline
models are those of *Protocol and pipeline model checking*.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Both ports stream misses to one bank. Each cycle issues a lookup, no slot is
       left for the tag writes, and the write queue and forwarding history grow
       without bound.
     - high
     - Each queued write earns an empty issue slot (write-due contract). All-miss
       traffic to one bank runs at 0.5 a cycle.
     - ``sf_bank_tb +test=misses``, ``sf_slice_tb +test=single_bank``, pipeline
       model with the contract removed (case ``slice_murphi_write_due`` in
       ``sf_slice_tb +test=directed``)
   * - R2
     - A same-set lookup that read the macros in the cycles before an earlier
       update was written reaches B4 after the update has left the forwarding
       history, and uses stale tags and RRPVs. The sampler row, written back from
       stale data, clears a re-referenced bit.
     - high
     - The history holds each update until three cycles after its macro write, and
       the sampler row joins the one-cycle loop.
     - pipeline model, which fails with a history of two cycles (case
       ``slice_murphi_history_window`` in ``sf_slice_tb +test=directed``),
       ``sf_bank_tb +test=collide`` (same-set gaps of 0 to 8 cycles) and
       ``+test=random``
   * - R3
     - Lookup A evicts line Y, held by cluster 3. Request R reads Y before the
       back-invalidation of Y has left and gets a miss with no snoop target.
     - high
     - The bank keeps its victims, and a lookup that matches one adds the victim's
       presence to its snoop targets.
     - message model, ``sf_bank_tb +test=victims``, ``sf_slice_tb +test=credits``
       (credits withheld, victims requested again)
   * - R4
     - All-read traffic after the fill evicts a present line on every miss, so one
       back-invalidation a cycle limits lookups to 1.0. Reservations of about 7
       cycles against a queue of 8 limit issue to 1.14 a cycle.
     - high
     - The workload is half reads and half eviction notices, measured after the
       fill. Back-invalidation queue of 12, response queues of 12. Lookups that
       evict a present line are limited to one a cycle.
     - ``sf_slice_tb +test=workload`` (``sustained_lookups_per_cycle``, at least
       1.5), ``sf_slice_tb +test=credits`` (credits stalled)
   * - R5
     - Port 1 streams every cycle, the pipelines are never empty, and an error
       count read on port 0 never completes. A way-disable packet loses to a port 1
       lookup accepted at the same edge.
     - medium
     - A packet at the head of port 0 holds ``req1_ready`` low (the top closes both
       ports) and stops later issue, drains, is applied and answered, and then the
       ports reopen. It is ordered ahead of port 1 at the same edge.
     - ``sf_slice_tb +test=config_drain`` (packets under full port 1 traffic, each
       answered within the drain bound)
   * - R6
     - Three hits by a cluster already present leave the line at RRPV 2, and the
       next aging evicts it.
     - medium
     - Every READ_SHARED or READ_UNIQUE hit writes RRPV 0 through the RRPV array's
       own write port.
     - ``sf_bank_tb +test=promotion``
   * - R7
     - The slice is reset in mid-traffic and forgets line L, which cluster 3 holds.
       A later read by cluster 7 snoops nobody.
     - medium
     - A slice reset is legal only together with a reset or flush of every cache
       that it covers. The testbench resets its cluster model with it.
     - ``sf_bank_tb +test=reset``, ``sf_slice_tb +test=reset`` (reset in
       mid-traffic, an access in the first ready cycle)
   * - R8
     - Two flipped bits lose the address of line Y. Later reads of Y miss and
       snoop nobody while cluster 2 holds Y. Single-bit errors are never written
       back.
     - medium
     - The way is poisoned (never matched, never a victim), and later misses in the
       set snoop and allocate every cluster. Corrected words are written back.
     - ``sf_bank_tb +test=errors``, ``sf_slice_tb +test=ecc`` (ERR_INJECT with
       single and double errors, ERR_COUNT reads, status and snoop targets)
   * - R9
     - A top register at the mean + 60 ps against a bank input register 50 ps early
       gives 130 ps across the boundary. An output register at the mean + 55 ps
       fails the 30 ps port-register rule of sign-off.
     - medium
     - Top and port registers within 20 ps of the mean, bank port registers within
       30 ps of the bank's mean.
     - project script for clock insertion and skew across both levels, run after
       clock tree synthesis at each level
   * - R10
     - A predictor of 3,550 um\ :sup:`2` at mid-height against the bank column
       covers 42 to 69 um of the 78 um pin edges of banks 1 and 2, leaving their
       signals 2 um of channel.
     - medium
     - The predictor is placed against the west edge beside the request ports, and
       a 10 um bus band runs along the whole bank column.
     - ``scripts/check_floorplan.py`` on the placed top (pin sides, keep-outs,
       channel widths) and the congestion map of the first placed top
   * - R11
     - A way-disable mask that disables every way leaves a miss nowhere to
       allocate.
     - low
     - Such a write is refused with CFG_REFUSED.
     - ``sf_slice_tb +test=config`` (every way disabled, write after the first
       lookup)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Consecutive misses to one bank. Seven more requests reach the bank before
       the first write's free slot, and a write queue of two entries overflows and
       loses a tag write.
     - high
     - One empty issue slot for each queued write, and a queue sized for the loop
       delay (``WRITE_QUEUE_DEPTH`` = 6). The bank asserts that it never
       overflows.
     - ``sf_bank_tb +test=misses`` with the overflow assertion,
       ``sf_slice_tb +test=single_bank``, pipeline model (depths 2 and 3 overflow,
       4 is the least, case ``slice_murphi_write_queue_two_entries``)
   * - S2
     - The bank forgets a victim once its back-invalidation has left the slice. A
       request for that line while the back-invalidation is still in transit
       misses and snoops nobody, while the cluster still holds the line.
     - high
     - The victim is kept until its credit returns, and the mesh stop returns
       credits in send order, after every target cluster has invalidated the line.
     - message model, which fails with the fix removed, ``sf_bank_tb
       +test=victims``, ``sf_slice_tb +test=credits``, ``sf_slice_tb
       +test=directed`` (cases ``slice_case2_victim_in_transit`` and
       ``slice_murphi_victim_until_credit``)
   * - S3
     - The response that grants line L to cluster 2 waits in a full response
       queue while a later back-invalidation of L leaves. Cluster 2 has nothing to
       invalidate and returns the credit, then takes the grant, and holds L while
       the filter no longer tracks it.
     - high
     - A back-invalidation from a bank leaves only after every response that the
       bank produced before it has left.
     - message model, which fails with the fix removed, ordering check in every run
       of ``sf_slice_tb``, ``sf_slice_tb +test=directed`` (cases
       ``slice_case3_bi_after_grant`` and ``slice_murphi_bi_after_response``)
   * - S4
     - Two cores of one cluster share line L. One of them sends EVICT, the cluster's
       presence bit is cleared, and the other core holds L untracked.
     - high
     - EVICT is legal only when no core of the cluster holds the line or has a fill
       pending. The testbench tracks holders for each core.
     - message model, which fails with the rule removed, core model and inclusion
       check in every run of ``sf_slice_tb``, ``sf_slice_tb +test=directed`` (cases
       ``slice_case4_eight_sharers`` and ``slice_murphi_evict_legal``)
   * - S5
     - Clock insertion has an upper limit only. A slice tree of 300 ps against a
       mesh stop balanced to 650 ps puts 350 ps of skew on the port paths.
     - medium
     - The slice's mean insertion is fixed at 510 ps, within 20 ps either way at
       the slow corner, and the mesh stop times its ports against that figure.
     - project flat timing of port setup and hold against the neighbour's arrival
       (``make flat-timing``, run r09), project script for clock insertion and skew
   * - S6
     - The lookup that finds a word uncorrectable answers from what is left and
       reports the line that the word held as absent, with no snoop target.
     - high
     - The all-cluster answer of a poisoned set applies to the lookup that finds
       the error too.
     - ``sf_bank_tb +test=errors`` (double error, then a lookup of the lost line),
       ``sf_slice_tb +test=ecc``

Third review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The ports are to be closed in the first cycle in which ``rst_n`` is low.
       Only a path from the ``rst_n`` pin to the five output pins can do that, and
       it must take at most 112 ps at the slow corner (380 ps in, 430 ps out,
       30 ps of uncertainty) and at least 68 ps at the fast corner (the 30 ps hold
       side at each end and 8 ps of uncertainty). With 5% derates that is at most
       106.7 ps and at least 71.6 ps, while the kit's buffers and AND gates are
       1.7 to 1.9 times slower at the slow corner, so no path meets both. A
       register samples ``rst_n`` at the end of that cycle at the earliest.
     - high
     - The rule, stated in *Snoop filter slice ports and registers* and
       *Snoop filter slice specification*, each in section Reset and
       initialization: the edge that samples
       ``rst_n`` low clears the registers that drive the five outputs, so they are
       low from the second cycle in which ``rst_n`` is low, and a request that
       transfers at the edge that ends the first is dropped with the requests in
       flight. The integration notes tell the mesh stop to offer no request in the
       first cycle of a reset.
     - ``sf_slice_tb +test=reset`` (every output from the second cycle, no answer
       to a request taken in the first)
   * - T2
     - A READ_UNIQUE miss in a poisoned set snoops every cluster, the requester's
       own too. If the mesh stop lets that snoop drop the requester's own pending
       fill, a set with no candidate way left answers every retry the same way and
       the requester never gets the line.
     - medium
     - None in release 1.4, which mends only the presence of a poisoned set's
       answers. Leaving the requester's bit out of the snoop of a poisoned miss is
       a change to the specification's section Error handling, and it stays open.
     - none yet
   * - T3
     - A bank's 8 victim reservations cover exactly the 8 cycles from issue to
       return. A flop stage added on the route to the bank or back, which the
       latency bound allows, leaves one allocating request in 9 cycles, and each
       held victim takes one reservation until its credit returns.
     - medium
     - The specification's section Queues and flow control states that the count
       covers the 8 cycles exactly and that one a cycle holds while the bank holds
       no victim. The floorplan adds no such stage.
     - ``sf_slice_tb +test=single_bank`` and ``+test=peak`` (streams of
       READ_SHARED hits), the top's assertion that the registered room equals the
       reservation count
