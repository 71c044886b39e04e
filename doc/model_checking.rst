=====================================
Protocol and pipeline model checking
=====================================

The message protocol between the clusters, the mesh stop and the filter, and the
pass pipeline of one bank, are described in two small Murphi models in
``model/murphi``. The message model (``sf_protocol.m``) follows every request from
a cluster through the port queues, the bank lookup, the response queues and the
back-invalidation path, and back to the cluster caches. The pipeline model
(``sf_pipeline.m``) follows one bank cycle by cycle, with its macros, write queue
and forwarding history. Both are checked exhaustively with the explicit-state model
checker Rumur at the smallest size at which requests collide: 2 ports, 2 clusters,
one set of 2 ways and 1 back-invalidation credit.

Running the models
==================

You run both models with ``make model`` at the top, or with ``make`` in
``model/murphi``. The models run outside CI. Rumur comes from the Debian package
``rumur``. Each model is translated to C, compiled with ``cc -O2 -mcx16`` and run
with 2 threads. Build output goes to ``build/murphi``. Every run has a limit of
five minutes, and a run that reaches it, or ends without Rumur's ``No error
found`` line, fails.

.. list-table:: Targets in ``model/murphi/Makefile``
   :header-rows: 1

   * - target
     - what it does
   * - ``all``
     - runs both models with every fix in place, and must pass
   * - ``counterexamples``
     - removes each fix in turn, and each run must fail with its own property;
       its trace summary must equal the case in ``tests/cases``
   * - ``queue-depth``
     - runs the pipeline model with write queue depths from 1 upward and prints
       the smallest that never overflows

Each fix is a constant at the top of its model (``FIX_VICTIM_UNTIL_CREDIT``,
``FIX_BI_AFTER_RESPONSE``, ``FIX_EVICT_LEGAL``, ``FIX_LINE_ON_ONE_PORT``,
``FIX_GRANT_BY_PRESENCE``, ``FIX_WRITE_DUE``, ``HISTORY_CYCLES``). The pipeline
model takes ``WRITE_QUEUE_DEPTH`` from ``rtl/sf_pkg.sv``, so it checks the depth
that the RTL is built with. A counterexample is reduced to a table of steps by
``trace_summary.tcl``.

Message model
=============

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - modelled as
   * - clusters
     - per line a state I, S or E, a fill pending with the snoop held for it, and an
       eviction notice pending; one request outstanding per cluster
   * - requests
     - READ_SHARED and READ_UNIQUE from I, READ_UNIQUE from S, EVICT from S or E;
       QUERY and INVALIDATE from a requester without a cache, when ``DEVICE`` is
       set
   * - port queues
     - one FIFO per port; the bank arbiter takes the head of either port
   * - bank
     - one set of 2 ways with tag, presence and state; every opcode of the
       specification, section Operations, applied at issue, with the pending-victim
       match
   * - victim buffer
     - 2 entries; an allocating request issues only while a slot is free
   * - response queues
     - one FIFO per port; a request issues only while its response slot is free
   * - back-invalidation
     - 1 credit; a victim leaves when the credit is free and every earlier
       response of the bank has left
   * - mesh stop
     - applies a response with its snoops when it leaves the slice, applies a
       back-invalidation to each target in any order, and returns the credit when
       every target has acted

The model checks these properties in every reachable state:

* Inclusion. A cluster that holds a line, or will when a fill already answered
  lands, is in the line's presence, in a pending victim's presence, or the target
  of an invalidation on its way (a READ_UNIQUE or INVALIDATE snoop, or a
  back-invalidation).
* Single writer. When one cluster holds a line in E, every other cluster has it
  in I.
* Order. Each response that leaves a port belongs to the oldest unanswered request
  to its line on that port.
* Deadlock. Rumur's own check finds a state from which no rule makes progress.
* Unexpected messages. A fill without a request, an eviction response without a
  notice, a credit with none outstanding and a release with no victim sent are
  errors.

Left out
--------

The model is cut down to run in five minutes. It leaves out the following:

* Sizes. The queues of the design (specification, section Queues and flow
  control) hold 1 or 2 entries here.
  Requests, responses and victims still meet in every order, because a second
  request can wait behind the first at every queue.
* Outstanding requests. A cluster has one request outstanding at a time. An
  eviction notice and a new read of the same line from one cluster are never in
  flight together.
* M state. A write turns E into M without a message, and the filter answers M as
  it answers E, so the model merges the two.
* Replacement. Any valid way can be the victim, which covers every RRPV and
  predictor outcome. Data values, ECC, poisoned sets, configuration packets and
  reset are absent.
* Non-caching requests. QUERY and INVALIDATE are checked only in the
  counterexample run of the port rule. With ``DEVICE`` set, a run explored about
  44 million states in ten minutes without an error and did not finish, so it is
  not part of ``all``.
* Fairness. Only safety and deadlock are checked; a rule that is never taken is
  allowed.

Pipeline model
==============

Contents
--------

The model advances one clock edge per step. At each edge the top may launch a
request, and the lookup in B4 chooses any combination of writes: one tag way or
none, the sampler row or not, and the RRPV word or not. Timing follows the
specification, section Pipeline and latency. A request launched at edge *k* is in
B0 after edge *k* + 1, reads the macros at edge *k* + 2, has its B4 result
registered at edge *k* + 5 and queues its writes at edge *k* + 6.

