======================================
Snoop filter slice ports and registers
======================================

The slice talks to its mesh stop through five ports on its west edge, two request
ports, two response ports and a back-invalidation port. All of them are synchronous
to ``clk`` and transfer at its rising edge. What is seen at these ports, at the
configuration registers and at the ports of the two partitions is enough to check
the slice and each partition from outside. How the slice works inside is in *Snoop
filter slice specification*.

Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 1.05 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``req0_valid``, ``req0_ready``
     - in, out
     - 1, 1
     - request port 0 handshake (port 0 also carries configuration packets)
   * - ``req0_addr``
     - in
     - 46
     - line address (physical address bits 51:6)
   * - ``req0_opcode``
     - in
     - 4
     - opcode
   * - ``req0_core``
     - in
     - 7
     - requesting core (the cluster is ``core[6:3]``)
   * - ``req0_txn``
     - in
     - 23
     - transaction ID, returned in the response
   * - ``req1_*``
     -
     -
     - request port 1, same fields, no configuration
   * - ``rsp0_valid``, ``rsp0_ready``
     - out, in
     - 1, 1
     - response port 0 handshake
   * - ``rsp0_hit``
     - out
     - 1
     - the line has an entry
   * - ``rsp0_presence``
     - out
     - 16
     - clusters that may hold the line, or data bits 31:16 of a configuration read
   * - ``rsp0_snoop``
     - out
     - 16
     - clusters that must be snooped, or data bits 15:0 of a configuration read
   * - ``rsp0_txn``
     - out
     - 23
     - transaction ID of the request
   * - ``rsp0_status``
     - out
     - 8
     - status (section Status)
   * - ``rsp1_*``
     -
     -
     - response port 1, same fields
   * - ``bi_valid``
     - out
     - 1
     - a back-invalidation leaves and uses one credit (no ready)
   * - ``bi_addr``
     - out
     - 46
     - line address of the victim, ``addr[45:40]`` zero
   * - ``bi_presence``
     - out
     - 16
     - clusters that must invalidate the line
   * - ``bi_reason``
     - out
     - 2
     - the victim's state (section Back-invalidation)
   * - ``bi_credit``
     - in
     - 1
     - one credit returned in each cycle in which it is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan chains (*Snoop filter slice specification*, section Test)

A request is 80 bits (address, opcode, core and transaction ID). A response and a
back-invalidation are 64 bits each.

Handshakes
==========

A request transfers at an edge at which ``req*_valid`` and ``req*_ready`` are both
high. The slice samples the fields only at that edge. ``req*_ready`` can be low in
any cycle, and it is low during reset and initialization, while the port's queues
are full, and on both ports while a configuration packet drains. Do not make
``req*_valid`` wait for ready.

A response transfers at an edge at which ``rsp*_valid`` and ``rsp*_ready`` are both
high. Once ``rsp*_valid`` is high it stays high, with its fields unchanged, until
that edge or a reset (section Reset and initialization). ``rsp*_ready`` may be held
low for any time. The slice then stops issuing requests whose response would go to
that port once its reserved slots run out, and back-pressure reaches ``req*_ready``
when the queues fill.

A back-invalidation has no ready. It leaves in each cycle in which ``bi_valid`` is
high, and it leaves only with a credit. The slice has 8 credits after reset, uses one
for each cycle with ``bi_valid`` high, and gets one back for each cycle with
``bi_credit`` high. A credit and a back-invalidation in the same cycle both count.
The slice never has more than 8 back-invalidations outstanding.

The mesh stop returns the credits in the order in which the back-invalidations were
sent, each one only after every cluster named in ``bi_presence`` has invalidated the
line. It never returns more credits than back-invalidations it has received, and it
returns none during reset.

Requests
========

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 22 18 50

   * - Code
     - Name
     - Allocates
     - Use
   * - 0
     - READ_SHARED
     - yes
     - a core reads the line to share it
   * - 1
     - READ_UNIQUE
     - yes
     - a core reads the line to own it
   * - 2
     - EVICT
     - no
     - a cluster no longer holds the line
   * - 3
     - QUERY
     - no
     - asks who holds the line, changes nothing
   * - 4
     - INVALIDATE
     - no
     - removes the line from every cluster
   * - 15
     - CONFIG
     - no
     - configuration packet, port 0 only (section Configuration)
   * - 5 to 14
     -
     -
     - OPCODE_ERROR, as is 15 on port 1

An EVICT is legal only when no core of the requesting cluster holds the line or has
a fill pending for it. With eight cores in a cluster, a notice from one core while
another core of its cluster still holds the line would clear the presence that both
share. The mesh stop guarantees the rule.

