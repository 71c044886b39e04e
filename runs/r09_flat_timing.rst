=========================================
r09: flat timing across both levels, final
=========================================

The routed slice was timed flat, with the bank and predictor netlists linked in under
``u_bank0`` to ``u_bank3`` and ``u_pred`` and each partition's extracted parasitics
read under its instance, in every mode at the slow and the fast corner. Each level
was also timed alone in the same mode and corner: each partition on its own netlist,
parasitics and constraints, and the slice on its own netlist and parasitics with the
partitions' Liberty views. The SRAM views are typical-only, so every figure that
rests on a memory path is an estimate.

Inputs
======

The layouts are those of commit bb1cbdc. The bank's final stage was being redone
while this run started, so its netlist and parasitics are the ones that sign-off
wrote from the same final layout, which the slice's floorplan had read. The files
were copied out of the build folder first, so that the run saw one fixed set.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Level
     - Netlist and parasitics
     - SHA-256 (first 12)
   * - sf_slice
     - flow final ``sf_slice.v``, ``sf_slice.spef``
     - bb0ee224611e, fdfcf40d2185
   * - sf_bank
     - sign-off ``layout/final.v``, ``parasitics/SS.spef`` (equal to ``FF.spef``)
     - 90491e25c7ed, 9355b5481b1b
   * - sf_pred
     - flow final ``sf_pred.v``, ``sf_pred.spef``
     - ba1a033e07b5, 1d9c034998fe

The command was this, with the copies in ``/var/cache/gerbil-flat/main``::

    make flat-timing FLAT_RESULTS=/var/cache/gerbil-flat/main FLAT_SIGNOFF_LEVELS=sf_bank

The 24 sessions (four runs for each of six mode and corner pairs) ran two at a time
with 2 threads each. They took 110 s on the shared machine under a load of about
10, and 77 s in a second run of the same inputs, which gave the same figures. The
table takes under a second. Every loaded net had
parasitics in every session. The mean clock arrival at the slice's registers,
measured flat, is 507.9 ps at the slow corner and 310.0 ps at the fast corner.

Flat against each level alone
=============================

The figures are WNS in ps. "Crossing" is the worst path into or out of any
partition through its boundary, against each partition's port paths alone
(partition side) and the slice's paths to its views (top side). The ``capture``
figures equal the ``func`` figures to 0.01 ps, so they are not repeated.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Paths
     - func slow, alone
     - func slow, flat
     - func fast, alone
     - func fast, flat
     - shift fast, alone
     - shift fast, flat
   * - setup inside the banks
     - +71.6
     - +71.6
     - +403.6
     - +403.6
     - +9,451.6
     - +9,451.6
   * - setup inside the predictor
     - +130.4
     - +130.4
     - +434.3
     - +434.3
     - +9,482.4
     - +9,482.4
   * - setup inside the top
     - +92.9
     - +92.9
     - +469.5
     - +469.5
     - +9,517.5
     - +9,517.5
   * - setup crossing, partition side
     - +68.0
     - +120.2
     - +207.0
     - +295.1
     - +5,731.2
     - +6,733.8
   * - setup crossing, top side
     - +113.1
     - +120.2
     - +291.7
     - +295.1
     - +6,736.8
     - +6,733.8
   * - setup at the slice's ports
     - +83.8
     - +88.2
     - +285.6
     - +279.1
     - +6,713.6
     - +6,707.1
   * - hold inside the banks
     - +16.7
     - +16.7
     - **-0.3**
     - **-0.3**
     - **-0.3**
     - **-0.3**
   * - hold inside the predictor
     - +24.2
     - +24.2
     - +6.9
     - +6.9
     - +6.9
     - +6.9
   * - hold inside the top
     - +22.1
     - +22.1
     - +8.9
     - +8.9
     - +8.9
     - +8.9
   * - hold crossing, partition side
     - +23.7
     - +41.6
     - +8.3
     - +24.5
     - +8.3
     - +24.5
   * - hold crossing, top side
     - +40.9
     - +41.6
     - +23.3
     - +24.5
     - +23.3
     - +24.5
   * - hold at the slice's ports
     - +24.5
     - +21.7
     - +7.7
     - +10.4
     - +7.7
     - +10.4

In ``shift`` at the slow corner the hold figures equal those of ``func``, and setup
is +9,119.6 ps inside the banks and at least +6,511.8 ps everywhere else. TNS is 0
at every pair except hold at the fast corner, where it is -1.2 ps: one endpoint in
each bank, ``u_history.forward_stage[78]`` at its scan input, from
``u_update.trn_up``. The bank alone has the same -0.3 ps, so the miss is the
bank's own and not an effect of the hierarchy.

