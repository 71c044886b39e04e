========================================
Snoop filter slice integration notes
========================================

The slice is placed at its mesh stop with its west edge, which carries all ports,
facing the mesh stop, and with the LLC data slice to its north. It is built in two
levels, with four hardened bank partitions and one predictor partition inside a top
level that holds the ports, the crossbar and the queues. The ports themselves are
described in *Snoop filter slice ports and registers*.

Outline and pins
================

The outline is a rectangle of 436.59 x 311.85 um (1.4:1), with the short edge west,
from release 1.1 (*Snoop filter slice specification*, section Outline of release
1.1). The top routes signals on M1 to M7, and M8 and M9 carry the supply mesh.

Every pin is on the west edge, on M4. The predictor sits against that edge at
mid-height, between 92.98 and 218.80 um from the south-west corner, so the pins are
in two ranges north and south of it. In each range the groups are spread evenly,
with a gap of four pin slots between groups, which gives a pitch of 0.402 um in the
north range and 0.343 um in the south range. Within a group the pins are in
alphabetical order of their names from south to north, so the bits of a bus ascend
to the north. The pin placement of the final layout is written to
``sf_slice_pins.csv`` in the hand-off folder (``make handoff``), one line a pin
with its side, layer, order from the south end and position, and the hand-off
target checks the table below against that file.

.. list-table:: Pin order on the west edge, north to south
   :header-rows: 1
   :widths: 8 48 10 34

   * - Order
     - Group
     - Pins
     - Place
   * - 1
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - north end, beside ``u_bank0``
   * - 2
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - 16
     - beside ``u_bank1``
   * - 3
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - 16
     - chains of ``u_pred`` and of the top
   * - 4
     - ``rst_n``, ``scan_en``, ``test_mode``
     - 3
     -
   * - 5
     - ``rsp0_*``
     - 66
     - beside the crossbar
   * - 6
     - ``req0_*``
     - 82
     - beside the crossbar
   * - 7
     - ``clk``
     - 1
     - just north of the predictor, at 221.0 um
   * - 8
     - ``req1_*``
     - 82
     - just south of the predictor
   * - 9
     - ``rsp1_*``
     - 66
     - beside the crossbar
   * - 10
     - ``bi_addr``, ``bi_credit``, ``bi_presence``, ``bi_reason``, ``bi_valid``
     - 66
     -
   * - 11
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - 16
     - beside ``u_bank2``
   * - 12
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - 16
     - south end, beside ``u_bank3``

That is 446 pins, 200 north of the predictor and 246 south of it. The clock pin is
the nearest free point of the edge to mid-height, because the predictor covers the
middle of the edge.

Each partition has its pins on its own west edge, on M4, spread evenly from 2% to
98% of the edge with the same four-slot gap between groups. The slice places the
banks unmirrored or mirrored about the x axis (``u_bank1`` and ``u_bank3``), which
turns their order upside down, and the predictor mirrored about the y axis, so its
pin edge faces east across the bus band. ``make handoff`` writes each partition's
pin order file as well and checks these tables against them.

.. list-table:: Bank pin order on the west edge, north to south
   :header-rows: 1
   :widths: 8 52 10 30

   * - Order
     - Group
     - Pins
     - Place
   * - 1
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 18
     - north end
   * - 2
     - ``pred_rrpv``
     - 2
     -
   * - 3
     - ``req_*``
     - 59
     -
   * - 4
     - ``rsp_*``
     - 42
     -
   * - 5
     - ``clk``, ``rst_n``
     - 2
     - 38.5 to 38.7 um, at mid-height
   * - 6
     - ``bi_*``
     - 58
     -
   * - 7
     - ``trn_*``
     - 14
     -
   * - 8
     - ``cfg_*``
     - 58
     - south end, beside the logic band

