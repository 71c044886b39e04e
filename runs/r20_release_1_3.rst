====================================================================
r20: release 1.3, make signoff from a clean checkout (a2a3d59)
====================================================================

``make signoff SIGNOFF_JOBS=12 THREADS=8`` ran from a fresh clone of commit
a2a3d59 with an empty build folder, each layout at eight threads, the two
partitions side by side. It took 5,551 s (93 minutes) from synthesis to the last
project check, timed around the make call, and ``make handoff`` then ran in the
same checkout. Every project check passed. The layouts of every level equal those
that the development builds made at eight threads, by checksum.

.. code-block:: text

   SIGNOFF FAIL sf_bank (not signed off): 26 passed; failed: record; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sf_pred (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: levels, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` failed at every level because ``runs/signoff.csv`` still held release
1.2's figures: at the bank the cell area, power, synthesized cells, timed endpoints
and wire length, at the predictor the setup slack (+91.5 ps against +117.0 ps), and
at the slice the power (464.7 mW against 455.4 mW). The slice's ``levels`` failed
because the partitions' runs did. ``signoff run --record`` with the size,
placement, routing, power, slack, constrained and exceptions checks then wrote each
level's figures from this run's build (commit 0c6ad7f). The sign-off of the two partitions was then run whole again
on the same build with the recorded figures (run r21, below), and the slice's
``levels`` item alone. The bank's
``mutants`` item is open (below), and the slice's ``drc`` item is the ``tool:`` row
of release 1.1, tried again with sign-off 1.6d: 6,170 markers of M4.W.3, and
``make macro-pin-width-sf_slice`` passes. Each level's check lines are in
``signoff_excerpts.rst``.

The change
==========

Release 1.2's soft error bench showed two errata of the bank against the
specification's error handling: a lookup wrote back only the lowest way's
corrected word (E1), and the forwarding history kept the two newest written
updates until later writes pushed them out, so that an error struck into such a
word went unseen (E2). Release 1.3 fixes both in the RTL and lays the bank out
again from it, in release 1.1's outline with the same pins, pin order, macro
places, power grid and 50 spare groups; the slice is laid out again with the new
bank's views.

Each way now keeps the corrected words of the waiting write-queue entries that
scrub it in a store of four words beside its macro, numbered by the queue's
entries, and writes them in the entry's own write slot. The history drops each
written entry two cycles after its macro write. The forms of the write-back were
weighed by synthesis of the whole bank:

.. list-table:: Forms of the write-back (synthesis, slow corner)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Form
     - Cells
     - Registers
     - Area (um2)
   * - Release 1.2's base layers (E1 open)
     - 29,926
     - 7,512
     - 17,305
   * - A word for each way in each of the 6 queue slots
     - 39,630
     - 12,483
     - 19,343
   * - A store of 4 words for each way (the release)
     - 37,140
     - 10,721
     - 18,722

Trial layouts of the bank
=========================

The bank was laid out three times before the release form, each at eight threads,
with the flow's final report at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Trial
     - Worst setup
     - Worst path and what followed
   * - the stores' check bits encoded in each way from the centre's word
     - +34.3 ps
     - the stage select, the row and the way's encoder in series into the
       stores' check bits: the queue stages now hold the whole 55-bit word
   * - the B4 loop's registers also forming each way's push
     - +45.2 ps
     - ``b4_primary[0]`` to ``b4_rrpv[17]``, with 11.5 fF and an 89 ps slew at
       its first stage: the push mask became a B4 register of its own
   * - the release RTL
     - +58.3 ps
     - ``pred_rrpv[1]`` to ``b1_insert[1]``, through five hold buffers (229 ps)
       that the input's hold against the deeper tree asks for; three long
       two-pin nets 9 to 19% over the 320 ps slew limit once routed

A slew margin of 20% on the repair before routing left one net over and cost
17 ps of setup (+41.5 ps) and 2 tracks of overflow, and was taken back. A stage
after detailed routing (``flow/scripts/bank_route_post.tcl``) now repairs slew on
the extraction and routes what it changes: 3 cells resized and 3 buffers added, 0
slew misses, setup +58.3 ps, hold +6.8 ps, 0 tracks over capacity and 0 router
faults.

The bank's clock tree
=====================

With 10,740 clock sinks instead of 7,531, the bank's tree has one more level (path
depth 7 to 10 against 6 to 9), and its mean moved from 262.0 to 287.7 ps at the
slow corner and from 163.6 to 180.4 ps at the fast one, within the bank's budget of
330 ps and 50 ps of skew. Nine settings of the tree builder were tried on the
placed bank (clusters of 12, 20 and 64 sinks, cloned clock gates, a load derate, a
longer buffer distance, a wider buffer list, a skew limit of 60 ps and half the
non-default rule); the wider buffer list took 5 ps off the earliest sinks and
1.5 ps off the latest, and none did more. The predictor of release 1.2 then lay 25.1 ps before the bank at the fast
corner, against the 20 ps that the clock plan allows, and the slice's mean of all
sinks came to 528.0 ps with the partition pins brought to 250 ps. The predictor's
clock target moved to 294 ps and the slice's pin target to 226 ps; the predictor's
RTL is unchanged, but its layout no longer equals release 1.2's.

The slice
=========

The slice was laid out five times on the new bank, each at eight threads; the
figures are from the flow's reports and the clock reports (``make clock-sf_slice``,
``make clock-fast-sf_slice``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Mean of all sinks, SS / FF
     - Top registers from the mean, SS / FF
     - Flow's last slack, overflow
   * - pins at 250 ps, predictor at 302 ps
     - 528.0 ps / not read
     - 24.6 ps / not read
     - -49.3 ps, 1 track
   * - pins at 226 ps, predictor at 302 ps
     - 504.3 ps / 314.4 ps
     - 16.7 ps / 14.4 ps
     - -54.9 ps, 2 tracks
   * - as above, predictor at 294 ps, scan enable given 100 ps more in layout
     - 507.8 ps / 312.8 ps (the trims' estimate)
     - not read
     - -27.7 ps, 0 tracks
   * - bank's scan enable given 300 ps less in its layout
     - not reached
     - not reached
     - the bank's detailed routing left 23 faults
   * - pins at 226 ps, predictor at 294 ps (the release)
     - 502.4 ps / 306.7 ps
     - 11.2 ps / 10.1 ps
     - -19.7 ps, 3 tracks

With the pins still at 250 ps the new bank's later sinks pulled the mean of all
sinks to 528.0 ps, and every budget counted from it moved: scan enable to the
southern bank missed the layout's one-cycle constraint by 49.3 ps, port 1's inputs
by 28.7 ps and the banks' scan outputs by 19.8 ps in the flow's view. At 226 ps the
mean came back to 504.3 ps, and sign-off's slack and electrical items on that
layout passed (+24.4 ps setup, +3.3 ps hold). Scan enable stayed short of the
layout's own constraint: each bank's scan enable tree now takes some 475 ps behind
its pin. Neither giving the slice's layout 100 ps more nor the bank's 300 ps less
closed it without a cost, and both were taken back; the flow's last slack is
listed open.

The routed trims now take the buffer with the least miss and then the one that
leaves its group nearest the mean, never past the window's late end on the
placement's estimate, and size each trim again on the extraction. On release
1.2's placement this took the top's registers from 18.9 to 11.7 ps of the mean at
SS; on the release layout they lie within 11.2 ps at SS and 10.1 ps at FF, against
the 15 ps that leave 5 ps of the window.

The three tracks over capacity lie beside the predictor's south-east corner, at
(25.65, 91.77) um and (33.06, 98.04) um, where the slice's M6 strap row at
y = 98.24 um carries via stacks up to M9 across the mouth of the column of top
logic. The nets that cross there are the response queues' read multiplexers,
leaf clock nets of port 1's response entries and logic that wraps round the
corner. On release 1.2's placement an M7 reserve of 0 there, which detailed
routing's fill of that spot allowed, left 1 track over on M4 at the corner and
the flow's slack at -0.06 ps, and a 40% partial placement blockage stopped the detailed
placer (DPL-0033). The count follows the placement: the third layout above had
none. No router warning of default spacing beside a clock wire (DRT-9933) is left
at any level; release 1.2 had three, all from its metal change.

Mutants
=======

Sign-off's mutants check at the bank catches 25 of 30 drawn mutants against 26,
and 18 of 20 in control logic. Survivors 0 and 18 change the answers only for soft
errors, which ``make bench-mutants`` shows the soft error bench to catch. Survivors
3, 6 and 30 sit on the history's forwarding from the write queue's last slot and
the shadow stage behind it. ``scripts/queue_reach.py`` walks every state of the
queue's counters from reset for any pattern of requests, 1,647 states with the
bank's own assertions on the queue and the scrub stores, and finds at most six live
entries in any cycle and five in any cycle in which a lookup compares against the
history, so no lookup reaches that slot or stage. Four more runs of the bank bench,
a burst bench at every depth that a lookup reaches (``tb/sf_bank_burst_tb.sv``,
now in ``make sim-sf_bank``) and a run that broke the write-due contract to reach
the last slot, which the queue's assertions stopped, each left the count at 25.
The item stands open in ``signoff/pending``.

Checks of the release
=====================

- The soft error bench's fourteen runs pass on the RTL in the simulator and in
  Verilator, and on the bank's final netlist at gate level (``make
  gates-error-sf_bank``); ten of them fail on release 1.2's RTL, each at a line
  that shows E1 or E2. ``make sim-sf_bank`` passes 29 of 29 runs, the burst bench
  among them. ``make bench-mutants`` still catches its three mutants.
- Latency and throughput on the slice bench: 10 cycles at every bank, 2.0 peak
  and 1.625 sustained lookups a cycle, as in release 1.2. The write-back of every
  corrected word goes in the slot of the lookup's own write-queue entry, so it
  takes no issue slot of its own.
- Equivalence: ``make equiv-LEVEL`` proves each final netlist equal to its RTL
  from free start states, the bank's in about two minutes. Sign-off's equiv and
  rtl items pass at every level.
- Layout against its base (``make layout-compare-LEVEL``): no change after the
  routed base at any level, as there is no metal change. The spare check holds
  each level's list, the bank's 50 groups among them.
- Clock (``make clock-LEVEL``, ``make clock-fast-LEVEL``): every budget met; the
  slice's mean is 502.4 ps at SS and 306.7 ps at FF, the top's registers within
  11.2 and 10.1 ps of it, the predictor 7.3 ps after the banks at SS and 5.5 ps
  before them at FF inside the slice.
- Flat timing passed in every mode at both corners; the worst port against the
  mesh stop is input setup at the late end of the window at SS, +2.19 ps
  (``req1_addr[6]`` into ``u_port1.ready_bank_q[0]``). Scan enable timing passed
  with 6,015.5 ps of setup and 84.2 ps of hold margin flat at SS, and the top's
  share to each partition pin is at most 216.0 ps.
- The floorplan check reports the bank's utilization at the floorplan, 66.8%
  against 62%, as open (``checks-sf_bank/utilization``), and the route check the
  slice's flow slack, -19.7 ps, as open (``route:sf_slice:setup``).

Release 1.2 against release 1.3
===============================

.. list-table:: Sign-off and project figures, run r19 against run r20
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Bank 1.2
     - Bank 1.3
     - Predictor 1.2
     - Predictor 1.3
     - Slice 1.2
     - Slice 1.3
   * - Synthesized cells, registers
     - 29,926, 7,512
     - 37,140, 10,721
     - 6,512, 917
     - 6,512, 917
     - 21,865, 7,812
     - 21,865, 7,812
   * - Placed cells
     - 40,065
     - 52,405
     - 7,491
     - 7,442
     - 34,870
     - 35,144
   * - Utilization at the floorplan, routed
     - 61.8%, 67%
     - 66.8%, 74%
     - 63.9%, 69%
     - 63.9%, 69%
     - not set
     - not set
   * - Wire length (um)
     - 510,212
     - 606,446
     - 63,724
     - 63,401
     - 363,359
     - 358,897
   * - Worst setup, SS / FF (ps)
     - +47.4 / +223.1
     - +54.3 / +182.5
     - +117.0 / +263.2
     - +91.5 / +258.7
     - +30.4 / +250.7
     - +16.1 / +246.1
   * - Worst hold, SS / FF (ps)
     - +9.7 / +7.6
     - +17.1 / +5.2
     - +25.1 / +6.7
     - +24.6 / +5.6
     - +22.7 / +4.1
     - +25.0 / +5.8
   * - Ports against the mesh stop, worst
     -
     -
     -
     -
     - +9.25 ps, input setup, late end, SS
     - +2.19 ps, input setup, late end, SS
   * - Top's registers from the mean, SS / FF
     -
     -
     -
     -
     - 18.9 / 11.4 ps
     - 11.2 / 10.1 ps
   * - Clock insertion and skew, SS (ps)
     - 247.2 to 273.9, 26.7
     - 269.9 to 305.6, 35.6
     - mean 268.4
     - mean 287.6
     - 481.2 to 518.6, 37.4
     - 483.3 to 521.7, 38.4
   * - Tracks over capacity, final global route
     - 0
     - 0
     - 0
     - 0
     - 3
     - 3
   * - Power, TT (mW)
     - 103.98
     - 106.27
     - 31.12
     - 31.11
     - 455.38
     - 464.68
   * - Static IR drop, VDD / VSS
     - 0.59% / 0.64%
     - 0.59% / 0.64%
     - 0.40% / 0.36%
     - 0.40% / 0.36%
     - 1.74% / 1.70%
     - 1.71% / 1.70%
   * - Spares used
     - 10 of 300
     - 0 of 300
     - 0 of 66
     - 0 of 66
     - 0 of 216
     - 0 of 216
   * - SLVT share, final netlist
     - 3.0%
     - 7.8%
     - 0.7%
     - 0.6%
     - 3.6%
     - 3.3%

The bank's power rises by 2.3 mW (2.2%), and its SLVT share from 3.0% to 7.8%,
which the repair took to meet timing at 74% of the core. The slice's setup margin
at SS falls from +30.4 to
+16.1 ps and its worst port from +9.25 to +2.19 ps: the new bank's sinks lie
284 ps behind its pin, and the top brings its registers and the partition pins
to them.

Not run
=======

Run r21 ran ``signoff run`` whole on each partition again in a clone of a2a3d59
with the recorded figures, on run r20's build, and the slice's ``levels`` item
alone:

.. code-block:: text

   SIGNOFF PASS sf_pred: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sf_bank (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  levels       1 of 2 items passed, 10 s
           fail sf_bank: build/signoff/sf_bank/report.json says OPEN [open: listed at the block's level]

A whole ``make signoff`` from the commit that holds the recorded figures was not
run: it would repeat run r20's layouts, which repeat exactly at eight threads, and
take another 93 minutes. The slice's whole sign-off with the recorded figures was
not run either; its other items are run r20's, and its ``levels`` item is open
while the bank's mutants item is. CI (``.ci/run``) passed on a clean clone of
commit 5d177c6, which differs from a2a3d59 only in laying out at eight threads in
CI, with an empty home folder, in 4,799 s, while run r20's checks ran beside it.