Inside every partition and the top, flat and alone agree exactly, since those paths
see the same clock tree and parasitics either way. Across a boundary the flat
figures are within 8 ps of the slice timed with the partitions' views, which shows
that the views represent the partitions' port timing. Into and out of the banks
and into the predictor, the flat paths have 40 to 140 ps more setup slack than the
partitions' own port figures, and up to 120 ps more hold slack into a bank. Out of
the predictor the worst flat path has 11 to 24 ps less setup slack than the
predictor's worst output alone, so the top's side of some path there takes more
than its outside share of 520 ps. It still meets timing with 130 ps to spare. Out of a bank, flat hold is 8 to 26 ps below
the bank's own output figure, because the top's return registers are clocked later
than the bank's own mean, which its hold-side budget of 0 ps counts from.

Flat hold at the slice's outputs is 16 to 21 ps below the slice alone. The output
budgets count from the register nearest the mean, which is a bank register flat
(``u_bank0/u_queue.sampler_write_row[45]``) and a top register with views. At the
fast corner on ``bi_addr[41]`` the bank register is 6.5 ps later and shares less of
the tree with the launching register, so it gets 11.9 ps of reconvergence credit
against 26.6 ps, and the two differences make the 21.2 ps.

Ports against the mesh stop
===========================

The mesh stop's registers were modelled as a virtual clock at the stated 510 ps at
the slow corner, and at the slice's measured mean of 310.0 ps at the fast corner,
each at the mean and 20 ps either side. The budgets are 380 ps outside every input
and 430 ps outside every output, with 0 ps on the hold side. The mesh stop's
insertion takes the same 5% early and late derate as the slice's own clock paths,
and the uncertainty is 30 ps for setup and 8 ps for hold. ``func`` and ``capture``
give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mesh stop at
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
     - failing inputs
     - failing outputs
   * - 490 ps, slow
     - +116.3
     - +84.1
     - +14.1
     - +56.7
     - 0
     - 0
   * - 510 ps, slow
     - +95.3
     - +103.1
     - +33.1
     - +35.7
     - 0
     - 0
   * - 530 ps, slow
     - +74.3
     - +122.1
     - +52.1
     - +14.7
     - 0
     - 0
   * - 290 ps, fast
     - +305.3
     - +269.4
     - **-0.4**
     - +24.7
     - 2
     - 0
   * - 310 ps, fast
     - +284.3
     - +288.4
     - +18.6
     - +3.7
     - 0
     - 0
   * - 330 ps, fast
     - +263.3
     - +307.4
     - +37.6
     - **-17.3**
     - 0
     - 13

At the slow corner every port meets the mesh stop's window with at least 14 ps. At
the fast corner the output hold fails at the late end of the window. The worst path
is a single register to ``bi_addr[41]``::

    280.17 ^ u_bi.bi_addr[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    337.18 v bi_addr[41] (out)
    346.48   clock network delay (ideal)   (mesh_late, 330 ps x 1.05)
    -17.30   slack (VIOLATED)

Its register is clocked 30 ps before the slice's mean with the early derate, and
the 57 ps from its clock pin to the port does not cover the late mesh stop. The
input hold at the early end fails by 0.4 ps on two scan inputs of the top's chains
(``scan_in[38]`` to ``g_bank[0].u_bank_port.req_sig[4]`` at its scan input). Both
misses stand in the pending list. A fix needs hold delay on the output paths of the
top, or a hold-side output budget that holds the window, and neither was tried here.

Checks on bad inputs
====================

The check was also run on three bad inputs, and failed each time, as recorded in
*Checks seen failing on purpose*. A copy of the constraints with an 800 ps period
gave negative setup in every kind of path and exit 2. The predictor's parasitics
given for the bank stopped the flat session with an error and left 40,449 loaded
nets without parasitics in the bank alone. A report line that the table could not
parse failed the table.

Not run or not checked
======================

- The flat timing of the flow's own bank SPEF, which was being rebuilt. Sign-off's
  extraction of the same layout was used.
- Slew, capacitance and fanout limits, which sign-off checks.
- A path that leaves a partition and comes back to it is found only in the slice
  timed with views, which has none at any pair.
- The ``capture`` and ``func`` figures are the same in every figure read here; the
  ``test_mode`` value changes no worst path.
