======================================
Snoop filter slice specification
======================================

Overview
========

gerbil-sf is the snoop filter slice of a 128-core server processor on ASAP7 at
1.05 GHz. The processor has 32 slices, one at each mesh stop. A slice tracks which
of the 16 core clusters may hold each line in its share of the address space, so
that a request is snooped only at the clusters that may hold the line. A cluster is
eight cores (cluster = ``core[6:3]``).

The slice holds up to 16,384 lines in four banks of 256 sets by 16 ways. It answers
two lookup streams from its mesh stop, and it back-invalidates each line that it
evicts while a cluster may still hold it. The slices together cover about half the
lines that the cores' L2 caches can hold, so the replacement policy decides how many
live lines are back-invalidated. Replacement is static RRIP with a 2-bit
re-reference prediction value (RRPV) for each way. A new line gets its RRPV from a
signature-based predictor of 3-bit counters that is trained on sampled sets.

The reference documents delivered with the requirements describe FFT processors and
define neither insertion nor training. This specification therefore states each
replacement and training rule itself. It follows two published policies, "High
Performance Cache Replacement Using Re-Reference Interval Prediction (RRIP)" for
aging and victim choice, and "SHiP: Signature-based Hit Predictor for High
Performance Caching" for signatures, sampling and training. Where this
specification and those papers differ, the RTL and the testbenches follow this
specification.

All ports are on the west edge, which faces the mesh stop. The LLC data slice is to
the north. The ports, registers and results seen from outside are given in the
companion document *Snoop filter slice ports and registers*, and what the mesh stop
and the chip integration must provide in *Snoop filter slice integration notes*.

::

                  west edge (mesh stop)
   req0, req1 -> port registers, decode,  ->  8 bank queues -> u_bank0 (north)
                 address check, hash         (4 entries)       u_bank1
                      |                                        u_bank2
                      v                                        u_bank3 (south)
                   u_pred  <-------------- training -----------  |
                      |                                          |
   rsp0, rsp1 <- response arbiters and queues <-- results ------+
   bi         <- back-invalidation queue, credits <-- victims ---+

A request is registered at the west edge, decoded and checked, and hashed into a
signature that reads the predictor. It then waits in the queue of its port and bank.
The bank's arbiter issues at most one request a cycle. The bank reads the set from
its 16 tag ways, corrects and compares, ages and picks a victim where the request
allocates, writes the new state, and returns a response, at most one
back-invalidation and at most one training event. The response goes back west to the
response queue of the request's port.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level (module and sign-off name)
     - ``sf_slice``
   * - Bank partition, four copies
     - ``sf_bank``, instances ``u_bank0`` to ``u_bank3``
   * - Predictor partition, one copy
     - ``sf_pred``, instance ``u_pred``
   * - Clock and reset
     - ``clk`` (1.05 GHz), ``rst_n`` (active low, synchronous to ``clk``)
   * - Modes
     - ``func`` (0.952 ns), ``capture`` (0.952 ns, ``test_mode`` = 1,
       ``scan_en`` = 0), ``shift`` (10 ns, ``test_mode`` = 1, ``scan_en`` = 1)
   * - Sizing parameter
     - ``WAYS`` in the RTL package, 16 as built, 6 to 16 accepted

At six ways the slice loses over a third of its cells and 40 of its 76 macros. The
parameter stays at 16 unless a level cannot be signed off at that size.

Address mapping
===============

A request carries a 46-bit line address ``addr[45:0]``, which is physical address
bits 51:6. The implemented physical address has 46 bits, so ``addr[45:40]`` must be
zero. A lookup with any of those bits set is answered with an address error and
never reaches a bank.

.. list-table:: Fields taken from a request
   :header-rows: 1
   :widths: 22 38 40

   * - Field
     - Bits
     - Use
   * - Bank
     - XOR of the twenty groups ``addr[2i+1:2i]``, i = 0 to 19
     - selects one of four banks
   * - Set
     - ``addr[7:0]``
     - one of 256 sets in the bank
   * - Tag
     - ``addr[37:8]``
     - 30 bits, stored in the way
   * - ``addr[39:38]``
     - bank XOR the XOR of the 19 groups of ``addr[37:0]``
     - not stored, recovered from the bank
   * - Cluster
     - ``core[6:3]``
     - presence bit ``16'b1 << cluster``
   * - Page
     - ``addr[45:6]``
     - 40 bits, a 4 KB page, feeds the signature

Bank, set and tag together identify the line, because the bank bits give back
``addr[39:38]``. The back-invalidation port rebuilds the full line address this way.