Responses
=========

.. list-table:: Response fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Value
   * - ``hit``
     - 1 when the line has an entry in an enabled way
   * - ``presence``
     - the entry's presence as the lookup found it, before its own update, OR the
       presence of the held victims of the line (``vp``), and ``vp`` alone on a
       miss. A miss in a poisoned set gives 16'hFFFF, because the lost line may be
       held anywhere.
   * - ``snoop``
     - the clusters to snoop, by opcode (section Outcomes)
   * - ``txn``
     - the request's transaction ID
   * - ``status``
     - bits 3:0 a code, bit 4 and bit 5 flags (section Status)

Status
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Value
     - Meaning
   * - 3:0
     - 0 OK
     - the request was served
   * -
     - 1 ADDR_ERROR
     - a lookup with ``addr[45:40]`` not zero, nothing changed
   * -
     - 2 OPCODE_ERROR
     - opcode 5 to 14, or 15 on port 1, nothing changed
   * -
     - 3 CFG_REFUSED
     - the configuration write is not allowed now (section Configuration)
   * -
     - 4 CFG_BAD_REGISTER
     - the packet names no register
   * - 4
     - 1
     - a single-bit error in the set's tag words was corrected in this lookup
   * - 5
     - 1
     - the lookup missed in a poisoned set, and the conservative answer was given
   * - 7:6
     - 0
     -

An error response has ``hit``, ``presence`` and ``snoop`` zero. A set is poisoned
when one of its enabled ways is POISONED or is found uncorrectable by this lookup.

By the grant rule, a READ_SHARED requester is granted the line exclusive (E) only
when ``presence`` names no cluster other than the requester's own, so a held victim
of another cluster forces a shared grant (S).

Outcomes
========

In this section *bit* is the requester's cluster bit, *E* and *S* the states
EXCLUSIVE and SHARED, and ``vp`` the presence of the held victims of the line. The
presence and state columns give the entry after the lookup. Where ``presence`` is
named in an expression it is the entry's presence before the lookup. The response's
``presence`` is given in section Responses.

.. list-table:: Hits
   :header-rows: 1
   :widths: 16 34 30 20

   * - Opcode
     - ``snoop``
     - Entry after
     - RRPV
   * - READ_SHARED
     - (state is E ? presence & ~bit : 0) | (vp & ~bit)
     - presence | bit, in E if that is bit alone, else in S
     - 0
   * - READ_UNIQUE
     - (presence & ~bit) | (vp & ~bit)
     - presence = bit, E
     - 0
   * - EVICT
     - 0
     - presence & ~bit, state unchanged, freed (INVALID) when that is 0
     - unchanged
   * - QUERY
     - (state is E ? presence : 0) | vp
     - unchanged
     - unchanged
   * - INVALIDATE
     - presence | vp
     - freed (INVALID)
     - unchanged

.. list-table:: Misses
   :header-rows: 1
   :widths: 16 30 54

   * - Opcode
     - ``snoop``
     - Effect
   * - READ_SHARED, READ_UNIQUE
     - vp & ~bit
     - allocate with presence = bit, state E and RRPV = insertion value (a victim
       with a non-zero presence leaves as a back-invalidation)
   * - EVICT
     - 0
     - none
   * - QUERY, INVALIDATE
     - vp
     - none

.. list-table:: Misses in a poisoned set
   :header-rows: 1
   :widths: 16 30 54

   * - Opcode
     - ``snoop``
     - Effect
   * - READ_SHARED, READ_UNIQUE
     - 16'hFFFF
     - allocate with presence 16'hFFFF and state E, status bit 5
   * - QUERY, INVALIDATE
     - 16'hFFFF
     - none, status bit 5
   * - EVICT
     - 0
     - none, status bit 5

The lookup that finds a word uncorrectable is answered as a miss in a poisoned set
when it misses.

Allocation takes a way and may evict a victim as the specification's section
Replacement states. A victim whose presence is not zero is sent as a
back-invalidation, and its line stays visible as ``vp`` until the credit of that
back-invalidation returns.

For example, cluster 2 holds line L alone (state E). A READ_SHARED by core 41
(cluster 5) hits, returns presence 16'h0004 and snoop 16'h0004, and leaves presence
16'h0024 in state S. A READ_UNIQUE by cluster 2 then returns presence 16'h0024 and
snoop 16'h0020, and leaves presence 16'h0004 in state E.

