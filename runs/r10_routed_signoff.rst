=====================================================
r10: routed layouts of every level and their sign-off
=====================================================

Every level was taken from synthesis to GDS with the flow at four threads (the
count that CI uses), at the commits from 32f77fc to 62370ed, and the partitions
were run through the whole sign-off command. The layout figures below are those of
62370ed for the slice and of 3e80e6f for the partitions, whose layouts did not change
after it.

Clock trees
===========

The first routed bank had its sinks 258 to 305 ps behind its pin with 46 ps of skew.
Delay at the bank's root to raise its mean did not hold once routed: the tree
stage's estimate and the routed figure differed by 2 to 30 ps from run to run, and
one run reached 355 ps against the 330 ps ceiling. The bank's tree is therefore
left as built, and the wider routing rule on every level of the tree brought its
routed skew from 55 to 31 ps. The predictor is delayed at its root to the bank's
mean. At the top, each partition pin is delayed until the partition's own mean,
from its clock report, meets the top's registers, less the 12 ps that routing adds
to the partition pins, and the whole tree is then delayed at its root. With a
fixed buffer at each partition pin, or with the pins matched to the latest one, the
top's registers came 19 to 35 ps from the mean of all sinks in five runs, against
20 ps, and the pins up to 34 ps apart, against 30 ps.

.. code-block:: text

   partition u_bank0     7531 sinks, 252.4 to 283.4 ps behind its pin, mean 267.2 ps
   partition u_pred       925 sinks, 245.5 to 271.9 ps behind its pin, mean 267.9 ps
   all levels: 38861 sinks, insertion 492.1 to 534.3 ps, mean 515.1 ps
   PASS: mean insertion 515.1 ps, within 20 ps of 510
   CLOCK REPORT PASSED

Routing
=======

In two of eight bank runs the router left 23 to 55 faults at the pins of the
re-reference array, whose last strap pair over the macro sat on its pin edge. The
straps over the macros now start 1 um in at a 5.4 um pitch, and the channel that the
array shares with the sampler is 9 um, which widened the bank by 3 um. Hold repair at
global route left 13 hold buffers at the sampler's pins over the slew limit (up to
738 ps against 320), so design repair runs once more after it, then hold repair to
2 ps with the weakest hold buffer barred, then design repair again.

Port hold against the mesh stop
===============================

Flat timing (``make flat-timing``) timed the slice's ports against the mesh stop's
clock at the stated mean and 20 ps either side. With the hold side of the port
budgets at the mean, outputs missed hold by up to 17.3 ps at the fast corner and the
late end of the window, and with it 20 ps past the mean by 2.3 ps. At 30 ps every
port passes, and the slice's worst setup slack fell from +45 to +26 ps in the flow.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - ``sf_bank``
     - ``sf_pred``
     - ``sf_slice``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - see ``runs/signoff_excerpts.rst``
   * - Worst setup slack, all modes and corners
     - +72.2 ps
     - +78.6 ps
     - +26.1 ps (flow)
   * - Worst hold slack
     - +6.0 ps
     - +7.4 ps
     - +9.1 ps (flow)
   * - Router faults
     - 0
     - 0
     - 0
   * - Static IR drop (typical)
     - 0.64% (limit 0.8%)
     - 0.40% (limit 0.8%)
     - see ``runs/signoff_excerpts.rst``
   * - Power, workload run
     - 104.4 mW
     - 31.1 mW
     - see ``runs/signoff_excerpts.rst``
   * - Die
     - 381.24 x 75.87 um
     - 25.81 x 125.82 um
     - 465.59 x 332.64 um (1.400:1)

The memories have typical views only, so their power and the drop that it causes
are estimates. The sign-off run of the slice is recorded in
``runs/signoff_excerpts.rst``.