.. list-table:: Predictor pin order on the west edge, north to south
   :header-rows: 1
   :widths: 8 52 10 30

   * - Order
     - Group
     - Pins
     - Place
   * - 1
     - ``lkp0_*``
     - 13
     - north end, nearer request port 0
   * - 2
     - ``prd0_*``
     - 4
     -
   * - 3
     - ``cfg_*``
     - 2
     -
   * - 4
     - ``trn3_*``
     - 14
     -
   * - 5
     - ``trn2_*``
     - 14
     -
   * - 6
     - ``clk``, ``rst_n``
     - 2
     - 65.9 to 66.7 um, at mid-height
   * - 7
     - ``trn1_*``
     - 14
     -
   * - 8
     - ``trn0_*``
     - 14
     -
   * - 9
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 10
     -
   * - 10
     - ``prd1_*``
     - 4
     -
   * - 11
     - ``lkp1_*``
     - 13
     - south end, nearer request port 1

Port timing at the slice boundary
=================================

Budgets count from the mean clock arrival at the slice's registers (section Clock).
The mesh stop's registers are adjacent, so the budgets leave most of the cycle to the
slice's own logic.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 22 22 16 16 24

   * - Ports
     - Modes
     - Input (ps)
     - Output (ps)
     - Electrical
   * - all functional ports
     - ``func``, ``capture``
     - -30 to 380
     - -30 to 430
     - driver BUFx4_ASAP7_75t_L, load 5 fF
   * - all ports
     - ``shift``
     - 0 to 3,000
     - 0 to 3,000
     - driver BUFx4_ASAP7_75t_L, load 5 fF

The first figure of each range is the hold side (the ``-min`` delay), and the second
the setup side. An input budget of 380 ps leaves 952 - 30 - 380 = 542 ps for the
path from the pin to the port register, and an output budget of 430 ps leaves 492 ps
from the output register to the pin. The hold side of the functional ports is held
30 ps beyond the mean clock arrival. That covers the 20 ps window of the mesh stop's
clock around the slice's mean (section Clock) and most of the 5% derate on the mesh
stop's own insertion, which reaches 16 ps at the fast corner. The slice's flat
timing times the ports against the mesh stop's clock at both ends of the window
with that derate, and found no miss (runs r10, r11, r13, r17, r19, r20 and r24).

No path runs from an input pin to an output pin. A path from ``rst_n`` to
``req*_ready``, ``rsp*_valid`` or ``bi_valid`` would have to take at most
952 - 30 - 380 - 430 = 112 ps at the slow corner for setup and at least
30 + 30 + 8 = 68 ps at the fast corner for hold, before derates, and the slow
corner's cells take 1.7 to 1.9 times as long as the fast corner's, so no such path
meets both. These five outputs therefore go low in the second cycle in which
``rst_n`` is low, not the first. Offer no request in the first cycle in which you
drive ``rst_n`` low, or count one that transfers then among the requests that the
reset drops.

Clock
=====

Insertion from the slice clock pin to every flop and SRAM clock pin, across both
levels, is at most 650 ps at the slow corner, with at most 120 ps of skew. The mean
insertion to the slice's registers is 510 ps at the slow corner and 310 ps at the
fast corner, each within 20 ps either way. The mesh stop and the LLC slice are
balanced to the same figures. Time the mesh stop's ports against a slice register
clock of 510 ps at the slow corner and 310 ps at the fast corner, and check both
ends of the window.

The fast-corner figure was fixed from the first routed slice, whose mean was
307.4 ps at the fast corner in flat timing (run r10). The project's flat timing times the slice's
port setup and hold against the neighbour's clock at the stated figure of each
corner and at both ends of its window, and derates the mesh stop's insertion by 5%
early and late as it does the slice's own clock paths. It fails when the slice's
own mean at either corner leaves the window.