Back-invalidation
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``bi_addr``
     - ``{6'b0, addr[39:38], tag, set}``, with ``addr[39:38]`` rebuilt from the bank
       number and the tag and set bits (*Snoop filter slice specification*, section
       Address mapping)
   * - ``bi_presence``
     - the victim's presence
   * - ``bi_reason``
     - 0 for a SHARED victim, 1 for an EXCLUSIVE one (2 and 3 are never sent)

A back-invalidation leaves only after every response that its bank produced before
it has left. Back-invalidations of one bank leave in the order in which the bank
produced them. Those of different banks may interleave in any order.

Configuration
=============

A configuration packet is a request on port 0 with opcode 15.

.. list-table:: Packet
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``addr[45]``
     - 1 write, 0 read
   * - ``addr[44:40]``
     - ignored, send zero
   * - ``addr[39:32]``
     - register number
   * - ``addr[31:0]``
     - write data
   * - ``core``
     - ignored
   * - ``txn``
     - returned in the response

The response comes on port 0 with ``hit`` 0, read data bits 31:16 in ``presence``,
bits 15:0 in ``snoop``, and a status code. A write returns zero data.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 20 26 40

   * - Number
     - Name
     - Access
     - Bits
   * - 0x00 to 0x03
     - WAY_DISABLE0 to 3
     - read, write before the first lookup
     - ``[WAYS-1:0]`` ways disabled in bank 0 to 3, reset 0
   * - 0x04
     - SAMPLE_SELECT
     - read, write before the first lookup
     - ``[1:0]`` sets with ``set[1:0]`` equal to it are sampled, reset 0
   * - 0x05
     - THRESHOLDS
     - read, write
     - ``[3:0]`` distant (reset 1), ``[7:4]`` near (reset 15)
   * - 0x06
     - PRED_CLEAR
     - write, reads 0
     - any write sets all counters to 1, answered when the sweep ends
   * - 0x08 to 0x0B
     - ERR_COUNT0 to 3
     - read
     - ``[15:0]`` corrected, ``[31:16]`` uncorrectable, in bank 0 to 3,
       saturating and cleared only by reset
   * - 0x0C
     - ERR_INJECT
     - write, reads 0
     - ``[1:0]`` bank, ``[7:4]`` way, below ``WAYS``, ``[8]`` double error

Unlisted bits read as zero, and writing them has no effect. A packet that names any
other register gets CFG_BAD_REGISTER. These writes get CFG_REFUSED and change
nothing:

- a write to ERR_COUNT0 to 3,
- a write to WAY_DISABLE0 to 3 or SAMPLE_SELECT after the first lookup, that is after
  any accepted request that is not a configuration packet, one answered with an
  error status included,
- a WAY_DISABLE write that sets all ``WAYS`` bits.

ERR_INJECT arms the named way of the named bank. The next tag write to that way by a
lookup issued after the packet stores bit 0 of the word flipped, or bits 0 and 1 for
a double error. The next lookup that reads that set then finds the error.

A packet is applied after everything accepted before it and before everything
accepted at its edge or later, on either port. Both ports are closed from the edge
that accepts it until its answer is queued for port 0, which can be before the
answer leaves while ``rsp0_ready`` is low. With responses accepted at once and
credits available, the response to a packet leaves at most 48 cycles after the
packet was accepted, and the response to a PRED_CLEAR write at most 180 cycles
after.

Reset and initialization
========================

``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid`` and ``bi_valid``
are low in every cycle in which ``rst_n`` is low except the first. In the first
they keep the values registered at the edge before it, so a request can transfer
at the edge that ends it and is then dropped by the reset without a response, and a
response or back-invalidation can leave. After ``rst_n`` rises they stay low until
the slice has written every entry, RRPV, sampler row and counter (about 260
cycles), and ``bi_credit`` is ignored from the reset until then. Hold ``rst_n`` low
for at least four cycles.

A reset in mid-traffic drops every request in flight without a response, forgets
every line and victim, and restores 8 credits and the registers' reset values. The
mesh stop shares the reset, and a reset is legal only together with a reset or flush
of every cache that the slice covers.

The first request accepted in the first cycle with ``req*_ready`` high is served
normally and sees an empty filter. A READ_SHARED then returns hit 0, presence 0,
snoop 0 and status OK.

Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Cycles from acceptance to ``rsp*_valid``
   * - Lookup at any bank, without contention
     - 10
   * - Address or opcode error, without contention
     - at most 10
   * - Configuration packet, as in section Configuration
     - at most 48, PRED_CLEAR 180

Without contention means the bank queues are empty, no write slot is owed at the
bank, ``rsp*_ready`` is high, and for an allocating request a credit and a victim
reservation are free. The bound of the requirements is 11 cycles.

Both ports can transfer a request in the same cycle. The rates of a bank and of
the slice are given in *Snoop filter slice specification*, section Pipeline and
latency.

Requests that meet
==================

This table gives the outcome wherever two transfers can meet on one line or one
resource. Where it says that the order is free, a checker must accept each order,
and the results must equal those of one of the orders applied one after another.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One port, several requests to one line
     - answered in the order accepted, each seeing the earlier ones' updates
   * - One line from both ports at one edge
     - served in the bank's arbitration order, which is free, and the second sees
       the first's update. Take line L absent, a READ_UNIQUE by cluster 2 on port 0
       and a READ_SHARED by cluster 5 on port 1. Either port 0 misses and allocates
       {2} in E, and then port 1 hits, snoops 16'h0004 and leaves {2, 5} in S. Or
       port 1 misses and allocates {5} in E, and then port 0 hits, snoops 16'h0020
       and leaves {2} in E. The two responses may leave in either order, which is
       why the mesh stop keeps a line with unanswered requests on one port.
   * - One line from both ports at different edges
     - the same while both wait in their queues together, and otherwise the order
       of issue
   * - Responses of different banks on one port
     - may leave in any order, matched by ``txn``
   * - An error response and earlier responses on its port
     - the error response may leave first
   * - A request and a pending back-invalidation of its line
     - the victim's presence is in ``presence`` and in the snoop targets (section
       Outcomes). An allocating miss allocates a new entry and leaves the victim
       held. The back-invalidation is still sent with its own presence, and its
       order against this request's response is free. When it reaches a cluster
       after a new grant of the line, the cluster drops the line, writing it back
       if it was modified, and the filter keeps a presence bit too many, which is
       safe.
   * - An EVICT and a pending back-invalidation of its line
     - the victim is unchanged, and its back-invalidation still names the cluster
   * - A credit and lookups of its victim's line
     - a lookup accepted after the credit's edge does not see the victim, and an
       earlier one may
   * - A back-invalidation and the response that granted the line
     - the response leaves first
   * - A back-invalidation and the response produced in the same cycle
     - free
   * - ``bi_valid`` and ``bi_credit`` in one cycle
     - both count
   * - A configuration packet and a port 1 request at one edge
     - the packet is applied first, and the port 1 request is issued after it
   * - A configuration packet amid traffic
     - everything accepted before it is finished first, and both ports are closed
       meanwhile (section Configuration). An ERR_COUNT read counts every lookup
       accepted before the packet and none after.
   * - A THRESHOLDS write or a PRED_CLEAR and the requests after it
     - every request ordered after the packet, a port 1 request at its edge
       included, reads the predictor once the ports reopen and uses the new
       thresholds and counters
   * - A way-disable or sample-select write and the first lookup
     - a lookup accepted at an earlier edge makes the write refused, and a port 1
       lookup at the same edge does not
   * - Training and a lookup on one predictor counter or row
     - a lookup presented to the predictor after the event's window (section
       Predictor) sees it, and one presented inside the window sees the old or the
       new value
   * - A tag or sampler write waiting in the write queue and a lookup of the same set
     - the lookup sees the write, as if the lookups had run one after another in
       issue order
   * - ERR_INJECT and lookups in flight
     - the arm fires on the first tag write to the way by a lookup issued after the
       packet
   * - A reset and anything in flight
     - everything in flight is dropped without a response