The signature is 12 bits::

    sig = page[11:0] ^ page[23:12] ^ page[35:24] ^ {8'h00, page[39:36]}
        ^ {core[6:0], 5'b0} ^ {8'h00, opcode[3:0]}

The opcode is part of the signature, so a shared and a unique read of one page by one
core train different counters.

.. list-table:: Example (line address 0x00AB_CDEF_0123, core 37, READ_SHARED)
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Value
   * - Bank
     - 1
   * - Set, tag
     - 0x23, 0x2BCD_EF01
   * - ``addr[39:38]``
     - 2 (the 19 low groups XOR to 3, and 3 XOR 1 = 2)
   * - Cluster, presence bit
     - 4, 16'h0010
   * - Page, signature
     - 0x2_AF37_BC04, 0x970
   * - Sampled
     - when SAMPLE_SELECT is 3

Operations
==========

Each lookup makes one pass through its bank. The pass reads the set from the 16 tag
ways, the RRPV array and the sampler. It corrects each way's word, compares the tags,
resolves a hit against the ways and the bank's victim buffer, and, for an allocating
miss, ages the set and picks a victim. It then writes the new entry, the RRPVs and
the sampler row, and returns its results.

A way holds one entry in one of four states.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Meaning
   * - INVALID
     - 0
     - free, and taken first by an allocation
   * - SHARED
     - 1
     - the clusters in the presence field may hold the line, possibly more than one
   * - EXCLUSIVE
     - 2
     - exactly the cluster in the presence field may hold the line and may have
       written it (after a poisoned-set allocation, all 16)
   * - POISONED
     - 3
     - the word was found uncorrectable, and the way is never matched and never a
       victim

An entry matches a lookup when its way is enabled, its state is SHARED or EXCLUSIVE
and its corrected tag equals the request's tag. A line is allocated only on a miss,
so at most one way matches. The victim buffer holds each evicted line whose presence
was not zero until the credit of its back-invalidation returns. A lookup whose set
and tag equal those of a held victim sees that victim's presence, written ``vp``
below, and adds it to its snoop targets. A line is therefore never reported absent
while a cluster may still hold it.

The five lookup opcodes are READ_SHARED (0) and READ_UNIQUE (1), which allocate on a
miss, and EVICT (2), QUERY (3) and INVALIDATE (4), which never allocate. Opcode 15 is
a configuration packet. The outcome of each opcode, the state it leaves and the
response fields are given in *Snoop filter slice ports and registers*, section
Outcomes.

A hit by a cluster that is already present, which changes neither presence nor
state, on a line whose sampler entry needs no change, writes no tag way and no
sampler row. Its RRPV still goes to 0 where the opcode promotes. Such hits take no
write slot (section Queues and flow control gives the rate that they run at).

Replacement
===========

Replacement is static RRIP over the candidate ways of the set. The candidates are the
enabled ways that are not POISONED.

Allocation takes the lowest-numbered INVALID candidate if there is one, and ages
nothing. Otherwise let *m* be the largest RRPV among the candidates. Every candidate's
RRPV is raised by 3 - *m* (aging), and the victim is the lowest-numbered candidate
whose RRPV is then 3. The new line gets the insertion value as its RRPV. A set with
no candidate at all allocates nothing, and the response is still given as for a
poisoned set.

A hit by READ_SHARED or READ_UNIQUE sets the way's RRPV to 0. Nothing else changes an
RRPV. In particular QUERY and EVICT hits leave it as it was, and a freed way keeps
its old RRPV, which does not matter because an INVALID way is taken before any aging.

.. list-table:: Aging examples (four candidates, ways 0 to 3)
   :header-rows: 1
   :widths: 30 30 40

   * - RRPVs before
     - after aging
     - victim
   * - 2, 0, 3, 1
     - 2, 0, 3, 1
     - way 2
   * - 1, 0, 2, 1
     - 2, 1, 3, 2
     - way 2
   * - 0, 1, 1, 0
     - 2, 3, 3, 2
     - way 1

The insertion value comes from the predictor counter *c* of the request's signature
and two 4-bit thresholds, distant *d* and near *n*, in the THRESHOLDS register::

    rrpv = (c < d) ? 3 : (c >= n) ? 1 : 2

After reset *d* = 1 and *n* = 15, so a line is inserted at 3 when its counter is 0
and at 2 otherwise. *d* = 8 inserts all lines at 3 whatever the predictor says,
which is the configuration in which the slice testbench checks exact results.
*d* = 0 with *n* = 15 inserts all lines at 2, which is plain SRRIP.

Each bank keeps the RRPVs in a 128 x 64 array with two sets in a row. Set *s* is in
row ``s[7:1]``, and way *w* of it is at bits ``32*s[0] + 2*w +: 2``. A write covers
one set under its write mask, so the other set of the row is never disturbed, and
RRPV writes use the array's own write port and take no issue slot.

Prediction and training
=======================

The predictor holds 4,096 3-bit saturating counters indexed by the signature, in two
identical copies, one for each request port. A lookup reads the copy of its port.
Training writes both copies, so the two ports see the same counters. After reset and
after a clear all counters are 1. Predictions are hints. They choose an RRPV and
never affect coherence.

Each copy is two 128 x 64 macros split by ``sig[11]`` (``u_ctr0_lo``, ``u_ctr0_hi``
for port 0, ``u_ctr1_lo``, ``u_ctr1_hi`` for port 1). The counter is in row
``sig[10:4]``, slot ``sig[3:0]``, at bits ``4*slot +: 3``. Bit ``4*slot+3`` is zero.

Training follows SHiP on sampled sets. A set is sampled when ``set[1:0]`` equals
SAMPLE_SELECT (0 after reset), which gives 64 sampled sets in each bank. The
sampler keeps one 256-bit row for each sampled set, at row ``set[7:2]``. Way *w* of
the row is at bits ``14*w+13 : 14*w`` as {valid, re-referenced, ``sig[11:0]``}, and
bits 255:224 are zero.

.. list-table:: Training rules in a sampled set
   :header-rows: 1
   :widths: 45 55

   * - Event at way *w*
     - Action
   * - READ_SHARED or READ_UNIQUE hit, sampler entry valid, re-referenced 0
     - train up with the stored signature, set re-referenced to 1
   * - same hit, re-referenced already 1
     - nothing
   * - allocation into way *w*, old entry valid, re-referenced 0
     - train down with the stored signature, then store {1, 0, request signature}
   * - allocation into way *w*, otherwise
     - store {1, 0, request signature}
   * - entry freed by EVICT or INVALIDATE
     - clear valid, no training
   * - any lookup in a set that is not sampled
     - nothing

A lookup emits at most one training event. Each bank sends its events to the
predictor's own input (bank *b* on ``trn<b>_``), so up to four events arrive in a
cycle. The events of one cycle are applied in the order of bank 0 to bank 3, each
saturating on its own (up to at most 7, down to at least 0), and later cycles after
earlier ones.

The events of one cycle that fall in one row form one row update. Each half of the
predictor (``sig[11]``) queues up to four row updates, which wait for a macro read
port that the lookups leave free, and then write both copies under the write mask.
The predictor takes four events each cycle and never stalls. A half takes the
updates of a cycle in the order of their first events, and the one of rank *r* (0
for the first) is accepted when *n* + *r* < 4. Here *n* is the number of that half's
updates from earlier cycles still queued in the next cycle, one that leaves the
queue in that cycle included. An update that is not accepted is dropped with its
events, and events that arrive during a clear or the reset sweep are dropped too.

An event that is not dropped is visible to every lookup presented to the predictor
8 or more cycles after the event reached it, plus one cycle for each cycle in which
both lookups address the event's half, because its queue then has no read port. A
lookup inside that window may see the old or the new value.

The top reads the counter for an allocating request at E1, right after it leaves the
port register, and turns it into an insertion value with the thresholds. The bank
gets that value on ``pred_rrpv`` one cycle behind the request, also when the request
waited in its queue.

Error handling
==============

The slice answers bad requests with an error status and changes no state for them.
Tag words are protected by SEC-DED, and errors that it finds are counted in each
bank.

.. list-table:: Errors
   :header-rows: 1
   :widths: 30 70

   * - Error
     - Handling
   * - Lookup with ``addr[45:40]`` not zero
     - ADDR_ERROR with hit, presence and snoop 0. No state changes, and the request
       never reaches a bank.
   * - Opcode 5 to 14, or 15 on port 1
     - OPCODE_ERROR, handled as above
   * - Single-bit error in a way's word
     - the corrected word is used, status bit 4 is set, the bank's corrected count
       goes up by one, and the corrected word is written back through the write
       queue
   * - Double-bit error in a way's word
     - the uncorrectable count goes up by one, and the way is rewritten as POISONED
       with tag and presence zero and good check bits. This lookup, if it misses,
       and each later miss in the set get the poisoned-set answer with status
       bit 5.
   * - Configuration packet refused or naming no register
     - CFG_REFUSED or CFG_BAD_REGISTER, no change (section Configuration)

A lookup writes back every word that it corrects, in the write slot of its own
write-queue entry, and the way that it rewrites as its hit or its victim gets that
new entry instead. Each way keeps the corrected words of the waiting entries in a
scrub store of four words beside its macro, which is the most entries that can wait
under the write-due contract (section Queues and flow control).

A tag word is 64 bits, ``{9'b0, check[6:0], data[47:0]}``, where the data is
``{state[1:0], tag[29:0], presence[15:0]}`` and the seven check bits cover the 48
data bits. The top nine bits are written zero and ignored on read.

A poisoned way has lost the address and presence of the line it held, and any
cluster may still hold that line. A miss in a poisoned set is therefore answered with
every cluster in its presence (16'hFFFF) and, except for an EVICT, in its snoop
targets, and an allocating miss there allocates with all clusters present and state
EXCLUSIVE. Presence thus keeps its meaning, the clusters that may hold the line, and
a READ_SHARED there is granted S by the grant rule (*Snoop filter slice ports and
registers*, section Status). The lookup that finds the double error gives that
answer itself, so the lost line is never reported absent, even once. A hit in a
poisoned set is answered normally, because a line occupies one way only.

Each count goes up by one for each lookup that meets that kind of error, however
many of the set's words it corrects or poisons. Both counts are 16 bits wide,
saturate at 0xFFFF, clear only at reset, and are read through ERR_COUNT0 to
ERR_COUNT3. Results follow the rule of one lookup at a time
(section Ordering and consistency rules), so a corrected word is counted once, by the
lookup that first reads it, even when a later lookup read the macro before the
write-back landed.

For test, an ERR_INJECT write arms one way of one bank. The next tag write to that
way by a lookup issued after the packet stores the word with bit 0 flipped, or bits
0 and 1 for a double error, and the arm is then used up. A second ERR_INJECT to the
same bank replaces an arm that has not been used. An arm on a disabled way never
fires.

Configuration
=============

Configuration packets arrive in-band on request port 0 with opcode 15. They set the
way-disable masks, the sampled sets and the insertion thresholds, clear the
predictor, read the error counts and arm error injection. The packet format and the
register map are in *Snoop filter slice ports and registers*, section Configuration.

A packet is applied only when everything accepted before it has finished, so that no
lookup sees half a change. Both request ports are closed meanwhile, and a port 1
request accepted at the same edge waits in its port register and is issued after the
packet. Once each bank queue ahead of the packet, each bank pipeline and write queue
(``cfg_idle``) and the training path to the predictor are empty, the packet is
applied, its answer is queued for response port 0, and the ports reopen. A
PRED_CLEAR write is answered when its sweep of 128 rows has ended. With responses
accepted at once and credits available, the drain takes about 25 cycles, and the
bounds on the answers are in *Snoop filter slice ports and registers*, section
Configuration.

The way-disable masks and SAMPLE_SELECT can be written only before the first lookup
after reset. The first lookup is the first accepted request that is not a
configuration packet, including one answered with an error status. A later write,
or a mask that disables all ways, is refused with CFG_REFUSED. This keeps each
tracked line in an enabled way and each sampler row consistent with its set.

Reset and initialization
========================

The slice has one clock domain, ``clk``, and one reset, ``rst_n``. A reset of that
domain is a reset of the whole slice. No partition can be reset alone. ``rst_n`` is
synchronous and active low. The top registers it twice and sends it to the
partitions, and each partition registers it once more before use. Hold it low for at
least four cycles so that each level sees it.

A reset empties the bank queues, the in-flight FIFOs, the response and
back-invalidation queues, the victim buffers and the write queues, and drops every
request in flight without a response. It restores 8 back-invalidation credits and the
reset values of the configuration registers (no way disabled, SAMPLE_SELECT 0,
distant threshold 1, near threshold 15), clears the error counts and disarms
injection. When ``rst_n`` rises, each bank writes an INVALID entry with good check
bits to each way of all 256 sets, RRPV 3 to each way and zero to each sampler row,
and the predictor writes 1 to all counters of both copies. This takes about 260
cycles, 256 for the sets and a few for the reset pipeline.

No port accepts a transfer while the logic behind it is in reset or initializing.
The edge that samples ``rst_n`` low clears the registers that drive ``req0_ready``,
``req1_ready``, ``rsp0_valid``, ``rsp1_valid`` and ``bi_valid``, so they are low
from the second cycle in which ``rst_n`` is low. In the first they keep their
values, and a request that transfers at the edge that ends it is dropped with the
requests in flight. After ``rst_n`` rises they stay low until all four banks
report ``cfg_init_done`` and the predictor is no longer busy. Until then
``bi_credit`` is ignored, and the top sends no request to a bank and no lookup to
the predictor.

The first request accepted in the first ready cycle is served normally and sees an
empty filter. A READ_SHARED then misses with presence and snoop zero and status OK,
and allocates the lowest enabled way with state EXCLUSIVE, the requester's presence
bit and an RRPV of 2 (counter 1 under the reset thresholds). In a sampled set its
sampler entry becomes {1, 0, signature}, and no training event is sent.

The filter forgets all lines at reset. The mesh stop shares this reset, and a reset
of the slice is legal only together with a reset or flush of every cache that it
covers. A testbench resets its model of the clusters with it.

Ordering and consistency rules
==============================

These rules hold at the ports whatever the timing inside the slice.

- A bank serves its lookups one at a time in issue order. Each response,
  back-invalidation, training event, status bit and error count equals that of the
  same lookups applied one after another in that order, whatever their spacing.
  Forwarding and the write queue are never visible at the ports.
- Requests from one port to one line are answered in the order in which they were
  accepted.
- Two requests to one line from different ports are served in the bank's
  arbitration order, and the second sees the first's update. That order is free,
  also for two requests accepted at the same edge. The one exception is a
  configuration packet, which is ordered ahead of a port 1 request accepted at the
  same edge.
- Responses on the two ports are not ordered against each other, and the snoops
  that they carry must act in lookup order. The mesh stop therefore sends each
  further request to a line on the port of that line's unanswered requests, and
  uses either port only when none is unanswered (an address bit can choose the
  port). Otherwise an INVALIDATE can free an entry, a read on the other port can
  miss and be granted E, and that grant can leave before the INVALIDATE's snoop,
  so two clusters end up owning the line.
- The mesh stop applies responses and back-invalidations to the clusters in the
  order in which they leave the slice.
- A READ_SHARED requester is granted E or S by the grant rule of *Snoop filter
  slice ports and registers*, section Status. A held victim's presence counts
  because the victim's holders keep their copies until the back-invalidation
  reaches them. The entry may still say EXCLUSIVE, which only causes a spare snoop
  later.
- A snoop that finds a fill pending at its target is held and applied when the fill
  lands. An invalidating snoop drops the fill, and a downgrading snoop makes it land
  in S. A back-invalidation acts on the copy that a cluster holds when it arrives
  and leaves a pending fill alone.
- Responses on one port may leave out of order across banks, and the requester
  matches them by transaction ID. Responses of one bank to one port leave in issue
  order.
- Address and opcode errors take no bank slot, and their responses may leave ahead
  of earlier responses on their port.
- A back-invalidation from bank *b* leaves only after every response that bank *b*
  produced before it has left, so a back-invalidation never overtakes the response
  that granted the line. Its order against the response produced in the same cycle,
  and against later responses for the same line, is free.
- Back-invalidations from one bank leave in the order in which they were produced.
  Credits return in send order.
- A victim's presence is added to the answers for its line until its credit returns.
  The mesh stop returns a credit only after every cluster named in the
  back-invalidation has invalidated the line.
- Inclusion holds. Each cluster that holds a line, or has a fill in flight for it,
  is in the presence of the line's entry or of a held victim of that line. A
  cluster enters at the response that grants the line. It leaves at its own EVICT,
  at a READ_UNIQUE or INVALIDATE response that names it as a snoop target (the mesh
  stop then invalidates its copy), or at the credit of a back-invalidation that
  named it.
- A configuration packet takes effect after everything accepted before it and before
  everything accepted at its edge or after it.

The message protocol and the bank pipeline are model-checked at the smallest size at
which requests collide (2 ports, 2 clusters, one set of 2 ways, one credit). The
rules above on ports, grants, snoops and back-invalidations, and the pipeline
figures in sections Pipeline and latency and Queues and flow control, are those on
which the models pass. Without any one of them a model finds a failing case. The
document *Protocol and pipeline model checking* gives the models, what they leave
out, and the tests that their counterexamples became.

Pipeline and latency
====================

Edges are counted from the edge at which the request is accepted (E0). A response
leaves when ``rsp*_valid`` is first high.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Level
     - Stage
   * - E0
     - top
     - port register
   * - E1
     - top
     - decoded and written to its bank queue, signature presented, predictor macros
       read
   * - E2
     - top
     - issued into the bank launch register, predictor output register
   * - E3
     - bank
     - B0, input register at the bank's west pins (the insertion value follows on
       ``pred_rrpv`` one cycle behind its request)
   * - E4
     - bank
     - B1, set index driven east to the 16 tag macros, which read at this edge
   * - E5
     - bank
     - B2, tag words captured beside each macro with their syndromes; the RRPV
       macro reads the set of B1
   * - E6
     - bank
     - B3, SEC-DED correction, tag compare and the entry's own update for each way,
       beside its macro; the sampler macro reads the set of B2
   * - E7
     - bank
     - B4, hit resolved from each way's flags, the hit's update taken from the row
       gather, the previous lookup or a write-queue stage, forwarding patch, aging,
       victim and insertion value
   * - E8
     - bank
     - B5, hit or victim entry and scrubbed entry gathered along the row, writes
       queued, and response, back-invalidation and training launched west
   * - E9
     - top
     - response return register
   * - E10
     - top
     - response arbitration and output register

A lookup's response leaves 10 cycles after it was accepted, at each bank, without
contention. That is one cycle inside the bound of 11, and the predictor read of a
miss falls inside it. The spare cycle is kept for a flop stage that the floorplan may
need on the long top-level routes. At the bank's pins the latency is fixed at 6
cycles. A request at the pins in cycle *k* is captured in B0 at edge *k* + 1, and its
registered results are high in cycle *k* + 6.

B4 is a one-cycle loop. The next request to the same set enters B4 one cycle later
and takes the updated tags, presence, RRPVs and sampler row by forwarding, so
age-and-victim for one set and the forward to the next request take one cycle. Tag
and sampler writes wait in the write queue for a free macro slot. A forwarding
history holds each update from B4 until three cycles after its macro write, which
covers each lookup that read the macros before that write. Two cycles are too few.
The update leaves at the third edge after the edge of its write, so it is held in
the two cycles between. A lookup that reads the tag macros after the write takes
nothing from the history, so it sees the stored word and any error struck into it
since.
The RRPV word is written at B5 through its own port, and a read at the same edge
returns the old word, so RRPV updates go through the history too. The sampler row,
which has no write mask, is part of the loop and the history, so a write-back from
stale data never clears a re-referenced bit. The victim buffer is matched in B4 and
takes the B4 result at the same edge, so the next lookup sees the victim of the
lookup ahead of it without forwarding.

Peak throughput is two accepted requests a cycle, one on each port, and a bank issues
at most one lookup a cycle. A bank whose lookups all write takes one lookup in two
cycles, because each write needs a free macro slot. On hashed addresses the slice
sustains 1.5 lookups a cycle at ``WAYS`` = 16, the built size. A queue model of 2
ports, 4 banks and 4-entry queues at that write rate gives 1.75 a cycle. The
back-invalidation port carries one message a cycle, which also limits lookups that
evict a present line to one a cycle.

Queues and flow control
=======================

Banks never stall. The top issues a request to a bank only when each resource that
the request will need on its way out has been reserved, and it leaves the bank a
free slot for each tag or sampler write.

.. list-table:: Queues
   :header-rows: 1
   :widths: 24 16 10 50

   * - Queue
     - Where
     - Depth
     - Rule
   * - Bank queue, one for each port and bank pair (8)
     - top
     - 4
     - requests wait here for issue
   * - In-flight FIFO, one for each bank
     - top
     - pipeline
     - port, transaction ID and core of each request in the bank's pipeline, which
       answers in issue order
   * - Response queue, one for each port
     - top
     - 12
     - a slot is reserved at issue and used when the result returns
   * - Back-invalidation queue
     - top
     - 24
     - a slot is reserved at the issue of an allocating request
   * - Credit counter
     - top
     - 8
     - one credit for each back-invalidation sent and not yet returned
   * - Victim buffer, one for each bank
     - bank
     - 8
     - victims held until their credit returns, counted at the top with the
       bank's victim reservations
   * - Write queue, one for each bank
     - bank
     - 6
     - tag and sampler writes waiting for a macro slot
   * - Scrub store, one for each tag way
     - bank
     - 4
     - corrected words of waiting write-queue entries, written back in their
       entry's slot
   * - Training queue, one for each half (``sig[11]``)
     - predictor
     - 4
     - row updates waiting for a macro read port that lookups leave free

Each bank's arbiter chooses between the heads of its two queues, alternating when
both hold a request, and issues at most one request a cycle. It issues a request only
when all of these hold:

- a slot in the response queue of the request's port is reserved for it,
- for an allocating opcode (READ_SHARED, READ_UNIQUE), a victim reservation of its
  bank and a slot in the back-invalidation queue are reserved for it too, because
  the top cannot know at issue whether the lookup will hit,
- the bank is owed no write slot (see below),
- no configuration packet accepted earlier is waiting to be applied.

A response slot is held from issue until the response enters the port's output
register, 8 cycles when ``rsp*_ready`` is high, and one slot of each port is kept
for a response from the port register (an error or a configuration answer), so the
queue of 12 covers one request a cycle on its port with room to spare. A bank
has 8 victim reservations, as many as its victim buffer has entries, and each held
victim takes one. A reservation lasts from issue until the lookup's result reaches
the top's return register, 8 cycles, and it is counted free in the cycle in which it
returns, so one bank can take an allocating request every cycle while it holds no
victim. The 8 reservations cover those 8 cycles exactly, so a flop stage added on
the route to the bank or back would need a ninth. When the lookup
evicts a line with a non-zero presence, the reservation stays held by that victim
until the credit of its back-invalidation returns. A back-invalidation slot is held
from issue until two cycles after the result returns, about 10 cycles, or, when the
lookup sends a back-invalidation, until that message leaves the queue. Two allocating
requests a cycle, one from each port, therefore need 20 slots, and the queue of 24
leaves room. A stream of READ_SHARED hits that change nothing thus runs at one
lookup a cycle at a bank and two a cycle for the slice, as QUERY does.

The write-due contract keeps the write queue bounded. The bank pulses
``req_write_due`` once for each write-queue entry that it creates, in the cycle of
that lookup's B5. The top registers the pulse once and keeps a count of owed slots.
In a cycle in which the owed count plus the registered pulse is not zero, the top
sends that bank no request, and the count drops by one. A cycle with no request at
the bank's pins also lets the bank write. Each registered pulse takes the issue
slot of its own cycle, so the owed count never rises above zero under this
contract, and the count is kept as a guard. Up to seven more requests can reach
the bank between the lookup that creates the first entry and the first free slot
that it earns. The pipeline model finds that queues of two and three entries
overflow and that four is the least depth that never does, so the queue of six
entries (``WRITE_QUEUE_DEPTH``) keeps two of margin. The bank asserts that it never
overflows. While the queue holds an entry, at most three cycles in a row pass
without a queued write.

A bank writes an evicted line with a non-zero presence into its victim buffer in the
same cycle as it sends the back-invalidation. The entry stays there until the top
pulses ``bi_release``, which releases the oldest. The top keeps the bank number of
each back-invalidation that it sends, and when a credit returns it releases the
oldest victim of the bank whose back-invalidation that credit belongs to. This works
because credits return in send order. The slice starts with 8 credits, sends a
back-invalidation only with a credit, and gets one credit back in each cycle in which
``bi_credit`` is high.

Partitions
==========

The slice is built in two levels. The banks and the predictor are hardened
partitions, and the top places them and holds the logic between them.

.. list-table:: Partitions
   :header-rows: 1
   :widths: 14 16 34 10 10 8 8

   * - Partition
     - Instances
     - Content
     - Cells, planned
     - Cells, first synthesis
     - Macros
     - Chains
   * - ``sf_slice``
     - top
     - port registers, decode, address check, signature hash, configuration unit,
       crossbar with 8 bank queues, in-flight FIFOs, response arbiters and queues,
       back-invalidation queue and credits, training path, reset pipeline
     - 35,000
     - 20,719
     - none
     - 4
   * - ``sf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16 tag ways, RRPV array, sampler, B0 to B5, write queue, forwarding
       history, victim buffer, error counts, initialization sweep
     - 60,000 each
     - 29,787 each
     - 18 each
     - 8 each
   * - ``sf_pred``
     - ``u_pred``
     - 4,096 counters in two copies, two lookups a cycle, training merge, clear
       and reset sweeps
     - 10,000
     - 6,542
     - 4
     - 4

The plan counted about 285,000 cells in all, and the first synthesis gives about
146,000, of which about 34,000 are flops. Each partition has
all its pins on its west edge. The bank's port prefixes are ``req_``, ``pred_``,
``rsp_``, ``bi_``, ``trn_`` and ``cfg_``. The predictor's are ``lkp0_``,
``lkp1_``, ``prd0_``, ``prd1_``, ``trn0_`` to ``trn3_`` and ``cfg_``. Both have
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. The
partition port lists and their cycle contracts are in *Snoop filter slice ports and
registers*, section Partition ports.

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 34 12 20 16 8 10

   * - Use
     - Count
     - Kit macro
     - Size (um)
     - Ports
     - Wrapper
   * - Tag way, 256 sets x 64 bits
     - 16 a bank
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1RW
     - ``sf_sram_256x64``
   * - RRPV, two sets a row, write mask
     - 1 a bank
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W
     - ``sf_rf_128x64``
   * - Sampler, 64 sampled sets
     - 1 a bank
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1RW
     - ``sf_sram_64x256``
   * - Predictor counters
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W
     - ``sf_rf_128x64``

That is 76 macros at 16 ways and 36 at 6. Each macro sits behind a wrapper with a
simulation model written for the project, because the kit ships stubs or models
with other pins. All signal pins of each macro are on its left edge on M4. The
Liberty of each macro has one typical view (218 ps clock to output, 50 ps setup and
hold), so macro instances are timed with a 10% derate, and each figure that rests on
them is an estimate. With ``test_mode`` high each macro's enables are held low. The
memories are not scanned, and their contents and outputs stay still in test.

The tag word is given in section Error handling, the RRPV row in section
Replacement, and the sampler and predictor rows in section Prediction and training.

Floorplan
=========

The outline is a rectangle of 1.4:1 with its short edge west, where all ports face
the mesh stop. The four banks are stacked north to south against the east edge,
bank 0 at the north next to the LLC data slice, and a strip along the west edge
holds the predictor, the top logic and a bus band. The sizes below come from the
first synthesis of each level at full size, with the planned cell counts beside
them. They are set again from each later synthesis, and layout may move them.

.. list-table:: Area
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - Bank
     - Predictor
     - Top
   * - Macros (um\ :sup:`2`)
     - 16 x 702.2 + 280.9 + 1,556.1 = 13,073
     - 4 x 280.9 = 1,124
     - none
   * - Cells, planned
     - 60,000 (6,900 um\ :sup:`2`)
     - 10,000 (1,150 um\ :sup:`2`)
     - 35,000 (4,025 um\ :sup:`2`)
   * - Cells, first synthesis
     - 29,787 (4,272 um\ :sup:`2`)
     - 6,542 (782 um\ :sup:`2`)
     - 20,719 (3,741 um\ :sup:`2`)
   * - Utilization
     - 62%
     - 64%
     - about 31% in the strip
   * - Core needed, planned cells
     - 32,214 um\ :sup:`2`
     - 3,552 um\ :sup:`2`
     -
   * - Core needed, with scan flops
     - 17,630 / 0.62 = 28,435 um\ :sup:`2`
     - 1,929 / 0.64 = 3,014 um\ :sup:`2`
     -

The planned counts assumed about 0.115 um\ :sup:`2` a cell. The first synthesis
gives about half the planned cells in each partition, and the scan flops add about
2% to the bank's area. Later syntheses move these figures by a few percent, and the
floorplan scripts derive the sizes below afresh from each one.

The bank's width is set by its macro row. The 16 tag macros stand in 8 facing
pairs, MY on the left of a pair and R0 on the right, so that both turn their pins
into a channel of 8 um between them. The RRPV and sampler macros sit at the middle
of the row, above the age and victim logic, with a channel of their own, and the
request input logic takes a strip of 32 um at the west end. That gives
16 x 16.72 + 8.36 + 33.25 + 9 x 8 + 32 = 413.1 um. The height then follows from the
utilization, 28,435 / 413.1 = 68.8 um, so with its margins the bank is 414.2 x
69.9 um. Under the 46.8 um sampler the logic band is 20.0 um high, and under the
42.0 um tag macros 24.9 um. Capture registers, correction and compare for each way
are placed in the band beside its pair. With the planned cells the same row would
have needed 78 um of height.

The predictor's width is one pair of counter macros with its pin channel and halos,
2 x 8.36 + 8 + 2 x 2 = 28.7 um, and its height 3,014 / 28.7 = 105 um, so it is
about 30.0 x 106.1 um with its margins.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Size (um)
     - Derivation
   * - Bank
     - 414.2 x 69.9
     - macro row, then 62%
   * - Predictor
     - 30.0 x 106.1
     - one counter pair, then 64%
   * - West strip
     - 54.8
     - predictor 29.8, a column of top logic 15, a bus band 10
   * - Slice outline
     - 470.1 x 335.9
     - 54.8 + 414.2 + margins wide, width / 1.4 high
   * - Bank stack
     - 291.7
     - 4 x 69.9 + 3 channels of 4 um, at most 12 um each
   * - Spare height
     - 43.1
     - split north and south of the bank stack

The slice is as wide as the strip and a bank, and its height follows from the
1.4:1 outline. The four banks take 291.7 um of the 334.8 um core height, so the
outline has room for banks up to 80 um high, more than the plan's estimate of 78 um.
The top logic (3,741 um\ :sup:`2`) goes into a column of 15 um between the
predictor and the bus band, which keeps the crossbar and the port logic next to
the ports at mid-height and shortens the worst paths of the placed top, and into
the strip north and south of the predictor. That is about 11,900 um\ :sup:`2`
of strip at 31%, with the spare rows at the north and south edges besides.

Banks 1 and 3 are placed MX, so the logic bands of banks 0 and 1 face each other
across their channel, and so do those of banks 2 and 3. Each bank's 253 signal pins
are on its own west edge, on M4, 0.239 um apart. No top-level bus crosses a
partition, and the top routes over partitions only on M7.

The predictor is placed against the west edge at mid-height and mirrored (MY), so
that its pins face east, toward the column of top logic and the bus band. The
request and response ports are on the edge just north and south of it, beside the
crossbar and the port registers that feed it. The predictor covers no bank's pin
edge, because the 10 um bus band runs between the strip and the whole bank column.
The band carries the buses of the outer banks past the inner ones. At the height of
bank 1 it holds bank 0's 253 signals and some of bank 1's, on about 640 vertical
tracks (M3, M5 and M7 over 10 um) less the supply straps, so it runs at about half
its capacity.

The farthest tag macro is about 400 um east of its bank's pins. B1 carries the set
index there in one cycle, and B5 brings the results back.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 3e80e6f. A later RTL change needs a reason from a
report, a review or a failing test. The outlines of the first routed layouts, sized
from the utilization targets, are these. They are now fixed. Each level's flow
gives its die and core outright (core 0.54 um inside the die), the sign-off limits
hold each die area as a goal, and the floorplan check fails when a die moves.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 30 30 20 20

   * - Level
     - Die (um)
     - Area (um\ :sup:`2`)
     - Utilization at floorplan
   * - ``sf_bank``
     - 381.24 x 75.87
     - 28,925
     - 62%
   * - ``sf_pred``
     - 25.81 x 125.82
     - 3,248
     - 64%
   * - ``sf_slice``, release 1.0
     - 465.59 x 332.64 (1.400:1)
     - 154,874
     - not set, outline from the strip and the bank
   * - ``sf_slice``, from release 1.1
     - 436.59 x 311.85 (1.400:1)
     - 136,150
     - not set, outline from the bank stack (section Outline of release 1.1)

The table of main sizes gives the planning estimate, and this one the layout. The
channel that the re-reference array and the sampler share is 9 um, not the 6 um of
the other pin channels, which made the bank 3 um wider than its first placed
layout.

The first RTL change after freeze arms the RTL's assertions once the reset has been
low for four cycles. It adds no logic to the netlists. From a random start, the
slice's gate-level runs fired the bank's request check at time 0, because the
reset pipeline gave a short pulse before the top was reset (run r11).

The second, in release 1.2, makes each error count step by one for each lookup
that meets its kind of error, as section Error handling says, where the bank had
added the number of ways (section Release 1.2). The soft error bench's
``two_ways`` and ``count_once`` runs show the difference. The bank's B4 copy of
the uncorrectable count now holds bits 0 and 1 of the count and, in bit 2, whether
bits 2 and up are set, which is the form that the metal change builds.

The third, in release 1.3, closes errata E1 and E2 of release 1.2, which the soft
error bench's ``write_back_all`` and ``history_expiry`` runs show (section Release
1.3). A lookup writes back every word that it corrects, from a scrub store beside
each way, and the history drops each written update two cycles after its macro
write. The B4 copies of the error counts become one flag for each kind.

Outline of release 1.1
----------------------

Release 1.1 takes 12% off the slice, which is placed 32 times on the chip. The
partitions keep the outlines above. In release 1.0 the bank stack's height at the
1.4:1 aspect set the slice's width, and the west strip was about 31% used. The
stack now fills the core's height, with channels of 1.5 um between the banks and
about 1.4 um at each end, and the strip takes the width that the banks leave.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - Release 1.1
   * - Die (um)
     - 465.59 x 332.64
     - 436.59 x 311.85
   * - Area (um\ :sup:`2`)
     - 154,874
     - 136,150
   * - Channels between banks (um)
     - 4
     - 1.5
   * - Gaps at the stack's ends (um)
     - 8
     - about 1.4
   * - West strip (um)
     - 83.3
     - 54.3

The height is the bank stack, 4 x 75.87 + 3 x 1.5 + 2 x 1.4 = 310.8 um of core, and
the width is 1.4 times the height, which leaves 54.3 um of strip for the predictor
(25.8 um), a column of top logic and the bus band. The stack gaps carried no
partition's pins or buses, only the M8 straps of the top's grid that joined the grid
over the banks to the rest while the grid was built. The banks' grid now takes no
halo, so the top's M6 straps in the channels and at the south end make that joint.
The bank's own height was not cut: its logic band already overflowed the global
router in release 1.0, and the sampler (46.8 um) sets its macro row.

The bank keeps its outline, but from release 1.1 it has no rows under the sampler:
the band there carries every wire between the bank's halves, and it is left as a
routing channel, as the pin channels between the macros are. Its rail vias lie on
the M4 tracks. Each level's global router keeps back the kit's 25% of a layer's
tracks only where detailed routing was not seen to fill more of them; the shares are
in the levels' flow settings and the record of run r16.

Release 1.3
-----------

Release 1.3 is a new stepping of the bank. Its base layers are synthesized and laid
out again from RTL that closes errata E1 and E2 of release 1.2, so that section
Error handling holds in full, and the slice is laid out again with the new bank's
views. The predictor is unchanged and rebuilds equal to run r19 by checksum. The
interface, the outlines, the bank's pins and pin order, its macro places, every
power grid, the 50 spare groups of the bank and the targets are those of release
1.2. The layouts, constraints and hand-off views are built from commit a2a3d59
(run r20), and the sign-off figures that they give are recorded at commit 0c6ad7f. Release 1.2's metal change is not part of this flow; release 1.2 builds
from its own commit.

A lookup now writes back every word that it corrects (E1). Three forms were
weighed by synthesis of the whole bank. A stored word for each way in each slot of
the write queue needs no bound on the entries that wait, but it costs the most. The
scrub store of four words beside each way holds only the waiting entries, which the
write-due contract keeps to four (section Queues and flow control), and the queue
asserts that bound. Each way encodes its own corrected word, and only the word that
the centre holds, for a way whose newest entry is still queued, crosses the row, as
release 1.2's one scrub word did.

.. list-table:: Forms of the write-back of every corrected word (synthesis, slow corner)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Form
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
     - Clock gates
   * - Release 1.2's base layers, one scrub word for each queue slot (E1 open)
     - 29,926
     - 7,512
     - 17,305
     - 57
   * - A word for each way in each of the 6 queue slots
     - 39,630
     - 12,483
     - 19,343
     - 153
   * - A scrub store of 4 words for each way (release 1.3)
     - 37,140
     - 10,721
     - 18,722
     - 121

The area includes the 18 memories, 13,073 um\ :sup:`2`. The chosen form adds
7,214 cells and 3,209 registers to the bank, and the whole bank placed at
71% of its core and routed at 74%, against 65% and 67% in release 1.2. In the first layout of this form
the stores' check bits, encoded after the row from the centre's word, set the
worst path (+34.3 ps in the flow's final report at the slow corner), and then the
B4 loop, whose registers also drove every way's store (+45.2 ps). The centre's
word now carries the check bits that its queue stage holds, and the stores' push
mask is a B4 register of its own.

The history now drops each written update two cycles after its macro write (E2),
so that only lookups that read the tags before that write take the update from it.
Two registers of the writes of the last two cycles replace the count of written
entries, and the queue holds no more entries than before.

The bank has 10,740 clock sinks instead of 7,531, and its tree one more level, so
the predictor's clock target and the slice's partition pins moved (section
Clocking); the predictor's RTL is unchanged, but its layout no longer equals
release 1.2's. One ``make signoff`` from a clean checkout of a2a3d59 (run r20)
passed every project check and every sign-off item at the three levels but the
following: the bank's mutants check, 25 of 30 caught against 26, open in
``signoff/pending`` (section Verification plan); the slice's drc rule M4.W.3, the
``tool:`` row of release 1.1; and the record check at each level, which compared
the new layouts with release 1.2's recorded figures, with the slice's levels check
that follows from it. With the figures recorded from that run's build, the
partitions' sign-off on the same layouts gave SIGNOFF PASS at the predictor and
SIGNOFF OPEN at the bank, on its mutants item alone (run r21). Errata E1 and E2 are
closed: the soft error bench's ``write_back_all`` and ``history_expiry`` runs and
six new runs pass on the RTL and on the bank's final netlist. Also open are the bank's utilization at the floorplan, 66.8% against
the starting 62% in its fixed outline, the slice's flow slack of -19.7 ps under the
layout's own constraints, and 3 tracks over capacity in the slice's global route.


Release 1.2
-----------

Release 1.2 brings the bank's error counts to section Error handling by a change in
metal and vias alone. Each count now steps by one for each lookup that meets its
kind of error, however many of the set's words the lookup corrects or poisons.
Every other level and every base layer stays as in release 1.1. The layouts,
constraints and hand-off views are built from commit f606f96 (run r19).

The bank's base layers are synthesized from release 1.1's RTL
(``designs/sf_bank_base.f``, which takes release 1.1's B4 and B5 stages from
``rtl/base``) and laid out by the flow of release 1.1. Before the change, the flow
checks that each level's rebuilt final DEF and netlist equal those of run r17 by
checksum (``flow/base``), and stops where one does not. A stage after the final
routed stage (``flow/scripts/eco_metal.tcl``) then applies the change list
``flow/eco/sf_bank.tsv`` to the routed bank. It moves 40 pins to existing nets,
tie nets and the outputs of 10 spare cells, and routes only the 27 nets that they
touch, 10 of them new, while every other routed net is held fixed. No cell is
added, removed, resized, renamed or moved, and the power grid, the pins and the
bank's LEF are as in release 1.1. The slice lays out against the bank's release
1.1 views and comes out as in release 1.1, merges the changed bank's GDS, and is
timed with the bank's new views.

.. list-table:: The metal change in the bank
   :header-rows: 1
   :widths: 24 38 38

   * - Count
     - Release 1.1
     - Release 1.2
   * - Corrected
     - adds the B4 count of corrected ways, 0 to 16
     - adds 1 when that count is not 0: two NOR2 and two NAND2 spares beside the
       adder form the OR of its five bits at the adder's bit 0, and its bits 1 to
       4 are held at zero from the tie net of group 1 and a spare inverter on it
   * - Uncorrectable
     - adds the B4 count of poisoned ways, 0 to 16
     - adds 1 when bits 0 to 2 of that B4 copy are not all 0: bit 2 of the copy now
       holds whether bits 2 and up of the count are set (an inverter, a NOR2 and a
       NAND2 beside the count's register), and a NAND2 and a NOR2 beside the adder
       form the OR at its bit 0; its bits 1 to 4 are held at zero

The change uses no spare flop, so the clock tree and the scan chains stay as they
are. The masks that it needs are M1 to M6 and V1 to V5, the layers of the changed
nets (``make layout-compare-sf_bank``); the predictor and the slice change on no
mask. The spares used and left are in *Snoop filter slice integration notes*,
section Spare cells. In trial builds a first form of the change, with the OR of all
five bits of each count at the adder, missed setup by 27.3 ps in the flow's final
report, because the latest count bits reach the adder at its last stage and the OR
put them at its first; a second, with the OR of four count bits before the B4
register, missed by 8.1 ps there. The third, above, met with 42.9 ps.

Errata of release 1.2
~~~~~~~~~~~~~~~~~~~~~

The two other departures of section Verification plan stay in release 1.2, in the
RTL as in the layout, so that the netlist and the RTL stay equivalent.

- E1. A lookup writes back only the lowest way's corrected word. Another corrected
  word of the set stays in error, and the next lookup corrects, counts and reports
  it again. A fix needs a stored corrected word for each way that a lookup corrects:
  one more 48-bit word in each of the write queue's 6 slots and in its write
  register is already 336 flops, with a multiplexer for each bit, for a second word
  alone, against 50 spare flops in the whole bank. The spares cannot carry it by
  count, and it needs new base layers.
- E2. The history keeps the two newest written updates until later writes push them
  out, so an error struck into such a word within that time is neither reported nor
  written back until the update has left. A fix needs three registers (the macro
  write of each of the last three cycles) and a count of written updates taken from
  them in the write queue, which also lowers the queue's count of stored entries
  when the oldest expires, some 20 gates by a first estimate. By count the spares
  hold it (50 flops, and 46 NAND2, 46 NOR2, 50 AO22 and 98 inverters left), but the
  change was not designed or verified for release 1.2: its flops would need a leaf
  of the free-running clock and a place in a scan chain, and its logic reaches the
  queue's count, head and alive flags. It is left for a later release, in metal with
  spare flops or in new base layers.

The soft error bench's ``write_back_all`` and ``history_expiry`` runs show both
errata (section Verification plan). Release 1.3 closes both (section Release 1.3).

One ``make signoff`` from a clean checkout of f606f96 signed off both partitions
and gave SIGNOFF OPEN at the slice, on the same drc rule as release 1.1 (below);
every project check passed (run r19), and ``make handoff`` in the same checkout
wrote the views that the integration notes describe, the bank's written again
from the changed layout. Open in release 1.2 are errata E1 and E2, the slice's
drc row, which sign-off 1.6d still judges without the memories' pins, and release
1.1's thin clock margin and 3 tracks of overflow at the slice, which the change
leaves as they were.

Release 1.1
-----------

Release 1.1 is the RTL above, unchanged, with the layouts, constraints and hand-off
views built from commit 839ecc6, tagged ``v1.1`` on the commit that records its
runs. One ``make signoff`` from a clean checkout of 839ecc6 signed off both
partitions and gave SIGNOFF OPEN at the slice, whose one open item is the drc rule
that the command judges without the memories' pins inside the partitions (below);
every project check passed (run r17), and ``make handoff`` in the same checkout
wrote the views that the integration notes describe. What changed from release
1.0:

- the slice's outline, 436.59 x 311.85 um (136,150 um\ :sup:`2`, 12.1% less), with
  the bank stack over the core's whole height and the strip's grid at half the
  partitions' strap count (section Outline of release 1.1, and section Power);
- the slice's clock tree, built for the top's registers and the partitions' pins
  apart, with routed trims (section Clocking);
- the bank's rows under the sampler and its rail vias, and every level's global
  route reserves (section Outline of release 1.1);
- spare cells at every level (*Snoop filter slice integration notes*, section Spare
  cells);
- the layout's setup margins at the slice's ports, 30 ps past the mesh stop's input
  budget once the tree is built and 45 ps past its output budget, which flat
  timing needs at the ends of the mesh stop's window;
- ``scan_en`` timed over the whole functional cycle in the slice's layout (section
  Test);
- the slice's GDS, in which every standard cell, via and partition is drawn as in
  its own library, and the drop analysis fed at the 54 bump sites of the new die.

Open in release 1.1:

- Sign-off's drc rule M4.W.3 fails at the slice on the vias that the banks' grids
  land on the memories' M4 supply pins. Each via's M4 landing is the pin's own
  height, 96 nm, which the rule allows inside the pin's metal and forbids for a
  lone shape. The memories have no layout, and the command draws their LEF pins
  in at the bank's own level, where the rule passes, but not inside a partition.
  The row stands in ``signoff/pending`` with a reason that starts with ``tool:``,
  and ``make macro-pin-width-sf_slice`` draws the pins in from the LEF and finds
  no such shape on the slice's whole M4.
- The slice's final congestion report counts 3 tracks over the capacity that the
  router keeps free of its reserve, in the column of top logic beside the
  predictor's south-east corner; the router reports free tracks at each of them,
  and detailed routing leaves no violation (runs r16 and r17).
- The three departures of section Verification plan stay open.

Release 1.0
-----------

Release 1.0 is the RTL above with the layouts, constraints and hand-off views
built from commit e333195, tagged ``v1.0`` on the commit that records its runs.
One ``make signoff`` from a clean checkout of e333195 signed off all three levels
(run r13), and ``make handoff`` in the same checkout wrote the views that the
integration notes describe.

Erratum of the release 1.0 hand-off: the slice's GDS holds shapes that its layout
does not. The GDS merge of release 1.0 read each library into the slice's layout,
and a cell that was already there took the new file's shapes as well as its own. In
the slice's GDS, rebuilt from a clean checkout of e333195 for this erratum (run
r19), 186 cells of the standard-cell libraries and vias carry each of their shapes
more than once: 76 twice and 110 three times, 177 standard cells and 9 vias. Each
such cell holds its library drawing repeated exactly, shape on shape, so its metal
and devices are those of the DEF, but the file is not a true drawing of the layout.
No cell of release 1.0's file is drawn differently by two sources, so the union of
enclosures that release 1.1's first merge gave ``VIA_VIA45_1_2_58_58`` is not in it.
Sign-off's drc and lvs at the slice passed on this file in run r13, and nothing in
that run compared the GDS's cells with their libraries. Release 1.1 draws every
library cell of the slice as in its library and checks it
(``flow/scripts/gds_libraries.py``).

Clocking
========

One clock tree runs from the slice clock pin on the west edge at mid-height to each
flop and SRAM clock pin at both levels. The SRAM clock pins are on the register tree,
not on a tree of their own. Clock gates are ICG cells behind ``sf_clock_gate``, with
the test enable on ``scan_en``.

The slice's limits at the slow corner (SS, 0.63 V, 100 C) are these:

- insertion from the slice clock pin to each sink at most 650 ps, and skew at most
  120 ps,
- the mean insertion to the slice's registers at 510 ps, within 20 ps either way.

The mean gives the mesh stop a figure to time its ports against. An upper limit
alone would allow a slice tree of 300 ps against a mesh stop balanced to 650 ps, and
the 350 ps between them would fall on the port paths as hold risk. The mean at the
fast corner is stated in *Snoop filter slice integration notes*, section Clock. The
project's flat timing checks port setup and hold against the neighbour's clock
arrival.

.. list-table:: Clock budgets at the slow corner
   :header-rows: 1
   :widths: 46 18 36

   * - Segment
     - Budget (ps)
     - Also
   * - Top tree, slice clock pin to each partition clock pin
     - at most 270
     - partition pins within 30 ps of each other
   * - Bank, clock pin to every sink
     - at most 330
     - internal skew at most 50 ps
   * - Predictor, clock pin to every sink
     - mean within 20 ps of the bank mean
     -
   * - Top registers, port registers included
     - slice mean +/- 20
     -
   * - Bank port registers
     - bank mean +/- 30
     -

The mean figure comes from the first routed trees. Each bank's sinks came 251 to
283 ps behind its pin, and the top tree reached the partition pins at 241 to 264 ps,
the predictor's the latest, so the top tree can gain no more than 6 ps before the
predictor's pin passes 270 ps. The mean of 508 ps that resulted is the figure, and
the 20 ps window covers the spread of later runs. Delay is set at the root of a tree
rather than in its branches, so skew does not grow. The predictor's tree is delayed
at its root to the bank's mean, and the top's tree until the partition pins reach
their mean target.

From release 1.1 the top's tree is built in steps, because on the smaller outline
the tree builder, which reaches a partition by its model's latency, put the
partition pins 22 ps apart and the top's registers 23 ps from the mean of all sinks.
The builder balances the top's registers alone, and the partitions' clock pins hang
on a trunk of their own from a buffer beside the clock port, which it balances
separately (within about 4 ps of each other). A chain of delay buffers in front of
the top's register tree then brings the top's registers to the partitions' sinks,
counted by their numbers, and register groups that the builder left early get a
buffer each. Buffers at the root bring the partition pins to their target. After
detailed routing, the layout is extracted, and register groups that still lie more
than 11 ps before the mean of all sinks at either corner get a buffer sized on the
extraction, and their nets are routed again. The partitions' trees keep about 61%
of their delay from the slow to the fast corner, and a chain of lightly loaded LVT
buffers only about 57%, which put the top's registers 9 ps early at the fast corner
when they were balanced at the slow one. The top's own delay buffers are therefore
SLVT, which keep about 61%, and the routed trims choose from both flavors for the
best fit at both corners. The root buffers and the partition pins' buffers are
common to, or balanced against, the partitions and stay LVT. The routed trims only
delay groups that lie early; a group that comes out late stays as it is. On the
release 1.1 layout the latest of the top's registers are port 1's transaction
registers behind its clock gate, 18.9 ps above the mean of all sinks at SS
against the 20 ps allowed (run r17).

In release 1.3 the bank has 10,740 clock sinks instead of 7,531, and its tree one
more level, so its sinks lie 284 ps behind its pin on average at SS instead of
262 ps. The partition pins are brought to 226 ps instead of 250 ps, which keeps the
mean of all sinks near 510 ps, and the predictor's root to 294 ps instead of
276 ps, which keeps its sinks within the 20 ps of the bank's mean at both corners.
A routed trim now takes the buffer with the least miss and, among those, the one
that leaves its group nearest the mean, never past the window's late end on the
placement's estimate, and each trim is sized again on the extraction of its routed
nets.

Across a partition boundary the two registers of a path differ by at most 100 ps,
because a top register is within 20 ps of the slice mean, a bank's mean within 50 ps
of the slice mean, and the bank's port register within 30 ps of its own mean. The
port-register rule of sign-off (30 ps on ASAP7) holds at each level, because the top
keeps its port registers within 20 ps and each bank within 30 ps of its own mean. An
earlier split, with top registers at up to 60 ps from the mean, gave 130 ps across
the boundary and failed that rule.

Power
=====

Each partition has rails on M1 and M2, M5 straps over macros and logic, and M6
straps that are its supply pins. The top routes signals on M1 to M7 and has a mesh on
M8 and M9 over the whole die, partitions included, fed from the chip's bumps, with
vias through M7 onto the partitions' M6 straps. M9 straps are 0.64 um wide, a pair
every 2.32 um, and M8 straps 1.6 um wide, a pair every 21.6 um. The M9 width keeps
each via stack to two columns of cuts, whose landing on M7 must stay under the
kit's 640 nm limit on M7's horizontal width (run r12). The M8 straps must cross the partitions in line with the rest,
because without them the M9 straps above a partition are fed only from the
channels at its ends, and the predictor alone dropped 17% at its middle (run r11).
M8 stays sparse because each M8 strap of one supply blocks the via stacks of the
other beneath it.

In the west strip the top's own grid has M5 straps every 5.4 um and M6 straps every
10.8 um, half as many as a partition's. Each M6 row takes vertical tracks with its
via stacks to M9, and on the narrow strip of release 1.1 the global router's
overflow lay on those rows beside the predictor.

Static IR drop may be at most 3% of the supply, and the drops of the two levels add,
so the limit is shared out between them.

.. list-table:: IR-drop split (typical corner, 0.70 V)
   :header-rows: 1
   :widths: 40 20 20

   * - Level
     - Share
     - Drop
   * - Inside each partition
     - 0.8%
     - 5.6 mV
   * - Top, bumps to partition pins
     - 2.2%
     - 15.4 mV
   * - Slice
     - 3.0%
     - 21.0 mV

The analysis adds each macro's power at full access rate (1.8 mW for a 256x64,
2.5 mW for a 64x256 and 1.5 mW for a 128x64). That is 16 x 1.8 + 2.5 + 1.5 =
32.8 mW in each bank, 6.0 mW in the predictor and 137.2 mW for the slice, about
196 mA at 0.70 V before the cells' own power from the workload run. The bump sites
for the top's supply are in *Snoop filter slice integration notes*, section Power.