.. list-table:: Clock figures at the slice pin (run r24, ``make clock-sf_slice`` and ``make clock-fast-sf_slice``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slow corner
     - Measured, slow
     - Fast corner
     - Measured, fast
   * - Mean insertion to the slice's registers
     - 510 ps, within 20 ps either way
     - 498.8 ps
     - 310 ps, within 20 ps either way
     - 307.3 ps
   * - Insertion range over all sinks
     - at most 650 ps
     - 474.5 to 523.0 ps
     - below the slow figure
     - 290.5 to 326.3 ps
   * - Skew
     - at most 120 ps
     - 48.4 ps
     - at most 120 ps
     - 35.8 ps

The clock insertion budgets of each partition are these (derived in *Snoop filter
slice specification*, section Clocking). Insertion limits hold at the slow corner,
where the trees are slowest. Skew, the predictor's match to the banks and the port
registers' window hold at both corners.

.. list-table:: Clock insertion budgets by partition (run r24)
   :header-rows: 1
   :widths: 28 28 22 22

   * - Partition
     - Budget
     - Measured, slow
     - Measured, fast
   * - Top tree, slice clock pin to each partition clock pin
     - at most 270 ps, pins within 30 ps of each other
     - 208.6 to 222.2 ps, 13.6 ps apart
     - 130.8 to 141.2 ps, 10.4 ps apart
   * - Top registers, port registers included
     - within 20 ps of the slice mean
     - 486.8 to 507.0 ps, 12.1 ps from the mean
     - 296.5 to 312.4 ps, 10.7 ps from the mean
   * - ``sf_bank``, clock pin to every sink
     - at most 330 ps, skew at most 50 ps, port registers within 30 ps of the
       bank's mean
     - 265.3 to 302.9 ps, skew 37.5 ps, port registers within 12.8 ps
     - 159.9 to 189.5 ps, skew 29.6 ps, port registers within 10.8 ps
   * - ``sf_pred``, clock pin to every sink
     - mean within 20 ps of the bank's mean, port registers within 30 ps of its own
       mean
     - mean 287.6 ps, 7.2 ps from the bank's, port registers within 26.3 ps
     - mean 166.6 ps, 6.0 ps from the bank's, port registers within 9.3 ps

Partition port budgets
======================

The budgets of the partitions' ports follow from the pipeline of *Snoop filter slice
specification*, section Pipeline and latency. Each path that crosses a partition
boundary starts and ends at a register and has one cycle, 952 ps less 30 ps of setup
uncertainty, so 922 ps. The budget gives the outside share as an input or output
delay from the partition's mean clock arrival, and the inside share is what remains.
The partition logic behind each port group was timed on the first netlists, the
top's side was estimated from its register and route, and the time left over was
split evenly. Each outside share holds 100 ps of clock offset between the two
registers, the most that the clock budgets allow across a boundary. All hold-side
budgets are 0 ps.

.. list-table:: Partition port budgets (``func`` and ``capture``)
   :header-rows: 1
   :widths: 30 26 24 10 10

   * - Ports
     - Launched by
     - Captured by
     - Outside (ps)
     - Inside (ps)
   * - bank ``req_*``, ``pred_rrpv``, ``bi_release``, ``cfg_*`` inputs,
       ``rst_n``, ``test_mode``, ``scan_in``, ``scan_en``
     - top register (E2 for ``req_``, E3 for ``pred_rrpv``), up to 170 um away
     - bank register at its west pins (B0)
     - 550
     - 372
   * - bank ``rsp_*``, ``bi_*`` outputs, ``trn_*``, ``req_write_due``, ``cfg_*``
       outputs, ``scan_out``
     - bank register (B5), about 200 um east of the pins
     - top return register (E9)
     - 450
     - 472
   * - predictor ``lkp*_*``
     - top port register (E0) through the signature hash, no register
     - predictor macro read address (reads at E1)
     - 420
     - 502
   * - predictor ``cfg_clear``
     - top configuration register
     - predictor sweep and event logic, which is deep
     - 420
     - 502
   * - predictor ``trn*_*``, ``rst_n``, ``test_mode``, ``scan_in``, ``scan_en``
     - top register
     - predictor input register
     - 550
     - 372
   * - predictor ``prd*_*``, ``scan_out``
     - predictor output register (E2)
     - top register behind the threshold compare
     - 520
     - 402
   * - predictor ``cfg_busy``
     - OR of predictor registers
     - top configuration unit
     - 450
     - 472

In ``shift`` every partition port has 4,000 ps outside, the slice's 3 ns at its scan
pins and up to 1 ns across the top, and 5,970 ps inside. ``scan_en`` and
``test_mode`` are constant in ``func`` and ``capture``. The constraints of each
level set these figures.

The worst port slack of each partition on the release layout is below, in ``func``
(``capture`` gives the same, but for the predictor's inputs alone, with 97.2 ps of
setup at SS and 264.1 ps at FF), with the partition timed alone against its budgets
and flat inside the slice with both levels' extracted parasitics (run r24, ``make
flat-timing``). Flat slack is larger where the real top path is shorter than its
budget, and smaller where the top's clock reaches a register early.

