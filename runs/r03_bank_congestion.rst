=========================================
r03: bank placement and its congestion
=========================================

The bank was placed from commit 3ee6a28 at 62% utilization with 6 threads. Timing
met the placement target of -48 ps, and the global router found the logic band
far over its capacity.

::

   worst slack max -44.30
   tns max -810.14
   Layer   Resource   Demand   Usage   Congestion
   M2        416878   217225   52.11%   12353
   M4        430531   275922   64.09%   14228
   M6        500975   366618   73.18%   35420
   Total    2640071  1474432   55.85%   63595
   35% of the die asks for more than detailed routing can fill, up to 139%

The remaining failing paths end at the error counters and the victim registers of
B4, from the poison flags::

   -44.3 ps   u_update.err_uncorrectable[*]  <- u_resolve.b4_poison[*]
   -42.3 ps   u_resolve.b4_victim_presence[*] <- u_resolve.b4_poison[*]

The overflow is on the horizontal layers, in the 28 um logic band under the macro
row. The total wire length is 1.02 m for 42,500 nets. The cause is the data flow of
the RTL. Each way registers its corrected entry (about 51 bits) beside its macro,
and all 16 entries meet at the central B4 logic, about 820 wires across the band.
The forwarding history keeps per-way override registers in the centre, and the
write side sends three 55-bit words to every way.

Two fixes followed. The bank RTL was restructured so that each way keeps its
entry, correction, compare and update beside its macro, and only a few bits a way
and three row gathers cross the band (r04). The bank outline was redrawn taller
and shorter at the same utilization (r05). The macro placement was also moved onto
the routing track grid of the macros' pin layer, since global routing had stopped
at pins with no access point (DRT-0073) in both partitions.