Test
====

The slice has full scan with SDFH flops, stitched by placement after a first global
placement. Shift runs at 100 MHz and capture at speed. There is one clock, so no
lockup latches are needed.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Mode
     - Period
     - ``test_mode``
     - ``scan_en``
     - Port budgets
   * - ``func``
     - 0.952 ns
     - 0
     - 0
     - inputs 380 ps, outputs 430 ps
   * - ``capture``
     - 0.952 ns
     - 1
     - 0
     - inputs 380 ps, outputs 430 ps
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - 3 ns at the scan ports

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Partition
     - Pins
   * - 0 to 7
     - ``u_bank0``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8 to 15
     - ``u_bank1``
     - ``scan_in[15:8]``, ``scan_out[15:8]``
   * - 16 to 23
     - ``u_bank2``
     - ``scan_in[23:16]``, ``scan_out[23:16]``
   * - 24 to 31
     - ``u_bank3``
     - ``scan_in[31:24]``, ``scan_out[31:24]``
   * - 32 to 35
     - ``u_pred``
     - ``scan_in[35:32]``, ``scan_out[35:32]``
   * - 36 to 39
     - top
     - ``scan_in[39:36]``, ``scan_out[39:36]``

The RTL ties each ``scan_out`` to 0. Flops are swapped for scan flops and stitched
in layout, where each partition's chains are balanced in length. At the first
synthesis a bank chain holds about 800 flops (6,399 in 8 chains), a predictor chain
about 185 (733 in 4) and a top chain about 1,880 (7,510 in 4). The top's chains set
the shift length, about 1,880 cycles or 18.8 us at 100 MHz. The ASAP7 scan flops
have only an inverted output, so a chain may invert, and the scan shift simulation
takes that into account. Clock gates are transparent while ``scan_en`` is high.

