===================================
r05: top-level timing at placement
===================================

The top's failing paths of r02 started at ``rsp0_ready`` and at the request address
pins. The RTL now registers response departures and back-invalidation moves before
the reservation and ordering logic, holds slot reservations as thermometer codes,
keeps the queues' room flags apart from the bank fold of the address pins, and
reads the response and back-invalidation queues through one-hot pointers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ns)
   * - before
     - 6f693c0
     - -171.4
     - -4.40
   * - after
     - 5425d59
     - +39.1
     - 0

The worst endpoint is now the ``req1_ready`` output. Placement of the last few RTL
versions varied between +27.7 and +60.1 ps. The slice bench's sustained figure went
from 1.635 to 1.625 lookups a cycle, because back-invalidation slots are freed one
to two cycles later. Peak stays at 2.0 and latency at 10 cycles at every bank.
