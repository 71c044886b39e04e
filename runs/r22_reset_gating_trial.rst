===================================================================
r22: trial layout with the port outputs gated by the reset pin
===================================================================

Release 1.3's ports keep their registered ``req*_ready``, ``rsp*_valid`` and
``bi_valid`` values in the first cycle in which ``rst_n`` is low, so a request can
transfer at the edge that ends it and is never answered. The interface asks for all
five to be low in every cycle in which ``rst_n`` is low. The first form tried gated
each of the five outputs with the port enable, the AND of the ``rst_n`` pin and its
two registered copies, in ``sf_slice_port.sv``, ``sf_slice_rsp_path.sv`` and
``sf_slice_bi_path.sv``. The same trial carried the other mends of release 1.4 (the
poisoned set's presence, the RRPV halves, the victim room counted free in the cycle
that its reservation returns, read from the return registers, and a
back-invalidation queue of 24).

Every level was synthesized and laid out at eight threads from commit 5b88b62 with
these RTL files in place. The slice bench passed every run with the gated form.

Results
=======

Synthesis estimated the slice 66 ps short of the clock, on the paths from
``rst_n`` to ``rsp1_valid`` and ``bi_valid`` alone. The routed slice then missed
setup by 209.22 ps (``rst_n`` to ``bi_valid``) and hold by 98.00 ps (``rst_n`` to
``req0_ready``) in the flow's last report, with a total negative slack of 0.94 ns,
and its route check failed on hold. A register path, from bank 3's
``ret_bi_valid`` return register to its launch register ``req_tag[21]``, missed
setup by 10.30 ps. The excerpts are in ``tools/logs/r22_reset_gating.txt``.

Diagnosis
=========

The port budgets leave a path from an input to an output 952 - 30 - 380 - 430 =
112 ps at the slow corner for setup, and ask at least 30 + 30 + 8 = 68 ps of it at
the fast corner for hold, before derates (71.6 ps at FF and 106.7 ps at SS with
them). The kit's buffers and AND gates take 1.7 to 1.9 times as long at the slow
corner, so a path that holds at the fast corner misses setup at the slow one. Both
ends of the path are also timed from the clock arrival at one reference register,
derated late at one end and early at the other, which took another 69 ps off each
side here, and the layout's own margins on the ports (30 ps and 45 ps on setup,
20 ps on hold) left the flow a window of at most 37 ps and at least 88 ps. The
``rst_n`` pin sits at the north end of the west edge and ``bi_valid`` 248 um south
of it. No form of the gating can close, and no register can see ``rst_n`` before
the edge that ends the cycle.

The register-to-register miss came from the victim room read through the
in-flight FIFO's head and the return registers into every bank's arbiter.

Fix
===

The gating was taken back: erratum E3 lists the first reset cycle, with the slice
bench's ``reset_edge`` run in ``tb/errata`` (*Snoop filter slice specification*,
section Reset and initialization). The victim room became a register that is
loaded one cycle early from the bank's result pins and a 7-stage copy of each
request's allocating flag (trial r23, in ``r24_release_1_4.rst``).