The mode constraints hold ``scan_en`` constant, and layout times it only over the
whole functional cycle (its input delay is 0 there), so its own arrival at the
enable pins is checked apart from them. In ``shift`` the
tester may change ``scan_en`` up to 3 ns after the mean clock arrival. It must then
reach the scan enable (SE) of every scan flop and the test enable of every clock gate
within the rest of the 10 ns cycle, less the pin's setup time and the 30 ps setup
uncertainty. Its earliest change, at the mean clock arrival, must reach each pin
after the pin's hold time, or the last shift edge before capture would take
functional data. A partition's shift constraints give its ``scan_en`` pin 4 ns, so
the top may take at most 1 ns from the slice pin to each partition pin. ``make
scan-enable-timing`` checks these limits at the SS and FF corners across both levels
and in each partition alone, and fails if any enable pin is reached by no timed
path. On the release 1.1 layout (run r17) all 39,136 enable pins passed. Across
both levels the least setup margin was 6,063.2 ps at SS and the least hold margin
61.0 ps at FF; in a partition alone, 5,272.8 ps (bank, SS) and 17.7 ps (predictor,
FF). *Snoop filter slice integration notes*, section
Partition port budgets, gives every figure.

Verification plan
=================

The specification and the reference models come before the RTL, and each
self-checking testbench is written from this specification by an engineer other
than the RTL's author. Each bench builds with the simulator and with Verilator
(``--binary --timing``), takes its clock period from ``+period_ns`` (0.952 by
default), runs each test under a watchdog, prints its progress, and ends with
``BENCH PASS`` as its last line.

