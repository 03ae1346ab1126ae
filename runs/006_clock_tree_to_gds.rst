.. ---------------------------------------------------------------------------
.. 006_clock_tree_to_gds.rst    Clock trees, routing and fill
.. ---------------------------------------------------------------------------

Run 006: clock trees, routing and fill
======================================

The placed design of run 005 was taken through the clock trees, repair,
routing and fill (commit 9c8b0d0, RTL of eb2f279, 31,934 cells).

Clock tree
----------

The first tree strung the root into 35 levels, because the buffer distance
of 100 um kept from the placement settings made the tree builder buffer the
root every 100 to 150 um and balance every branch to the longest:

.. code-block:: text

   Clock net "clk_core" has 5803 sinks.  Created 1908 clock buffers.
   Max level of the clock tree: 35.
   Latency 4270.4 - 4371.6 ps, skew 101.2 ps

Without a buffer distance the tree has 1,034 buffers in 14 levels. The 20 SRAM
clock pins are taken off ``clk_core`` before the tree and hung afterwards on
a branch of their own from the port, one chain per channel side, whose
stage count is set so that each side leads the mean register arrival by
about 0.8 ns. With one count for all chains the lead followed the wire (0.67
to 0.92 ns), and with a count per chain it came to 0.73 to 0.81 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Levels
     - Latency, slow (ns)
   * - Buffer distance 100 um
     - 1,908
     - 35
     - 4.27 to 4.37
   * - No buffer distance
     - 1,034
     - 14
     - 1.71 to 1.81

Stages
------

Setup is read at the slow corner and hold at the fast one on the merged
layout constraints, and the last row is the sign-off command's own figure on
the routed DEF (slack, electrical and clocks).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Hold slow (ns)
     - Other
   * - Placed, ideal clocks
     - +0.23
     - -0.24
     - -0.58
     - hold TNS -118.6 ns
   * - Clock tree and repair
     - +1.441
     - +0.090
     - +0.101
     - 112 to 147 hold buffers
   * - Global route
     - +1.421
     - +0.098
     - +0.101
     - no overflow on real tracks, tightest 104% of what detailed routing fills
   * - Routed, extracted
     - +1.402
     - +0.007
     - -0.020
     - 0 router violations after 5 iterations, 0 antenna violations, 211 diodes
   * - Sign-off
     - +1.475
     - +0.028
     -
     - slack, electrical and clocks pass

The worst hold path runs into the log SRAM (``u_verdict.rec_addr_q[0]`` to
``A_DIN[0]``), whose lead fell to 0.72 ns after routing, and bank 8's to
0.68 ns. A lead aim of about 0.85 ns would leave these two some margin.

Fill
----

The unfilled GDS failed 13 density rules of the kit's deck. Fill in tiles of
1 to 5 um per 100 um window, and decap in every row gap of five sites or
more (decap draws more Metal1 and Activ than filler), brought every global
density and every window but one within the rules:

.. code-block:: text

   Activ 41.32%  GatPoly 24.12%  Metal1 43.09%  Metal2 37.56%  Metal3 36.84%
   Metal4 43.95%  Metal5 47.44%  TopMetal1 42.61%  TopMetal2 43.02%
   Violated rules are : {'M2Fil.h'}
   M2Fil.h  window (800, 400) - (1600, 1200) um   ratio 19.874%  (at least 25%)

The one window left is the center of the lanes, where the free Metal2 is cut
into pieces under 1 um by pin stubs and vias, while a Metal2 filler shape
must be at least 1 um wide and 0.42 um from drawn Metal2.

Not checked here: the decap capacitance (about 4.5 nF) is estimated from
gate area, and no antenna diodes were placed beside the SRAM pins.