Partition ports
===============

The bank and the predictor are tested at their own ports, and this section gives
what those benches rely on. All partition ports are on the partition's west edge.
Every ``scan_out`` is tied 0 in the RTL and stitched in layout. With ``test_mode``
high the macros' enables are held low.

Bank
----

.. list-table:: ``sf_bank`` ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, reset from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chains of the bank
   * - ``req_valid``
     - in
     - 1
     - a request is at the pins in this cycle
   * - ``req_op``
     - in
     - 3
     - 0 READ_SHARED, 1 READ_UNIQUE, 2 EVICT, 3 QUERY, 4 INVALIDATE
   * - ``req_cluster``, ``req_set``, ``req_tag``, ``req_sig``
     - in
     - 4, 8, 30, 12
     - cluster, set, tag, signature
   * - ``pred_rrpv``
     - in
     - 2
     - insertion value, one cycle behind its request
   * - ``req_write_due``
     - out
     - 1
     - one pulse for each write-queue entry created
   * - ``rsp_valid``, ``rsp_hit``
     - out
     - 1, 1
     - result of a lookup
   * - ``rsp_presence``, ``rsp_snoop``
     - out
     - 16, 16
     - as at the slice's response ports
   * - ``rsp_status``
     - out
     - 8
     - only bits 4 and 5 are set by the bank
   * - ``bi_valid``, ``bi_set``, ``bi_tag``
     - out
     - 1, 8, 30
     - victim leaves for the back-invalidation queue
   * - ``bi_presence``, ``bi_reason``
     - out
     - 16, 2
     - as at the slice's back-invalidation port
   * - ``bi_release``
     - in
     - 1
     - pulse, releases the oldest held victim
   * - ``trn_valid``, ``trn_sig``, ``trn_up``
     - out
     - 1, 12, 1
     - training event
   * - ``cfg_way_disable``, ``cfg_sample_select``
     - in
     - 16, 2
     - from WAY_DISABLE *n* and SAMPLE_SELECT
   * - ``cfg_inject_valid``, ``cfg_inject_way``, ``cfg_inject_double``
     - in
     - 1, 4, 1
     - pulse that arms injection
   * - ``cfg_err_corrected``, ``cfg_err_uncorrectable``
     - out
     - 16, 16
     - error counts
   * - ``cfg_init_done``
     - out
     - 1
     - the initialization sweep has ended
   * - ``cfg_idle``
     - out
     - 1
     - no request in B0 to B5 and the write queue empty