.. list-table:: Testbenches
   :header-rows: 1
   :widths: 22 18 60

   * - Bench
     - Level
     - Checks
   * - ``sf_bank_tb``
     - ``sf_bank``
     - every response, back-invalidation and training event exactly against the
       bank model, RRPVs and victims through victim choice, the write-due contract
       as the top drives it
   * - ``sf_pred_tb``
     - ``sf_pred``
     - two lookups a cycle, four training events a cycle with merges, saturation,
       clear and reset sweeps, the 8-cycle visibility window, the drop rule, and
       counter outputs that hold between predictions
   * - ``sf_slice_tb``
     - ``sf_slice``
     - exact results with the distant threshold at 8, inclusion in every run,
       ordering of back-invalidations against responses, holders tracked for each
       core, the figures below

Each run is chosen with ``+test=NAME``. The review findings that each run is meant
to check are listed in *Snoop filter slice design review*.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 16 70

   * - Bench
     - Run
     - What it drives
   * - ``sf_bank_tb``
     - ``random``
     - mixed traffic with many same-set collisions
   * -
     - ``collide``
     - same-set requests at each gap from 0 to 8 cycles
   * -
     - ``misses``
     - back-to-back misses to one set and to many sets at full rate
   * -
     - ``promotion``
     - repeated hits and the RRPVs and victims that follow
   * -
     - ``victims``
     - requests for pending victims with releases withheld
   * -
     - ``errors``
     - single and double error injection, counts, status and snoop targets
   * -
     - ``way_disable``
     - disabled ways never matched, filled or aged
   * -
     - ``sampler``
     - training on re-reference and on eviction of sampled lines
   * -
     - ``reset``
     - resets in mid-traffic and a request in the first cycle after initialization
   * -
     - ``pipeline``
     - writing lookups to one set at every pair of gaps, and lines whose last write
       sits in the oldest stages of a full write queue, evicted or read again by
       each cluster
   * -
     - ``rrpv_halves``
     - the even and the odd set of one RRPV row filled, every way but the last
       promoted, then three misses, with exact victims and RRPVs, with and without
       rests between the steps
   * - ``sf_pred_tb``
     - ``random``
     - mixed lookups and training with merges on hot rows
   * -
     - ``saturate``
     - saturation at 0 and 7, where the order of one cycle's events matters
   * -
     - ``merge``
     - events merged on one counter and on one row, within a cycle and over cycles
   * -
     - ``collide``
     - lookups of the row that training is writing, inside and after the window
   * -
     - ``clear``
     - clear sweeps with lookups during them and events that must be dropped
   * -
     - ``reset``
     - resets in mid-traffic and during the sweep, then a lookup and events in the
       first ready cycle
   * -
     - ``overflow``
     - one half's training queue filled while lookups take both of its read ports
   * -
     - ``starve``
     - training visible within the window while lookups hold every read port of
       its half
   * - ``sf_slice_tb``
     - ``workload``
     - the workload above, with the sustained figure and the activity for power
   * -
     - ``peak``
     - hits spread over the banks from both ports, with the peak figure, then
       READ_SHARED hits that change nothing from both ports over the four banks at
       2 a cycle or more
   * -
     - ``latency``
     - one request at a time at each bank, with the latency figures
   * -
     - ``reset``
     - resets in mid-traffic and an access in the first cycle after each, then
       five resets begun right after both ports offer READ_SHARED, with every
       output quiet from the second cycle of each and no answer to a request taken
       in the first
   * -
     - ``config``
     - register reads, reset values and refused writes
   * -
     - ``config_drain``
     - packets under full port 1 traffic, each answered within the drain bound
   * -
     - ``credits``
     - credits withheld and slow, and requests for victims in transit
   * -
     - ``ecc``
     - single and double tag errors through ERR_INJECT, with ERR_COUNT reads, and
       one poisoned way alone in its set for each way of each bank, looked up
       while its write is queued, one write deeper and in its macro, then the
       lookup that finds a double error and a later miss of the set for each
       lookup opcode, with presence 16'hFFFF, in a set with candidates and in one
       with none
   * -
     - ``errors``
     - refused opcodes on both ports and each high address bit alone
   * -
     - ``pred_clear``
     - training through sampled sets and PRED_CLEAR, with thresholds that expose
       the counters, a re-reference in the cycle after a sampler write, and
       misses that wait in a bank queue while later requests of their port read
       other counters
   * -
     - ``single_bank``
     - a stream of misses to one bank, and hits that write nothing, alone and
       right behind sampler writes in each way, then READ_SHARED hits that change
       nothing at one bank at 1 a cycle or more
   * -
     - ``directed``
     - the counterexamples of the protocol model as directed cases, a line read
       by a second cluster in each way of a set, then traffic


