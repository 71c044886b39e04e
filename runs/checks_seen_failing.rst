==============================
Checks seen failing on purpose
==============================

Each check that the project writes was run once on a bad input, and failed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - Floorplan and scan check (``make checks-sf_pred``)
     - a copy of the placed predictor with ``scan_in[0]`` moved off the west edge
       and one scan input connection deleted
     - exit 1: "off the west edge: scan_in[0]", 3 chains found instead of 4, 177
       flops on no chain
   * - Protocol model (``make model``)
     - write queue depth 2
     - the run fails with a queue overflow
   * - Model counterexamples (``make -C model/murphi counterexamples``)
     - empty case files
     - fails: the traces differ from their committed cases
   * - Predictor bench
     - a window that ignores blocked cycles, no drops expected, a queue depth of 3
     - each fails
   * - Bank bench
     - the write-queue stage shift of B5 broken in the RTL
     - every run tried fails
   * - Route check (``scripts/route_check.py``)
     - the bank's router metrics edited to 23 DRC violations and its layout figures to
       2 unrouted nets; the layout figures cut before their last line
     - exit 1 with "FAIL: router DRC violations 23" and "FAIL: unrouted nets 2";
       exit 1 with "did not finish"
   * - Clock report (``make clock-sf_bank``)
     - the bank's first routed tree, whose sinks came 258 to 305 ps behind its pin,
       against the floor of 280 ps that an earlier version of the report held
     - exit 1 with "FAIL: bank insertion from 258.5 ps, at least 280"
   * - Slice bench, predictor and single-bank runs
     - the sign-off command's mutants that drop the re-referenced bit of a hit
       right behind a sampler write, hold a bank queue entry's age at zero, and
       write a sampler row for a hit that changes nothing
     - ``+test=pred_clear`` fails on the first two with victims that differ from
       the model, ``+test=single_bank`` on the third at 0.467 lookups a cycle
   * - Scan shift check (``make scan-sf_bank``)
     - a copy of the placed bank netlist with the scan input of the 401st flop of
       chain 3 tied to 0 (``scripts/netlist_fault.py cut-chain NETLIST --top
       sf_bank --chain 3 --position 400``), given as ``NETLIST_sf_bank``
     - exit 2: the trace reports "the chain ends after 400 flops" and 539 scan
       flops on no chain, and the bench reports chain 3 "the marker never reached
       scan_out", SCAN FAIL
   * - Reset check (``make resetx-sf_pred``)
     - a copy of the predictor's final netlist with every pin on ``rst_n`` tied
       high (``scripts/netlist_fault.py tie-reset``), given as ``NETLIST_sf_pred``
     - exit 2: ``cfg_busy`` unknown in all 2,020 cycles checked, from the fourth
       rising edge of the reset on, and the reset sweep never ends, RESETX FAIL
   * - Flat timing (``make flat-timing``), 800 ps period
     - a copy of the constraints with the slice's period at 800 ps, given as
       ``FLAT_CONSTRAINTS``, in ``func`` at the slow corner
     - exit 2: flat setup WNS -80.36 ps inside every bank, -63.85 ps at the inputs,
       and every mesh stop setup check negative
   * - Flat timing, wrong parasitics
     - the predictor's SPEF given for the bank (``FLAT_SPEF_sf_bank_slow``)
     - the flat session stops with an error on a net that leaves ``u_bank0``, and
       the bank alone reports 40,449 loaded nets without parasitics, which fails
       the table
   * - Flat timing table
     - one added report line that matches no pattern, and a pending row whose
       figure differs from the run's
     - exit 1: "unparsed line", and the changed row is counted as a miss
   * - Floorplan check, outline (``make checks-sf_pred``)
     - the frozen outline given as 25.812 x 126.09 um (``OUTLINE_sf_pred``), one
       row taller than the layout
     - exit 2: "FAIL: outline 25.812 x 125.820 um ... against the frozen 25.812 x
       126.090 um"
   * - SLVT share of a final netlist (``scripts/cell_summary.py``)
     - the predictor's final netlist against a limit of 0.5%
     - exit 1: "FAIL: SLVT share 0.7% against at most 0%"
   * - Flat timing table, slice mean at the fast corner
     - a copy of the r10 session summaries with the slice's fast-corner mean in
       ``func`` moved from 307.4 to 335.0 ps
     - "MISS: flat_mesh_mean_fast: slice mean clock arrival 335.0 ps in func mode,
       outside 310.0 +/- 20.0 ps", FLAT TIMING FAILED
   * - Pin table check (``scripts/pin_table_check.py``)
     - a copy of the integration notes with the ``rsp0_*`` and ``rsp1_*`` groups
       swapped in the pin order table
     - exit 1: the edge holds group 9 where the table has group 5, PIN TABLE CHECK
       FAILED
   * - Bank saturation bench (``sf_bank_saturation_tb``, run by ``make sim-sf_bank``)
     - a copy of the RTL outside the repository in which the corrected count, and in
       a second copy the uncorrectable count, wraps instead of saturating
     - BENCH FAIL "corrected count 0000 after an error, expected ffff", and
       "uncorrectable count 0000 after an error, expected ffff" in the second copy,
       in the simulator and in Verilator
   * - Bank bench, ``+test=pipeline``
     - the sign-off command's mutant that drops cluster bit 3 from the update taken
       from the deepest write-queue stage
     - BENCH FAIL "req_write_due pulses 6104, expected at least 6105"
   * - Predictor bench, every run
     - the sign-off command's mutant that reloads ``prd1_ctr`` without a lookup
     - BENCH FAIL "prd1_ctr changed from 0 to 7 with prd1_valid low"
   * - Slice bench, ``+test=directed`` and ``+test=ecc``
     - the sign-off command's mutants that keep ``u_bank2`` way 13 exclusive after a
       second cluster's read, and that forward a poisoned way of ``u_bank3`` as
       shared from the second write-queue slot
     - the directed run fails on a query of a shared line answered with snoop 3000
       instead of 0000, and the ecc run on a query of a poisoned set answered with
       snoop 0000 and status 00 instead of ffff and 20
   * - Scan enable timing (``make scan-enable-timing``), cut tree
     - a copy of the bank's final netlist with the input of ``rebuffer4622``, a
       buffer of its ``scan_en`` tree, tied low (``scripts/netlist_fault.py
       tie-input NETLIST --top sf_bank --instance rebuffer4622 --pin A``), given as
       ``FLAT_NETLIST_sf_bank``
     - exit 2: "FAIL: setup reach: 7537 of 7569 enable pins timed from scan_en" in
       the bank alone and 39,008 of 39,136 flat, the same for hold and at both
       corners, with the 32 unreached pins of ``u_history`` named, SCAN ENABLE
       TIMING FAILED
   * - Scan enable timing, 4 ns shift period
     - a copy of the constraints with the shift period at 4,000 ps at every level,
       given as ``FLAT_CONSTRAINTS``
     - exit 2: "FAIL: setup margin -543.5 ps at
       u_bank3/u_history.u_advance_gate.u_icg/SE" flat at the slow corner, -819.0 ps
       in the bank alone and -509.6 ps in the predictor alone; flat at the fast
       corner still met it with 90.0 ps
   * - Scan enable timing, missing inputs
     - a SPEF that does not exist (``FLAT_SPEF_sf_pred_slow``), and in a second run
       a copy of the predictor's netlist cut off after 400,000 bytes
       (``FLAT_NETLIST_sf_pred``)
     - exit 2: "FAIL: flat at the slow corner did not start" and the same for the
       predictor; with the cut netlist each session that reads it stops on the
       syntax error and reports "did not finish"
   * - Bank soft error bench (``sf_bank_error_tb``, run by ``make sim-sf_bank``),
       ``+test=single``, ``two_ways`` and ``history``
     - the sign-off command's mutant that inverts syndrome bit 4 in way 12's
       check-bit test (``tests/cases/mutant_bank_check_bit_4_way12.patch``)
     - BENCH FAIL "single error in check bit 52 of way 12, set 3, query: hit 0
       presence 0000 snoop ffff status 20 writes 1, expected hit 1 presence 1000
       snoop 1000 status 10 writes 1", in the simulator and in Verilator
   * - Bank soft error bench, ``+test=triple``
     - the sign-off command's mutant that holds ``flip[3]`` at 1 in way 7's
       single-error test (``tests/cases/mutant_bank_flip3_way7.patch``)
     - BENCH FAIL "three-bit error in bits 52,53,54 of way 7, set 224: corrected
       into 004a4b6eaff94080, 3 bits from the stored 003a4b6eaff94080, where a
       correction changes one", in the simulator and in Verilator
   * - Bank soft error bench, ``+test=two_ways`` and ``history``
     - the sign-off command's mutant that takes way 7's error flags from any newer
       write to the set (``tests/cases/mutant_bank_history_flags_way7.patch``),
       and seven variants of it that do so for one history source each
     - BENCH FAIL "single and single errors, together, in ways 7 and 1 of set 3,
       second lookup: hit 1 presence 0102 snoop 0000 status 00 writes 0, expected
       hit 1 presence 0102 snoop 0000 status 10 writes 1", in the simulator and in
       Verilator; the history run fails on every one of the seven variants, the
       two_ways run on sources 0 to 5
   * - Bank soft error bench, ``+test=two_ways``, ``history``, ``double`` and the
       write-back runs (release 1.4's draw at the slice, run r24)
     - the four patches ``mutant_bank_history_flags_b4_way7``,
       ``mutant_bank_history_poison_state_way9``, ``mutant_bank_scrub_check_bit0_way14``
       and ``mutant_bank_scrub_store_bit9_way7`` in ``tests/cases``
     - BENCH FAIL "single and single errors, staggered, in ways 8 and 7 of set 178,
       query after the strike: ... status 00 ..., expected ... status 10";
       "double error in bits 7,52 of way 9, set 218, query of the poison word's
       tag: hit 0 presence 0000 ..., expected hit 0 presence ffff snoop ffff status
       20"; "single error in data bit 0 of way 14, set 61: written back as
       0048a6db3a784000, stored before the strike as 0049a6db3a784000"; "single
       error in data bit 1 of way 7, set 3: written back as 00456502f10d4280,
       stored before the strike as 00456502f10d4080"
   * - Bank benches (``make sim-sf_bank``), as CI's bank step runs them
     - each of the seven mutant patches in ``tests/cases`` applied to a copy of the
       checkout
     - make exit 2 on each, so CI's step fails (run r24's draw: "make sim-sf_bank" exited 2 on every mutant and 0 on the clean copy)
   * - Mutant replay (``make bench-mutants``)
     - a scratch copy of the checkout with a fourth patch that only rewords a comment
     - exit 1: "FAIL: mutant_bank_noop: sf_bank_error_tb did not catch it" and
       "make sim-sf_bank passed"
   * - Spare check (``scripts/spare_check.py``)
     - a copy of the predictor's final netlist with the output of ``spare_4_nand``
       connected to ``rst_n`` (``scripts/netlist_fault.py spare-output``), a copy
       with ``spare_7_flop`` removed (``drop-spare``), and a spare list that does
       not exist
     - exit 1 each: "spare_4_nand/Y drives input92/A" and "FAIL: 1 spare outputs
       connected to other cells or ports"; "FAIL: 1 listed spares missing from the
       netlist" and "FAIL: 10 flop cells in the netlist against 11 placed"; "No such
       file or directory", SPARE CHECK FAILED
   * - GDS library check of a merged layout (``flow/scripts/gds_libraries.py``)
     - the slice's merged GDS with a copy of the predictor's GDS as a library, in
       which ``VIA_VIA45_1_2_58_58`` holds one more M4 box than the merged layout
       can account for
     - exit 1: "VIA_VIA45_1_2_58_58 lacks 1 items of its libraries' drawings"
   * - Macro pin width check (``make macro-pin-width-sf_slice``)
     - the slice's final GDS with the memories' cells left empty
       (``MACRO_PINS=0``), as sign-off's drc reads them inside the partitions
     - exit 1: "FAIL: 49504 M4 edges of shapes under 481 nm long are an even
       multiple of 24 nm tall", two edges at each of the 6,188 memory pin vias of
       each of the four banks
   * - Layout compare (``scripts/layout_compare.py``, run by ``make
       layout-compare-LEVEL``)
     - copies of the release 1.1 bank's final DEF with ``_32161_`` moved by one
       site, ``_32171_`` resized from INVx2 to INVx3, ``_32178_`` renamed in its
       component and nets, a BUFx2 added, one VDD stripe moved by 54 nm, pin
       ``bi_valid`` moved by 54 nm, an unknown word in a route, and the file cut
       short at 30 MB; a copy with one M2 segment of ``bi_valid`` moved to M4
     - exit 1 each: "moved _32161_ (INVx2_ASAP7_75t_L): (52488 25380) -> (52542
       25380)", "resized _32171_: INVx2_ASAP7_75t_L -> INVx3_ASAP7_75t_L",
       "renamed _32178_ -> _32178_eco", "added eco_added_buffer", "special net VDD:
       2 shapes differ", "pin bi_valid: FIXED ( 42 37164 ) N -> FIXED ( 42 37218 )
       N", "'BOGUS' is no via of VIAS or the technology LEF, nor a routing
       keyword", "ends inside NETS", LAYOUT COMPARE FAILED; the DEF against itself
       passes with an empty mask list, and the changed route passes with
       ``bi_valid`` listed, layers M2 and M4 and the mask list M2 M4
   * - Spare check against the change list (``make spare-check-sf_bank``, with
       ``--changes flow/eco/sf_bank.tsv``)
     - release 1.1's final netlist of the bank, which the change list has not been
       applied to
     - exit 1: "_46231_/B is not on eco_poison_none" and four more named, "FAIL: 37
       of the change list's 37 pins off their listed net", SPARE CHECK FAILED (a
       first change list of 37 pins; the committed one has 40)
   * - Base layout checksum (``flow/base/LEVEL.sha256`` in ``make final-LEVEL``)
     - a copy of the bank's base folder holding release 1.2's final DEF in place of
       release 1.1's
     - "build/sf_bank/base/sf_bank.def: FAILED", "the rebuilt base layout of sf_bank
       is not release 1.1's", exit 1
   * - Metal change stage (``flow/scripts/eco_metal.tcl``)
     - a change list naming an instance that the layout does not hold
     - "[ERROR FLW-0972] No instance no_such_cell in the layout.", exit 1, and no
       changed database written
   * - Soft error bench on the bank's final netlist (``make gates-error-sf_bank``)
     - release 1.1's final netlist of the bank (``GATE_ERROR_NETLIST``)
     - ``two_ways`` and ``count_once`` fail: "error counts corrected 3 uncorrectable
       0, expected 2 and 0" and "counts rose by 2 corrected and 0 uncorrectable,
       expected 1 and 0"; make exits 2 with the other four runs passing
   * - Erratum check (``make errata-sf_bank``, ``scripts/errata_check.py``)
     - ``write_back_all`` forced to print BENCH PASS, ``history_expiry`` made to
       fail at a bench error, a time-out of 0.05 s, and an empty erratum list
     - exit 2 each: "passed, so the erratum is no longer shown and the list is
       stale", "failed at another check: BENCH FAIL bench error", "timed out", "no
       erratum run listed, so there is nothing to check"
   * - Equivalence of the changed bank against release 1.1's RTL (``make
       equiv-base-sf_bank``)
     - the bank's release 1.2 final netlist against ``designs/sf_bank_base.f``
     - "Verdict: NOT-EQUIVALENT (exit 1)", "the designs differ at
       cfg_err_corrected[2] in frame 22", FAIL; against release 1.2's RTL the same
       netlist passes

   * - Spare check with a level's set number of groups (``make
       spare-check-sf_bank``, release 1.3)
     - the bank's release 1.3 list held to 49 groups instead of the 50 that its
       flow settings give
     - "FAIL: 50 groups of 6 spares, 300 spares or 0.81% of 37140 cells, against
       49 groups set in the level's flow settings", exit 1; with 50 it passes
   * - Floorplan check's open utilization (``make checks-sf_bank``, release 1.3)
     - the bank's release 1.3 floorplan without the pending row
       ``checks-sf_bank/utilization``
     - "FAIL: utilization at the floorplan 66.8% against 62% +- 1.0", exit 1; with
       the row it reports the target as open and passes
   * - Soft error bench's new checks (``make sim-sf_bank``, release 1.3)
     - release 1.2's RTL (commit 141993b)
     - ten of the fourteen soft error runs fail, each at a line that shows E1 or
       E2 (run r20)
   * - Route check's open setup slack (``scripts/route_check.py`` with the
       arguments of ``make route-check-sf_slice``, release 1.3)
     - a copy of the slice's final metrics with the worst setup slack at -250 ps,
       against the row ``route:sf_slice:setup`` of -19.7 ps; copies of the pending
       list whose row gives -10.0 ps, and whose row opens with no figure; the
       router metrics at 23 DRC violations with a row ``route:sf_slice:drc`` of 12
     - exit 1 each: "FAIL: worst setup slack (ps) -250.0, listed as -19.7 ps under
       route:sf_slice:setup, which is not the figure measured", the same for
       -19.6591 against -10.0 ps, "a row of route:sf_slice:setup opens with no
       figure in ps", and "FAIL: router DRC violations 23, listed as 12", ROUTE
       CHECK FAILED; with the committed metrics and list the slack is reported as
       open at -19.7 ps and the check passes, as it does with a drc row of 23
   * - Floorplan check's open utilization (``scripts/check_floorplan.py`` with the
       arguments of ``make checks-sf_bank``, release 1.3)
     - copies of the pending list whose row ``checks-sf_bank/utilization`` gives
       64.0% against the 66.8% that the floorplan measures, and whose row opens
       with no figure
     - exit 1 each: "FAIL: utilization at the floorplan 66.8% against 62% +- 1.0,
       listed as 64.0% under checks-sf_bank/utilization ..., which is not the
       figure measured" and "... opens with no figure in %"; with the committed row
       it reports the target as open at 66.8% and passes
