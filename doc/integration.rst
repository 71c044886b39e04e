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

The outline is a rectangle of about 457 x 327 um (1.4:1), with the short edge west.
That size is the first estimate of *Snoop filter slice specification*, section
Floorplan, and it is replaced by the figure of the first placed top. The top routes
signals on M1 to M7, and M8 and M9 carry the supply mesh.

Every pin is on the west edge, on M4. Pins are four M4 tracks apart (0.192 um), and
each group below is contiguous, with its most significant bit to the north. The
groups are listed from north to south.

.. list-table:: Pin order on the west edge, north to south
   :header-rows: 1
   :widths: 8 46 10 36

   * - Order
     - Group
     - Pins
     - Place
   * - 1
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - beside ``u_bank0``
   * - 2
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - 16
     - beside ``u_bank1``, north of the request groups
   * - 3
     - ``rsp0_*``
     - 66
     - mid-height, beside the crossbar and the predictor
   * - 4
     - ``req0_*``
     - 82
     - mid-height
   * - 5
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 8
     - beside ``u_pred``
   * - 6
     - ``clk``, ``rst_n``
     - 2
     - at mid-height (about 163.5 um)
   * - 7
     - ``scan_en``, ``test_mode``, ``scan_in[39:36]``, ``scan_out[39:36]``
     - 10
     - beside the top logic
   * - 8
     - ``req1_*``
     - 82
     - mid-height
   * - 9
     - ``rsp1_*``
     - 66
     - mid-height
   * - 10
     - ``bi_valid``, ``bi_addr``, ``bi_presence``, ``bi_reason``, ``bi_credit``
     - 66
     - south of the response groups
   * - 11
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - 16
     - beside ``u_bank2``
   * - 12
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - 16
     - beside ``u_bank3``

That is 446 pins. Groups 3 to 10 take about 73 um around mid-height, inside the span
of the predictor, whose lookup inputs they feed through the port registers. Within a
request or response group the order is valid, ready, then the fields in the order of
the port table of *Snoop filter slice ports and registers*.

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
     - 0 to 380
     - 0 to 430
     - driver BUFx4_ASAP7_75t_L, load 5 fF
   * - all ports
     - ``shift``
     - 0 to 3,000
     - 0 to 3,000
     - driver BUFx4_ASAP7_75t_L, load 5 fF

The first figure of each range is the hold side (the ``-min`` delay), and the second
the setup side. An input budget of 380 ps leaves 952 - 30 - 380 = 542 ps for the
path from the pin to the port register, and an output budget of 430 ps leaves 492 ps
from the output register to the pin.

Clock
=====

Insertion from the slice clock pin to every flop and SRAM clock pin, across both
levels, is at most 650 ps at the slow corner, with at most 120 ps of skew. The mean
insertion to the slice's registers is targeted at 600 ps and kept within 560 to
650 ps at the slow corner. The mesh stop and the LLC slice are balanced to the same
figure. Time the mesh stop's ports against a slice register clock of 600 ps, and
check both ends of the window. The project's flat timing checks the slice's port
setup and hold against the neighbour's clock arrival at the same figure.

.. list-table:: Clock figures at the slice pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow corner
     - Fast corner
     - Measured
   * - Mean insertion to the slice's registers
     - 600 (560 to 650) ps
     - to be stated after the first clock tree of the top
     - not yet measured
   * - Largest insertion
     - at most 650 ps
     - to be stated
     - not yet measured
   * - Skew
     - at most 120 ps
     - at most 120 ps
     - not yet measured

The clock insertion budgets of each partition are these (derived in *Snoop filter
slice specification*, section Clocking).

.. list-table:: Clock insertion budgets by partition (slow corner)
   :header-rows: 1
   :widths: 34 34 32

   * - Partition
     - Budget
     - Measured
   * - Top tree, slice clock pin to each partition clock pin
     - 250 to 270 ps, pins within 20 ps of each other
     - not yet measured
   * - Top registers, port registers included
     - within 20 ps of the slice mean
     - not yet measured
   * - ``sf_bank``, clock pin to every sink
     - 280 to 330 ps, mean at least 310 ps, skew at most 50 ps, port registers
       within 30 ps of the bank's mean
     - not yet measured
   * - ``sf_pred``, clock pin to every sink
     - mean within 20 ps of the bank's mean, port registers within 30 ps of its own
       mean
     - not yet measured

Partition port budgets
======================

The budgets of the partitions' ports follow from the pipeline of *Snoop filter slice
specification*, section Pipeline and latency. Each path that crosses a partition
boundary starts and ends at a register and has one cycle, 952 ps less 30 ps of setup
uncertainty, so 922 ps. The budget gives the outside share as an input or output
delay from the partition's mean clock arrival. The inside share is what remains.
The first split below gives the larger share to the side that holds the long route
or the logic. It already holds up to 100 ps between the two registers' clocks, the
most that the clock budgets allow across a boundary.