The slice bench prints these lines, which the sign-off goals read:

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 20 40

   * - Line
     - Goal
     - Run
   * - ``FIGURE sustained_lookups_per_cycle X``
     - at least 1.5, at ``WAYS`` = 16, the built size
     - workload
   * - ``FIGURE peak_lookups_per_cycle X``
     - at least 2.0
     - hits spread over the four banks, best 32-cycle window
   * - ``FIGURE bank0_latency_cycles N`` to ``bank3_latency_cycles``
     - at most 11 each
     - largest acceptance-to-response count at each bank without contention

The workload run offers hashed addresses on both ports every cycle, half reads and
half eviction notices of lines that the requesting cluster holds, with responses
always accepted and each credit returned 4 cycles after its back-invalidation. It
counts over at least 4,096 cycles after 16,384 allocations have filled the filter,
gives the activity for power, and prints no latency figure.

The bank's error counts saturate at 0xFFFF, which takes 65,535 lookups that meet
an error, more than a bench run can spend. The project's own bench
``sf_bank_saturation_tb`` therefore deposits each count three below its top while
the bank is idle, makes every lookup of one set meet an injected error, and checks
that the count stops at 0xFFFF and holds there. It reaches inside the bank, so the
sign-off command does not run it, and ``make sim-sf_bank`` runs it after the bank
bench.

