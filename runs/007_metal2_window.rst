.. ---------------------------------------------------------------------------
.. 007_metal2_window.rst    Metal2 density over the lanes
.. ---------------------------------------------------------------------------

Run 007: Metal2 density window over the lanes
=============================================

After run 006 one density rule of the kit's deck still failed on the filled
GDS: the Metal2 coverage of the 800 by 800 um window over the lanes.

.. code-block:: text

   M2Fil.h  window (800, 400) - (1600, 1200) um   ratio 19.874%  (at least 25%)

The lanes are the densest logic of the block. Their Metal2 is mostly short
pin stubs and vias, which cut the free Metal2 into pieces narrower than a
filler shape needs (1 um wide and 0.42 um from drawn Metal2). Global routing
kept 65% of the Metal2 capacity in reserve, to ease pin access for detailed
routing, so little wire lies on Metal2 there.

The reserve was lowered to 30% in a separate build of the same commit
(070c004). Detailed routing still ended with no violation and setup slack
stayed at +1.40 ns, but the window rose only to 21.1%:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Metal2 window (%)
   * - 1 (run 006)
     - Fill per 100 um window, tiles down to 1 um
     - 17.8
   * - 2 (run 006)
     - Tiles fitted by pitch, decap in every gap of five sites
     - 19.87
   * - 3
     - Metal2 routing reserve 65% to 30%
     - 21.10

Metal2 wire length grew from 698,376 um to 755,416 um, only 8%, because the
window needs about 160,000 um2 of Metal2, several times the routing of the
whole block at 0.2 um width. The routing reserve is therefore not the cause,
and it stays at 65% in the committed flow. What would close the window is
Metal2 that is neither routing nor fill: Metal2 straps over the lanes in the
power grid, which the plan's grid (Metal1 followpins, Metal5, TopMetal1 and
TopMetal2) does not hold and which needs a review of the grid first, or a
lower cell density in the center. The rule stays in signoff/pending with
19.87% on the signed layout.