.. list-table::
   :header-rows: 1

   * - part
     - modelled as
   * - tag ways 0 and 1, sampler row
     - 1RW macros; a queued write takes an edge at which no lookup reads
   * - RRPV word
     - 1R1W macro written at B5 through its own port; a read at the same edge
       returns the old word
   * - write queue
     - one entry per writing lookup (tag way and sampler row together), drained in
       order, ``WRITE_QUEUE_DEPTH`` entries
   * - write-due contract
     - ``req_write_due`` registered with the queued entry, ``due_q`` registered
       once in the top, the owed count, and no launch in a cycle with
       owed + due_q > 0
   * - forwarding
     - the B4 loop and the history, which holds each update from B4 until
       ``HISTORY_CYCLES`` cycles after its macro write

Data is reduced to one bit per lookup and location: whether the macro word that
the lookup read holds the newest update. The model checks these properties:

* No stale data. Every location that B4 uses is the newest update, from the word
  read, from the update in B5 or the write queue, or from the history.
* No overflow. The write queue never receives an entry when full.
* No starvation. While the write queue holds an entry, at most three consecutive
  edges pass without a queued write (``DRAIN_LIMIT``).

Left out
--------

The victim buffer is left out. It is matched in B4 against flops that the B4
result updates at the same edge, so it needs no forwarding, and its reservation is
checked in the message model. Tag, presence and sampler values, the hit and
victim logic, ECC and the predictor are abstracted into the free choice of
writes. A corrected or poisoned tag is an ordinary tag write here. The model
has one set, so every lookup collides with every other.

Results
=======

Runs on this machine with 2 threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - result
   * - message model
     - 7,436,667
     - 23,396,393
     - 204
     - no error
   * - pipeline model, ``WRITE_QUEUE_DEPTH`` = 6
     - 1,252,240
     - 7,510,320
     - 30
     - no error

The write queue depth was swept under the write-due contract. Depths 1 to 3
overflow, and depth 4 is the smallest that never does, so the package's depth of 6
leaves two entries of margin. A history that ends two cycles after the macro write
gives stale data, and three cycles is the shortest that passes.

Counterexamples
===============

Each fix below was removed in turn, and the model failed. The trace summary is in
``tests/cases``, one step a line (port, opcode, cluster, line, event), and the
testbench turns it into a directed run.

.. list-table::
   :header-rows: 1

   * - fix removed
     - model fails with
     - case
   * - victim kept until its credit returns (released when its back-invalidation
       leaves)
     - single writer: a cluster reads the victim after the back-invalidation has
       left, misses, and gets E while the old holder still has E
     - ``murphi_victim_until_credit.txt``
   * - back-invalidation after earlier responses of the bank
     - inclusion: the back-invalidation reaches a cluster before its fill, acts on
       nothing, and the released victim leaves the fill untracked
     - ``murphi_bi_after_response.txt``
   * - EVICT only when no core of the cluster holds the line
     - inclusion: one core's notice clears the presence that another core still
       needs
     - ``murphi_evict_legal.txt``
   * - one port per line while a request to it is unanswered
     - single writer: an INVALIDATE frees the entry, a read on the other port
       misses and gets E, and leaves before the INVALIDATE's snoop
     - ``murphi_line_on_one_port.txt``
   * - READ_SHARED granted E only by the grant rule
     - single writer: a read that matches a pending victim snoops the victim's
       holder, which keeps S, and is granted E
     - ``murphi_grant_by_presence.txt``
   * - history of three cycles (two instead)
     - stale data: a lookup reads the RRPV word at the edge of its write, and the
       update has left the history when the lookup reaches B4
     - ``murphi_history_window.txt``
   * - write queue of ``WRITE_QUEUE_DEPTH`` entries (two instead)
     - write queue overflow after three writing lookups in a row
     - ``murphi_write_queue_two_entries.txt``
   * - write-due contract (top ignores ``req_write_due``)
     - starvation: back-to-back requests leave no free macro edge
     - ``murphi_write_due.txt``

Rules for the specification
===========================

The models rest on the following rules, and the documents of the slice state each
of them.

#. A victim stays in the victim buffer until the credit of its back-invalidation
   returns, and credits return in send order after every target cluster has
   invalidated the line.
#. A back-invalidation from a bank leaves the slice only after every response that
   the bank produced before it has left.
#. The mesh stop applies responses and back-invalidations to the clusters in the
   order in which they leave the slice.
#. An EVICT is sent only when no core of the cluster holds the line or has a fill
   pending for it.
#. While a request to a line is unanswered, the mesh stop sends every further
   request to that line on the same port (an address bit can choose the port).
   Responses on different ports can leave in any order, and the snoops that they
   carry must act in lookup order.
#. A READ_SHARED requester is granted E or S by the grant rule of *Snoop filter
   slice ports and registers*, section Status, in which a pending victim's
   presence counts because that victim's holders keep their copies until the
   back-invalidation.
#. A snoop that finds a fill pending at its target is held and applied when the
   fill lands. An invalidating snoop drops the fill, and a downgrading snoop makes
   it land in S.
#. A back-invalidation acts on the copy that a cluster holds when it arrives and
   leaves a pending fill alone.
#. The RRPV word is written at B5 through its own port, and a read at the same edge
   returns the old word. The forwarding history must hold every update until three
   cycles after its macro write.
#. The write queue needs at least 4 entries under the write-due contract. While it
   holds an entry, at most three consecutive cycles pass without a queued write.
#. Under the write-due contract as stated, the owed count never rises above zero,
   because each ``due_q`` pulse takes the slot of its own cycle.
#. The victim buffer is matched in B4 and updated by the B4 result at the same
   edge, so the next lookup sees the victim of the lookup ahead of it.