ERR_INJECT flips bits 0 and 1 of a word as it is written, while a soft error can
flip any of the 55 stored bits of any way at any time, and two ways of a set can
hold errors at once. The project's own bench ``sf_bank_error_tb`` flips bits of the
words stored in the tag macros and checks every answer, back-invalidation, training
event and write-due pulse and both counts against the bank's reference model, and
every word of the set after the lookups that followed. It also reaches inside the
bank, and ``make sim-sf_bank`` runs it after the saturation bench.

The benches above build the design at ``WAYS`` = 16. The project's own bench
``sf_bank_six_ways_tb`` builds the bank bench at six ways (``SF_WAYS``, the
package's define) and runs ``rrpv_halves`` and the bank bench's ten other runs,
so that the odd sets' half of the RRPV row is checked at a way count below 16.
``make sim-sf_bank`` runs it too.

.. list-table:: Runs of the soft error bench
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it strikes
   * - ``single``
     - each of the 55 stored bits of each way, check bits included, found by one
       lookup and looked up again 1 to 6 cycles later
   * - ``double``
     - 40 bit pairs in each way: every pair of check bits, each check bit with a
       data bit, and pairs of data bits. The lost line is then read and reallocated
       with every cluster present, and the poison word's tag is looked up.
   * - ``triple``
     - every triple of check bits and 13 triples spread over the word, in each way
   * - ``two_ways``
     - every pair of ways, with both errors single, both double and each mix, either
       both present when the set is read or the second striking after the first has
       been found, while up to eight writes of the set are queued or in the history
   * - ``history``
     - a single or double error in each way while the set's other writes sit at
       every depth of the write queue and the history
   * - ``count_once``
     - 2 to 16 corrected words in one set, as many uncorrectable ones, and mixes,
       found by one lookup, which must add exactly one to each count that it meets
   * - ``write_back_all``
     - single errors in two or three ways of a set; after the lookup that finds
       them every stored word must be the corrected word, and the next lookup must
       report and count nothing
   * - ``history_expiry``
     - a single error struck 1, 2, 3, 4 or 9 cycles after the macro write of its
       way's update, and just before lookups that read the tags 1 to 9 edges after
       that write, which must report, count and write it back; a lookup that read
       the tags one edge before the write must take the update from the history
   * - ``victim_corrected``
     - a corrected word in the way that the same lookup evicts, alone and beside
       one to three other corrected ways
   * - ``corrected_poisoned``
     - 1 to 11 corrected and 1 to 4 uncorrectable words in one set, met by each
       kind of lookup, which must add one to each count
   * - ``many_corrected``
     - 2 to 16 corrected words in one set, met by seven kinds of lookup, every one
       written back
   * - ``next_cycle``
     - a lookup of the set one cycle after the lookup that corrects it, which must
       report and count nothing
   * - ``update_stream``
     - 4 to 8 writing lookups of one set in a row while a word of it is in error,
       each error counted once and every update landing
   * - ``corrected_stream``
     - lookups of 12 sets in a row, each meeting corrected words in one way or in
       all 16, while the write queue fills

The specification gives no outcome for a three-bit error. SEC-DED detects every
three-bit error but may correct it into another word, so the bench accepts either
outcome. The way is poisoned and counted as uncorrectable, or the error is counted
as corrected and the word is written back one bit away from what was stored, and
the answer must then follow from that outcome.

In three points release 1.1's bank departed from section Error handling, and only a
soft error showed them:

- A lookup that met several erroneous words counted each of them, where that
  section counts one for the lookup. Release 1.2 fixes this in metal (section
  Release 1.2), and the reference model counts one for each lookup and kind.
- A lookup wrote back one corrected word, that of the lowest way. Another corrected
  word of the set stayed in error, and the next lookup of the set corrected it
  again, counted it again and set status bit 4. This was erratum E1 of release 1.2,
  closed in release 1.3.
- The history kept the two newest written updates until later writes pushed them
  out, not only until three cycles after their macro write. A lookup took a way's
  entry and error flags from the history while it held them, so an error in such a
  word was neither reported nor written back until the update had left. This was
  erratum E2 of release 1.2, closed in release 1.3.

Every run checks the section's own outcome. On release 1.2's RTL ten of the
fourteen runs fail, each at a line that shows E1 or E2, and on release 1.3's all
pass (run r20). The erratum list ``tb/errata`` holds no run of any level. ``make
errata-sf_bank`` and ``make errata-sf_slice`` pass only when each listed run fails
exactly at its listed check and fail on an empty list, so CI prints that no
erratum runs are listed instead, and ``make signoff`` runs neither. ``make
gates-error-sf_bank`` runs every run on the bank's final netlist, with the tag
macros under their netlist names.

Each reset is tested alone, in mid-traffic, and with an access in the first cycle
after initialization ends. The protocol and pipeline models run outside CI (``make
model``). The project's own scripts run a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown after
reset, flat timing across both levels with extracted parasitics, the timing of
``scan_en`` against the tester's budget while shifting, clock insertion and skew
across both levels, and the floorplan and scan targets of the placed design.
The sign-off command checks each level (``sf_bank``, ``sf_pred`` and ``sf_slice``).

Of these, the two models have been run with every fix in place and pass, and each
fails with its fix removed (*Protocol and pipeline model checking*). Results of the
benches on the RTL, of the flow and of sign-off are kept in the run records under
``runs/``, and none of them is claimed here.

Mutants that the ports cannot show
----------------------------------

Six survivors of the sign-off command's mutants checks in release 1.4 (run r24)
change the answers only for tag errors that the check's own runs do not make. Two
come from the bank's draw and four from the slice's. The soft error bench catches
each of them, and the bank bench's ``errors`` run also fails on the two that change
a scrub write-back. Each is kept as a patch in ``tests/cases``. A slice mutant
changes one way of one bank instance, and its patch makes the same change at that
way of the bank, which is the nearest change that the bank's benches can run.
``make bench-mutants`` applies each patch to a copy of the checkout, runs ``make
sim-sf_bank`` there, and fails unless the soft error bench fails on every mutant
and passes on the clean copy. CI runs it.

.. list-table:: Mutants caught by the soft error bench
   :header-rows: 1
   :widths: 10 40 50

   * - Level
     - Change
     - Run that catches it
   * - ``sf_bank``
     - ``sf_bank_ecc_decode.sv`` line 47, way 12: syndrome bit 4 inverted in the
       check-bit test
     - ``single``, ``two_ways`` and ``history``: a single error in check bit 4 of
       way 12 poisons the way instead of being corrected
   * - ``sf_bank``
     - ``sf_bank_ecc_decode.sv`` line 53, way 7: ``flip[3]`` held at 1 in the
       single-error test
     - ``triple``: check bits 4 to 6 of way 7 flipped together give a syndrome that
       matches no bit, and the word is counted as corrected and written back three
       bits away from what was stored
   * - ``sf_slice``
     - ``sf_bank_history.sv`` line 142, ``u_bank0`` way 7: error flags taken from
       the B4 register whenever it holds a write to the set
     - ``two_ways``, ``history``, ``history_expiry`` and ``update_stream``: an
       error in way 7 that a lookup must find while the B4 register holds a write
       of another way of the set goes unreported
   * - ``sf_slice``
     - ``sf_bank_way.sv`` line 207, ``u_bank2`` way 7: bit 9 of scrub store 0
       inverted at its output
     - ``single``, ``write_back_all`` and nine more: a corrected entry of way 7
       that is written back from store 0 carries a new error in bit 9
   * - ``sf_slice``
     - ``sf_bank_ecc_encode.sv`` line 30, ``u_bank0`` way 14: check bit 0 of the
       scrub store's encoder inverted
     - Every run but ``double``: a corrected entry of way 14 is written back with
       check bit 0 inverted, so its next read reports a correction again
   * - ``sf_slice``
     - ``sf_bank_history.sv`` line 138, ``u_bank3`` way 9: a poison write in queue
       slot 1 forwarded as SHARED
     - ``double``: a lookup that reaches the set while the poison write of way 9
       waits in slot 1 misses instead of answering a poisoned set

The other survivors are changes that no port can show in legal use. They are listed
here with the reason, and no test is written for them.

In release 1.4 three of them sit on logic that no lookup reaches any more, and they
leave the bank's draw at 25 caught of 30 against the 26 that sign-off asks. The
history now drops each written update two cycles after its write, so the write
queue's last slot and the shadow stage behind it are live only in cycles in which
no lookup compares against the history. ``scripts/queue_reach.py`` walks every
state of the queue's counters from reset, for any pattern of requests, with the
bank's own assertions on the queue and the scrub stores, and finds at most six live
entries in any cycle and five in a cycle in which a lookup compares. The forwarding
from that slot and stage is kept, so that the history has one source for each
queue slot, and the sign-off item stands open in ``signoff/pending``. Four more
runs of the bank bench, the burst bench ``sf_bank_burst_tb`` at every depth that
a lookup reaches, and a run that broke the write-due contract to reach the last
slot, which the queue's assertions stop, each left the count at 25.

.. list-table:: Mutants left without a test
   :header-rows: 1
   :widths: 10 36 54

   * - Level
     - Change
     - Why no port shows it
   * - ``sf_bank``
     - ``sf_bank_entry_update.sv`` line 20, in the update of queue stage 6:
       cluster bit 3 held at 0
     - A hit takes its update from stage 6 only when its entry was found in the
       queue's last slot, which no lookup reaches (above).
   * - ``sf_bank``
     - ``sf_bank_history.sv`` line 135: bit 1 of the forwarded state inverted, for
       the queue's last slot
     - As above, the last slot is never matched by a lookup.
   * - ``sf_bank``
     - ``sf_bank_history.sv`` line 111: way 9's double-error flag held at 1, for
       the queue's last slot
     - As above.
   * - ``sf_bank``
     - ``sf_bank_resolve.sv`` line 353: the RRPVs written by every lookup
     - A lookup that neither hits with a read nor allocates writes back the RRPVs
       that it read with forwarding, which the array and the history already hold.
   * - ``sf_bank``, ``sf_slice``
     - ``sf_bank_update.sv`` line 250: the sampler's valid bit taken as 1 for the
       hit way (the bank's draw), or way 5 taken as hit (``u_bank1``)
     - It changes the sampler write only for a hit on a way whose sampler entry is
       not valid. Each allocation in a sampled set sets that bit, and only the
       lookup that frees the line clears it.
   * - ``sf_pred``
     - ``sf_pred.sv`` line 225: read enable of ``u_ctr0_hi`` held high
     - It adds reads whose data nothing takes, because a lookup or a training read
       takes the output only in the cycle after its own read. Only power changes.
   * - ``sf_slice``
     - ``sf_slice_bank_port.sv`` line 247, bank 0: allocating-flag pipeline
       without reset
     - Only issued allocating requests shift into the seven stages, and none
       issues from the top's reset until the banks have initialized, about 260
       cycles after rst_n rises. The pipeline holds zeros long before then, and
       its output counts only while the slice is live.
   * - ``sf_slice``
     - ``sf_bank.sv`` line 356, ``u_bank1``: B3 valid flag without reset
     - B3 takes the flag of B2, which is reset, so the flag is clear from the
       second cycle of the reset, and the reset lasts at least four cycles
       (section Reset and initialization). B4's flag is reset as well.
   * - ``sf_slice``
     - ``sf_bank.sv`` line 421, ``u_bank3`` way 2: tag macro enable held high
     - It adds reads of a macro whose output is captured only after a lookup's own
       read. Only power changes.
   * - ``sf_slice``
     - ``sf_slice_config.sv`` line 59: packet ID register loaded in every cycle
     - The port 0 register that it then follows loads only on an accepted request,
       and both ports stay closed from the packet's acceptance until its answer
       has taken the ID.
   * - ``sf_slice``
     - ``sf_slice_issue.sv`` line 76: room for a third back-invalidation
       reservation in one cycle never seen
     - A third allocating lookup of one cycle waits a cycle. Issue timing under
       contention is free, and the workload's sustained figure is 1.634 lookups
       a cycle with the change against 1.633 without it.