.. list-table:: Port slack of the partitions (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - bank inputs, alone
     - 123.7
     - 32.1
     - 223.4
     - 14.6
   * - bank inputs, flat (worst bank)
     - 89.0
     - 103.6
     - 314.0
     - 31.9
   * - bank outputs, alone
     - 67.7
     - 62.9
     - 236.2
     - 29.5
   * - bank outputs, flat (worst bank)
     - 96.6
     - 51.7
     - 266.5
     - 26.7
   * - predictor inputs, alone
     - 89.3
     - 29.2
     - 257.0
     - 9.8
   * - predictor inputs, flat
     - 68.9
     - 124.3
     - 300.2
     - 60.5
   * - predictor outputs, alone
     - 153.5
     - 75.5
     - 303.1
     - 33.7
   * - predictor outputs, flat
     - 124.3
     - 138.1
     - 289.5
     - 53.7

The ``shift`` constraints of every level, the hand-off's ``LEVEL_shift.sdc``
among them, hold ``scan_en`` at 1, so no path from it is timed there. ``make
scan-enable-timing`` releases it and times it from the tester's budget, from 0 to
3,000 ps after the mean clock arrival at the slice pin or 0 to 4,000 ps at a
partition pin, to the scan enable of every scan flop and the test enable of every
clock gate. Setup is checked against the next edge of the 10 ns shift clock, and hold
against the same edge. The slice is timed flat across both levels with each level's
final netlist and parasitics, and each partition alone from its own pin. The figures
below are from the release 1.4 layout (run r24, commit 44c6f59). The delay is the longest from the
``scan_en`` pin to an enable pin at the slow corner.

.. list-table:: Scan enable in shift (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Start
     - Enable pins
     - Delay, slow
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - slice pin, flat
     - 53,160
     - 775.6
     - 6,044.6
     - 102.7
     - 6,407.7
     - 55.5
   * - bank pin, bank alone
     - 10,842
     - 641.1
     - 5,219.6
     - 56.1
     - 5,532.0
     - 25.6
   * - predictor pin, predictor alone
     - 931
     - 400.5
     - 5,421.2
     - 59.5
     - 5,669.4
     - 31.2

The enable pins are those of 52,533 scan flops and 627 clock gates across both
levels (10,721 and 121 in each bank, 917 and 14 in the predictor). Flat, the least
setup margin is at a clock gate in ``u_pred`` at SS and at the capture clock gate of
way 1 in ``u_bank3`` at FF, and the least hold margin at a response queue register
of the top, 195.4 ps behind the slice pin at SS, and at a register of the top's
in-flight FIFO for ``u_bank0`` at FF. Since release 1.1 the slice's layout times
``scan_en`` over the whole functional cycle, which took the longest delay from the
slice pin from 1,356.1 ps (run r13) to 789.1 ps. If you change the shift budgets,
note that the partitions' 4,000 ps assume that the top takes at most 1,000 ps
from the slice pin to each partition pin. The flat run holds the top to that,
measured at the first cell behind each partition pin.

.. list-table:: Scan enable from the slice pin to each partition pin (ps, at most 1,000)
   :header-rows: 1
   :widths: 40 30 30

   * - Partition pin
     - Slow
     - Fast
   * - ``u_bank0/scan_en``
     - 140.5
     - 83.1
   * - ``u_bank1/scan_en``
     - 139.2
     - 94.2
   * - ``u_bank2/scan_en``
     - 136.4
     - 93.3
   * - ``u_bank3/scan_en``
     - 155.6
     - 114.6
   * - ``u_pred/scan_en``
     - 342.5
     - 196.1


Power
=====

Static IR drop is at most 3% of the supply for the whole slice. The drops of the two
levels add, so the limit is shared out. Each partition may drop 0.8% from its M6
supply pins to its cells and macros, and the top 2.2% from the bumps to the
partitions' M6 straps and the top's own cells. At the typical corner (0.70 V) that
is 5.6 mV and 15.4 mV. The analysis adds each macro at full access rate (1.8 mW for
a 256x64, 2.5 mW for a 64x256, 1.5 mW for a 128x64).

The top's mesh is fed from the chip's bumps on a 50 um grid. M9 straps run north to
south, a VDD and a VSS strap 0.64 um wide in each pair and a pair every 2.32 um, and
M8 straps 1.6 um wide run east to west with a pair every 21.6 um, over the
partitions too. The
bump sites are at x = 25, 75, ..., 425 um and y = 25, 75, ..., 275 um from the
slice's south-west corner, 54 sites in all on the 436.59 x 311.85 um die of
release 1.1 (63 on the taller die of release 1.0). VDD and VSS alternate along each
row and each column (VDD at x = 25, y = 25), which gives 27 VDD and 27 VSS sites. The
analysis takes each bump's pad as 16 um square, landing on every M9 strap of its
supply that runs under it, which is six or seven straps. A smaller pad feeds fewer
straps and raises the drop. With one feed point a bump on the nearest strap, the
same grid dropped 4.3% in a trial on the floorplan (run r11). Sign-off's IR analysis
of the top is fed at points 4 um apart along each strap under each pad.
``scripts/bump_sources.py`` writes these points from the final layout into the
sign-off configuration. If the chip's bump grid has another origin, the sites move
with it and keep their pitch.

The partitions' supply pins are their M6 straps, and the top drops vias through M7
onto them. The partitions route on M1 to M6 only.

Mesh stop
=========

The slice relies on the mesh stop for these rules.

- Send a lookup with ``addr[45:40]`` zero and a legal opcode. Send configuration
  packets on port 0 only.
- Send an EVICT for a cluster only when no core of that cluster holds the line or has
  a fill pending for it. Track holders for each core, because the slice tracks
  clusters of eight cores, and one core's notice would clear the presence that the
  others still need.
- Match responses by transaction ID, because responses of different banks come back
  in any order.
- Snoop every cluster in ``rsp*_snoop`` before the request completes.
- Send each further request to a line on the port of that line's unanswered
  requests, and use either port only when none is unanswered (an address bit can
  choose the port). Responses on the two ports are not ordered against each other,
  and the snoops that they carry must act in lookup order.
- Apply responses and back-invalidations to the clusters in the order in which they
  leave the slice.
- Grant a READ_SHARED requester E or S by the grant rule of *Snoop filter slice
  ports and registers*, section Status.
- Hold a snoop that finds a fill pending at its target, and apply it when the fill
  lands. An invalidating snoop drops the fill, and a downgrading one makes it land
  shared.
- For each back-invalidation, invalidate the line at every core of every cluster in
  ``bi_presence`` and write back every modified copy, whatever ``bi_reason`` says
  (1 says only that one may exist), and only then return one credit. Return
  credits in the order in which the back-invalidations were sent. The slice
  releases its record of a victim when the credit returns, so a credit returned
  early lets a later lookup report a held line absent.
- Apply a back-invalidation to the copy that a cluster holds when it arrives, and
  leave a pending fill alone. A back-invalidation may name a cluster that no longer
  holds the line, or arrive after a later grant of the line. In each case act on
  what the cluster holds and return the credit.
- Never return more credits than back-invalidations received, and none during
  reset.
- Share the slice's reset. A reset of the slice is legal only together with a reset
  or flush of every cache that it covers, because the filter forgets every line.
  After reset the slice holds 8 credits and owes no back-invalidation.
- Time the ports against the slice's mean clock insertion (section Clock).

Hand-off
========

``make handoff`` writes the views of every level from its final layout into
``build/handoff``, one folder a level, and checks the pin order tables above
against the layouts. Each folder holds these files.

.. list-table:: Hand-off views of each level
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the partitions merged into the slice's. Each partition and each
       standard cell is drawn in it exactly as in its own GDS. The slice's grid
       draws ``VIA_VIA45_1_2_58_58`` with other enclosures than the partitions'
       grids do, so each partition instantiates its own copy, named
       ``VIA_VIA45_1_2_58_58_sf_bank`` or ``VIA_VIA45_1_2_58_58_sf_pred``
       (``flow/scripts/gds_libraries.py``)
   * - ``LEVEL.lef``
     - abstract for placement, pins and blockages up to M6 (partitions) or M7
       with the M8 and M9 supply straps (slice)
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing models at the SS, FF and TT corners, each written in a session of
       its own from constraints without a port driver
   * - ``LEVEL.v``
     - netlist of the final layout, without physical cells
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics of the final layout. The kit has one set of extraction rules, so
       both files hold the same extraction under each corner's name.
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out resolved from the level's own
       constraints on the final netlist and parasitics, so that the port budgets
       refer to a register clock pin near the mean clock arrival
   * - ``LEVEL_pins.csv``
     - pin order of the final layout, one line a pin with its side, layer, order
       from the south end and position

``build/handoff/listing.csv`` lists each file with its level, kind, corner or mode
and SHA-256 checksum, headed by the commit that it was built from.

The latency bound is measured in simulation at each bank by the slice testbench's
latency run, without contention. On the release RTL it is 10 cycles at every bank
(``bank0_latency_cycles`` to ``bank3_latency_cycles``), against the bound of 11
cycles.

Spare cells
===========

Every level carries spare cells, so that a fix after hand-off can be made in metal
and vias alone. They come in groups of six spares and one tie-low cell, all of the
first threshold flavor (LVT): two inverters (``INVx2``), a ``NAND2x1``, a
``NOR2x1``, an ``AO22x1`` and a scan flop (``SDFHx1``). The kit has no multiplexer
cell, so the AO22 serves as one, with its select inverted by an inverter of the
same group. Every input of a group is tied to the group's tie cell, and every
output is left open. The number of groups is 1% of the level's standard cells as
synthesized (the count in ``build/LEVEL/synth/summary.txt``), divided by six and
rounded, unless the level's flow settings give a number (``SPARE_GROUPS``). The bank
keeps the 50 groups of release 1.1, whose RTL it was 1% of; in release 1.4 they are
0.82% of its 36,706 cells.

.. list-table:: Spare cells of each level
   :header-rows: 1
   :widths: 14 14 10 10 10 10 10 10 10 12

   * - Level
     - Synthesized cells
     - Groups
     - ``INVx2``
     - ``NAND2x1``
     - ``NOR2x1``
     - ``AO22x1``
     - ``SDFHx1``
     - ``TIELOx1``
     - Spares
   * - ``sf_bank``
     - 36,706
     - 50
     - 100
     - 50
     - 50
     - 50
     - 50
     - 50
     - 300 (0.82%)
   * - ``sf_pred``
     - 6,512
     - 11
     - 22
     - 11
     - 11
     - 11
     - 11
     - 11
     - 66 (1.01%)
   * - ``sf_slice``
     - 25,620
     - 43
     - 86
     - 43
     - 43
     - 43
     - 43
     - 43
     - 258 (1.01%)

The groups are placed after the clock tree is built, before global routing. They
stand on a square lattice over the level's rows. A lattice point takes a group
where it lies on a free piece of row, outside every macro, partition, halo and
blockage and at least 10 um from any macro or partition pin, and where the level's
logic covers at least a twentieth of the lattice square around it. The pitch is the
largest that gives enough such points, and the groups take the points evenly from
the list. Each cell then goes into the free stretch of row nearest to its group's
point, so that no placed cell moves. A group spans 2.7 um at most, and 6.8 um in
the predictor, whose rows are nearly full.

.. list-table:: Where the groups are placed
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Pitch
     - Region
   * - ``sf_bank``
     - 13.03 um
     - two lattice rows, at y = 5 to 8 um and 20 to 22 um in the logic band south of
       the macro row, from x = 6 to 359 um, clear of the pin channels and of the
       sampler's pins
   * - ``sf_pred``
     - 9.35 um
     - the band between the two counter pairs, from y = 51 to 81 um, three to a
       lattice row
   * - ``sf_slice``
     - 16.11 um
     - the west strip around the predictor, from x = 8 to 73 um and y = 56 to
       267 um. None lies in the bus band, which is a soft blockage, or in the rows
       north and south of the bank column, where the top has no logic.

The positions are those of run r14. They follow the placement, and each flow run
writes them again.

The spares are created after the tree because spare flops change the tree even
with their clock tied. With the spares placed before the tree, the slice's tree put
the top's registers about 70 ps earlier against the partitions, 31.8 ps and
52.2 ps from the mean of all sinks in two runs, against the clock plan's 20 ps. A
trial without the spare flops built the tree as without spares (run r14).

Finding the spares
------------------

The cells of group N are named ``spare_N_tie``, ``spare_N_inv1``,
``spare_N_inv2``, ``spare_N_nand``, ``spare_N_nor``, ``spare_N_mux`` and
``spare_N_flop``, and the tie net is ``spare_N_low``. In a timing or layout
session ``get_cells spare_*`` finds them all, and ``get_cells spare_*_flop`` the
flops. The flow writes them, with their kind, group and placed position, to
``5_1_grt_spares.tsv`` in the level's results folder
(``build/LEVEL/orfs/results/asap7/LEVEL/base``).

Every spare, tie cell and tie net is dont_touch, so that no repair resizes or
removes it. ``make spare-check-LEVEL`` holds the final netlist to the list: every
listed cell present and of its kind, every input on its tie cell, every output
open, and the count of each kind as placed. The clock report and the scan check
take a cell for a spare flop only by its ``spare_`` name together with a clock or
scan input on a tie cell, and leave it out of the clock sinks and the scan chains.
A spare flop is not scanned. The floorplan check reads the placed layout, which
has no spares yet.

Using spares in a metal-only fix
--------------------------------

A metal-only fix is made as a stage of the flow, as release 1.2 made its fix on
release 1.1's bank (commit f606f96 holds that change list and runs it). The next such fix
starts from release 1.4's routed layouts, whose final DEF and netlist checksums are
in ``flow/base``. Set ``ECO_LEVEL`` in the Makefile to the change list
(``flow/eco/LEVEL.tsv``, one pin and the net that it moves to on each line) and
``SYNTH_LIST_LEVEL`` to a file list of release 1.4's RTL. The flow then rebuilds
the base layers from that RTL, stops unless their final DEF and netlist equal
release 1.4's by checksum, and ``flow/scripts/eco_metal.tcl`` reads the routed
database, makes the edits and routes only the nets that they touch while every
other routed net is held fixed. Sign-off then needs a ``[frozen]`` table in the
level's configuration, with ``start = "build/LEVEL/base/LEVEL.def"``. To make a fix
by hand, work on the final database of the level, in a session of its own:

1. Choose the group nearest to the logic that changes, from the list or with
   ``get_cells spare_*``.
2. Clear dont_touch on the cells and the tie net that the fix uses
   (``unset_dont_touch``).
3. For each spare that the fix uses, disconnect the inputs that it needs from
   ``spare_N_low`` and connect them to their functional nets (``odb::dbITerm``
   ``disconnect`` and ``connect``), then connect its output. Leave a NOR2's unused
   input on the tie cell, and give a NAND2 used as an inverter the same net on
   both inputs. Drive the AO22 as a multiplexer with the select on A2, its inverse
   from a spare inverter on B2, and the data on A1 and B1.
4. For a spare flop, connect D and a clock leaf net near it, and leave SE and SI
   on the tie cell, so that it captures D in every mode.
5. Move, add and resize no cell. Reroute only the changed nets: ``global_route
   -start_incremental``, ``odb::dbWire_destroy`` on each net whose pins changed,
   ``global_route -end_incremental`` and ``detailed_route``.
6. Check the result with sign-off's ``[frozen]`` check with ``keep =
   ["base_layers"]`` against the hand-off layout, and time it at both corners.
7. Compare the fix's final DEF with the release's in ``build/LEVEL/base`` (``make
   layout-compare-LEVEL``). It fails on any cell added, removed, resized, renamed
   or moved, and on a change to the power grid, the pins or the floorplan. Its
   report, ``build/LEVEL/final/layout_compare.txt``, lists each net whose
   connections or routing changed with the metal and via layers that changed, and
   their union, which is the list of masks that the fix needs.

``make spare-check-LEVEL`` takes the spares that a fix uses, and the pins that it
moves onto tie nets, from the level's change list: each listed pin must be on its
listed net, and every other spare must still be tied and open.

In release 1.4 every spare of every level is unused: the bank's 50 groups were
placed again with its base layers, and ``make spare-check-LEVEL`` holds each
level's list with no change list. Release 1.2's metal change had used 10 spares
of the bank (2 ``INVx2``, 4 ``NAND2x1`` and 4 ``NOR2x1``) and the tie net of group
1, and no spare flop.