A request at the pins in cycle *k* is captured in B0 at edge *k* + 1, and its
``pred_rrpv`` is at the pins in cycle *k* + 1. Its ``rsp_valid``, and its
``bi_valid``, ``trn_valid`` and ``req_write_due`` where it has them, are high for
one cycle in cycle *k* + 6. The bank gives one response for each request, in issue
order, and has no ready.

The driver of a bank must keep the write-due contract. It registers
``req_write_due`` once, keeps a count of owed slots, and in each cycle in which the
count plus the registered pulse is not zero it sends no request and lowers the count
by one. The bank asserts that its write queue (6 entries) never overflows. The
driver pulses ``bi_release`` only for a victim that the bank holds, and it sends an
allocating request only while the bank's held victims plus those it may still create
are fewer than 8. It sends no request before ``cfg_init_done`` and changes
``cfg_way_disable`` and ``cfg_sample_select`` only before the first request. It
pulses ``cfg_inject_valid`` only while ``cfg_idle`` is high, as the slice's
configuration unit does, so that at most one armed injection is in the write queue
or the history at a time.

Predictor
---------

.. list-table:: ``sf_pred`` ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, reset from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains of the predictor
   * - ``lkp0_valid``, ``lkp0_sig``
     - in
     - 1, 12
     - lookup for port 0, straight to the macro read address
   * - ``lkp1_valid``, ``lkp1_sig``
     - in
     - 1, 12
     - lookup for port 1
   * - ``prd0_valid``, ``prd0_ctr``
     - out
     - 1, 3
     - counter for the port 0 lookup
   * - ``prd1_valid``, ``prd1_ctr``
     - out
     - 1, 3
     - counter for the port 1 lookup
   * - ``trn0_valid``, ``trn0_sig``, ``trn0_up`` to ``trn3_*``
     - in
     - 1, 12, 1 each
     - training events from banks 0 to 3
   * - ``cfg_clear``
     - in
     - 1
     - pulse, starts the clear sweep
   * - ``cfg_busy``
     - out
     - 1
     - reset sweep, clear sweep, or training queue not empty

``lkp*_sig`` comes from the top's port register through the signature hash without a
register, and the macro reads at the next edge. A lookup in cycle *k* has its
``prd*_valid`` and ``prd*_ctr`` high in cycle *k* + 2. Between predictions
``prd*_ctr`` keeps the last counter given, and it is 0 from reset until the first
prediction.

The events of one cycle are applied in the order ``trn0`` to ``trn3``, each
saturating. Those that fall in one row (equal ``sig[11:4]``) form one row update,
and each half (``sig[11]``) queues up to four row updates. A half takes the updates
of a cycle in the order of their first events, and the one of rank *r* (0 for the
first) is accepted when *n* + *r* < 4. Here *n* is the number of that half's updates
from earlier cycles still queued in the next cycle, one that leaves the queue in that
cycle included. An update that is not accepted is dropped with its events, and so is
every event presented while ``rst_n`` is low, during a sweep, or with ``cfg_clear``.

An event that is not dropped is seen by every lookup presented 8 or more cycles after
it, plus one cycle for each cycle in which both lookups address the event's half
(``lkp0_valid`` and ``lkp1_valid`` high, both with the event's ``sig[11]``). That is
the event's window, and a lookup presented inside it sees the old or the new value.
A sweep writes 1 to every counter of both copies in 128 cycles. A lookup during a
clear sweep returns the old value or 1.