.. list-table:: First split of the partition budgets (``func`` and ``capture``)
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Ports
     - Launched by
     - Captured by
     - Outside (ps)
     - Inside (ps)
   * - bank ``req_*``, ``pred_rrpv``, ``bi_release``, ``cfg_*`` inputs, ``rst_n``
     - top register (E2 for ``req_``, E3 for ``pred_rrpv``), up to 170 um away
     - bank register at its west pins (B0)
     - 550
     - 372
   * - bank ``rsp_*``, ``bi_*`` outputs, ``trn_*``, ``req_write_due``, ``cfg_*``
       outputs
     - bank register (B5), about 200 um east of the pins
     - top return register (E9)
     - 450
     - 472
   * - predictor ``lkp*_*``
     - top port register (E0) through the signature hash, no register
     - predictor macro read address (reads at E1)
     - 500
     - 422
   * - predictor ``prd*_*``
     - predictor output register (E2)
     - top register behind the threshold compare
     - 600
     - 322
   * - predictor ``trn*_*``, ``cfg_clear``, ``rst_n``
     - top register
     - predictor input register
     - 550
     - 372
   * - predictor ``cfg_busy``
     - OR of predictor registers
     - top configuration unit
     - 550
     - 372
   * - partition scan ports, ``shift`` only
     - slice scan pin or the partition's last flop
     - first flop or slice scan pin
     - 4,000
     - 5,970

All hold-side budgets are 0 ps. The scan figure adds the route across the top to the
slice's 3 ns at its scan pins. ``scan_en`` and ``test_mode`` are constant in
``func`` and ``capture``.

.. list-table:: Final partition budgets, to be filled from the constraints
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input (ps)
     - Output (ps)
     - Checked at
   * - ``sf_bank`` inputs and outputs
     - open
     - open
     - open
   * - ``sf_pred`` lookup inputs
     - open
     -
     - open
   * - ``sf_pred`` other inputs and outputs
     - open
     - open
     - open
   * - scan ports of both partitions, ``shift``
     - open
     - open
     - open

The final figures are those that the constraints of each level set, and this table
takes them over once the partition constraints are written. Until then the first
split stands.

Power
=====

Static IR drop is at most 3% of the supply for the whole slice. The drops of the two
levels add, so the limit is shared out. Each partition may drop 0.8% from its M6
supply pins to its cells and macros, and the top 2.2% from the bumps to the
partitions' M6 straps and the top's own cells. At the typical corner (0.70 V) that
is 5.6 mV and 15.4 mV. The analysis adds each macro at full access rate (1.8 mW for
a 256x64, 2.5 mW for a 64x256, 1.5 mW for a 128x64).

The top's mesh is fed from the chip's bumps on a 50 um grid. The M9 straps run
north to south over the bump columns. VDD straps and bumps are in the columns at
x = 25, 125, 225, 325 and 425 um, and VSS in the columns at x = 75, 175, 275 and
375 um, from the slice's south-west corner. In each column the bumps are at
y = 25, 75, 125, 175, 225, 275 and 325 um. That gives 35 VDD and 28 VSS sources,
each a point on M9 at those coordinates, and the IR analysis of the top is fed at
them. Each supply's M9 straps are therefore 100 um apart, and the two supplies
alternate every 50 um. M8 straps run east to west and join them. If the chip's bump
grid has another origin, the columns move with it and keep their pitch.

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
- Snoop every cluster in ``rsp*_snoop`` before the request completes. A response
  with status bit 5 names all 16 clusters.
- For each back-invalidation, invalidate the line at every core of every cluster in
  ``bi_presence``, with a write-back where ``bi_reason`` is 1, and only then return
  one credit. Return credits in the order in which the back-invalidations were sent.
  The slice releases its record of a victim when the credit returns, so a credit
  returned early lets a later lookup report a held line absent.
- Accept a back-invalidation for a line that a named cluster no longer holds, and
  one that arrives after a later grant of the same line. In both cases invalidate
  and return the credit.
- Never return more credits than back-invalidations received, and none during
  reset.
- Share the slice's reset. A reset of the slice is legal only together with a reset
  or flush of every cache that it covers, because the filter forgets every line.
  After reset the slice holds 8 credits and owes no back-invalidation.
- Time the ports against the slice's mean clock insertion (section Clock).

Hand-off
========

The hand-off of the slice holds, for each level, the GDS, the LEF abstract, the
Liberty views at the slow and fast corners, the netlist, the SPEF and the SDC of each
mode, together with this pin order and these budgets. The latency bound is measured
in simulation at each bank by the slice testbench (``bank0_latency_cycles`` to
``bank3_latency_cycles``). The Makefile builds all of these from a clean checkout.
