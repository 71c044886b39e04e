=====================================
r06: bank outline taller and shorter
=====================================

Every horizontal wire of the bank's logic band runs under the macro row, so the
band's height sets the routing capacity. The bank kept its 62% utilization, and the
request strip at its west end went from 32 to 12 um and the pin channels between
facing macro pairs from 8 to 6 um. The macro row got shorter and the band taller.

.. list-table::
   :header-rows: 1

   * - Figure
     - 415 x 71 um
     - 377 x 78 um
   * - Global-route overflow at placement
     - 92,500
     - 12,000
   * - Wire length
     - 1.04 m
     - 0.90 m

Both runs used the bank RTL from before r04. The slice now takes its height from the
four banks and their channels, its width from the 1.4:1 outline, and gives the rest
to the west strip, which holds the predictor, a column of top logic and the bus band.
The macro placement was also put on the track grid of the macros' pin layer, after
global routing had stopped at macro pins with no access point (DRT-0073).
