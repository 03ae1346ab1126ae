.. ---------------------------------------------------------------------------
.. 018_compact_outline.rst    Compact outline of release 2.0
.. ---------------------------------------------------------------------------

Run 018: the compact outline
============================

The 64% outline of run 017 routed with no violation and 1.49 ns of setup
margin, so its channels and center had room left. This run shrank the die to
the height at which channels A and B hold their capture pins with about 1 um
a pin on each layer: 267 pins of channel B on Metal3 and Metal5 need about
158 um macro to macro with 12 um of margin at each end. At 3:2 the height
sets the width. The die is 2,185 by 1,457 um (3,183,545 um2, 16.0% below
release 1.0), the core 2,145 by 1,417 um, and the starting utilization 67.0%.
Every other setting is that of run 017. The trial ran as flow variant
``compact_b``, and the same settings as variant ``compact`` gave the same
placement and routed database byte for byte.

Floorplan
---------

The macros stand as listed below (lower left corners, um). Channel A is
156.4 um tall, channel B 160.2 um and channel C 118.6 um, and the center is
575.4 um wide macro to macro. Bank 8 at the west core edge widens the center
to 943.2 um over row 4.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - East column
   * - 0
     - bank 0 (20.16, 22.68) MX
     - bank 1 (1,380.00, 22.68) MX
   * - 1
     - bank 2 (20.16, 370.44) R0
     - bank 3 (1,380.00, 370.44) R0
   * - 2
     - bank 4 (20.16, 582.12) MX
     - bank 5 (1,380.00, 582.12) MX
   * - 3
     - bank 6 (20.16, 933.66) R0
     - bank 7 (1,380.00, 933.66) R0
   * - 4
     - bank 8 (20.16, 1,243.62) R0
     - log (1,380.00, 1,243.62) R0

Results
-------

The figures are listed below beside those of run 017.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64% outline (run 017)
     - Compact outline
   * - Die (um)
     - 2,235 x 1,490
     - 2,185 x 1,457
   * - Placed utilization (check)
     - 66.3%
     - 69.3%
   * - Global placement overflow
     - 0.093
     - 0.097
   * - Placed setup WNS, slow (ns)
     - +0.280
     - +0.173
   * - Global route, over the derated capacity
     - 8,033 tracks on 6,009 edges
     - 12,215 tracks on 8,827 edges
   * - Tightest gcell
     - 112%, 0.4% of the die over 100%
     - 131%, 0.7% of the die over 100%
   * - Hold buffers (tree, global route)
     - 56, 212
     - 239, 730
   * - Router violations
     - 0
     - 0
   * - Routed setup, extracted (ns)
     - +1.488
     - +0.779
   * - Routed hold, extracted (ns)
     - +0.095
     - +0.064
   * - Routed wire length (um)
     - 4,918,233
     - 5,247,800

The congestion report, summed over 100 um squares, puts the overflowed
edges in two places. Most of them lie in the center between the mouths of
channels A and B (y 300 to 800 um), on the vertical layers, where the
gather's buses climb from the channel mouths to the lanes. The tightest
gcell lies at the west edge at the upper end of channel B's mouth
(0 to 29 um, 936 to 965 um), among the capture pins and the capture
registers beside them. Every overflowed edge still had free tracks, and the
router finished with no violation. Setup at slow keeps 0.78 ns after
routing, and hold at fast 0.064 ns before the final report. The center
pushed more cells into the channel mouths, so the wires are 7% longer than
on the 64% outline and the tree and the repair added more hold buffers.

This outline is taken for release 2.0. A smaller one would need channels
below the height that holds their capture pins, or a center narrower than
3:2 allows at this height, so none was tried. Run 019 signs it off.
