=====================================================
r08: scan shift and reset checks on the gate netlists
=====================================================

The scan shift check (``make scan-LEVEL``) and the four-state reset check (``make
resetx-LEVEL``) were run on the placed and the final netlist of every level, with 3
threads. The flow built these netlists at commit 8c2a973, with layout settings in
the checkout that were not yet committed, so each one is named below by the first
12 hex digits of its SHA-256. The slice's runs link the final netlists of the bank
(e5f380edba55) and the predictor (8f0183fca57e), whose views the slice's layout was
built on. Earlier netlists of the same levels from commits 8b66ba2 to bb1cbdc gave
the same results.

Scan shift
==========

Each chain is traced in the netlist from its ``scan_in`` through buffers,
inverters and scan flops to its ``scan_out``. The bench then holds ``scan_en`` and
``test_mode`` high, shifts zeros, one marker and 256 random bits into every chain at
once, measures each chain's length from the marker and compares the whole output
stream. Every chain passed at both stages, with the measured length equal to the
traced one. Every flop is a scan flop on a chain, and the scan enable of every
chained flop and clock gate is driven from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Netlist
     - Chains
     - Flops a chain
     - Inverting
     - Result
     - Time (s)
   * - sf_bank
     - place
     - 90d5a3196f43
     - 0 to 7
     - 939 each
     - all
     - pass
     - 4.1
   * - sf_bank
     - final
     - e5f380edba55
     - 0 to 7
     - 939 each
     - all
     - pass
     - 4.6
   * - sf_pred
     - place
     - 3096e34ada62
     - 0 to 3
     - 229, 229, 229, 230
     - 0 to 2
     - pass
     - 1.2
   * - sf_pred
     - final
     - 8f0183fca57e
     - 0 to 3
     - 229, 229, 229, 230
     - 0 to 2
     - pass
     - 1.3
   * - sf_slice, top alone
     - place
     - 80b8891636cd
     - 36 to 39
     - 1,953 each
     - all
     - pass
     - 29.0 with the flat run
   * - sf_slice, flat
     - place
     - 80b8891636cd
     - 0 to 39
     - as above
     - as above
     - pass
     -
   * - sf_slice, top alone
     - final
     - cbd74b208bf5
     - 36 to 39
     - 1,953 each
     - all
     - pass
     - 30.9 with the flat run
   * - sf_slice, flat
     - final
     - cbd74b208bf5
     - 0 to 39
     - as above
     - as above
     - pass
     -

In the flat run chains 0 to 31 are the four banks' chains and 32 to 35 the
predictor's, with the same lengths as at their own level. From the final flat run::

  200977 cells, 5 linked partitions, 0 left empty
  38777 flops (0 without scan), 38777 on the chains checked, 359 clock gates
  shifting 40 chains for 4179 cycles, longest chain 1953 flops in the netlist
  SCAN CHAIN 36 length=1953 netlist=1953 inverting=1  result=PASS

The top's chains set the shift length at 1,953 cycles, which is 19.5 us at 100 MHz.

Reset from unknown state
========================

Each level's bench starts with every register and memory unknown, holds ``rst_n``
low for 8 cycles and checks each control and status output in every cycle from the
fourth rising edge of the reset on. The outputs that the specification holds low in
reset and initialization (ready, and each valid) must be low then. After
initialization one request or lookup goes to each port, and the data outputs are
checked in the cycles that their valid qualifies. Data fields that no transfer
samples are driven unknown, as *Snoop filter slice ports and registers*, section
Handshakes, allows.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs checked
     - Ready after reset
     - Place
     - Final
   * - sf_bank
     - 18 (8 control and status)
     - ``cfg_init_done`` after 258 cycles
     - pass
     - pass
   * - sf_pred
     - 5 (3 control and status)
     - ``cfg_busy`` low after 129 cycles
     - pass
     - pass
   * - sf_slice
     - 18 (5 control)
     - ``req1_ready`` unknown
     - fail
     - fail
   * - sf_slice, idle fields 0
     - 18 (5 control)
     - both ports after 262 cycles
     - pass
     - pass

The slice fails on one output, in both netlists::

  RESETX OUTPUT req1_ready checked=2020 unknown=1754 held_wrong=0 (first unknown in cycle 270 (INITIALIZING)) result=FAIL
  ERROR: the request ports did not open within 2000 cycles of reset in cycle 2007

Port 1 registers the bank fold of ``req1_addr`` in every cycle
(``u_port1.ready_bank_q``), and ``req1_ready`` selects a bit of ``crowded_q`` by it.
With ``crowded_q`` zero the ready is 1 for every value of the fold, but the netlist
forms it as a sum of products (``AO331`` and ``AO33``) of the decoded fold and the
inverted ``crowded_q`` bits, so an unknown fold gives an unknown ready. Port 0's
select came out as a product of sums (``OA331``) whose known terms hide the fold, so
``req0_ready`` stays known. The same bench on the slice's RTL (the files of
``designs/sf_slice.f`` with the macro models) passes with the fields unknown.

The ready is right for any address in silicon, but a four-state simulation of the
chip that leaves the request fields undriven will see ``req1_ready`` unknown. With
the idle fields driven to 0 (``RESETX_FIELDS=known``) every output of the slice is
known, and both first READ_SHARED requests are answered with hit 0, presence 0,
snoop 0 and status 0. Nothing in the RTL or the flow was changed, and the failure
stands in ``signoff/pending``.

Not checked
===========

The simulation has no timing, so shift at 100 MHz and capture at speed rest on the
timing checks of the ``shift`` and ``capture`` modes. The cell models give each flop
a 10 ps clock to output, so that the buffers of the clock tree, which take no time,
cannot race the data. Capture (``test_mode`` high, ``scan_en`` low), ``scan_out``
in function mode and a reset in mid-traffic were not run. The clock tree and routed
netlists of the same flow runs (routed: bank 9145dbb1298b, predictor b7083ed686cf,
slice 5a1f830c5224) gave the same results and are not tabled. No back-invalidation
or training event leaves in these short runs, so the data outputs of those ports
were never checked. The checks seen failing on bad inputs are in
``checks_seen_failing.rst``.
