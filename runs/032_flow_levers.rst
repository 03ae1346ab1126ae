.. ---------------------------------------------------------------------------
.. 032_flow_levers.rst    Flow levers of release 3.1 on the grade's netlist
.. ---------------------------------------------------------------------------

Run 032: flow levers of release 3.1, tried on release 3.0's netlist
===================================================================

The flow levers of the power recovery were tried as trial variants of the
grade (``fast_lp*``) on release 3.0's netlist, each as a setting whose
default leaves releases 1.0 to 3.0 as they were (commit 1cfdd26). With
every new setting at its default, a trial rebuilt from the clock tree gave
3.0's final DEF byte for byte (SHA-256 4b90472d). Sign-off figures below are
those of ``--only slack,electrical``.

Global-route overflow
---------------------

The tightest gcells of release 3.0 (x 0 to 43 um, y 929 to 1,130 um) are
crossed by bank 6's capture inputs, the mask registers that they load and
the registers' port buffers. Placement put 30 of the bank's 64 mask
registers north of the bank in channel C, so each of those bits climbs the
20 um strip twice, with 87 tracks used of about 52 a gcell row. Three
floorplan changes failed and were removed: bank 6 moved 20 um off the edge
(60 of 64 registers still went north, 136%), the registers held in a
placement region (the edge was cured, but the total rose to 14,000 to
21,500 tracks), and a density cap over the center (global routing failed).
The kept setting ``PLACE_MASK_BANKS`` moves the bank's mask registers back
below its read strip after global placement. Over four placement seeds it
leaves 28 to 45 tracks in the strip against 359 to 695, with the tightest
area at 110 to 116% elsewhere, but the total stays at 7,400 to 16,400
tracks. Most of it is vertical traffic in the 576 um center between the
mouths of channels A and B: 1,374 nets cross y = 600 um, 811 of them from
the banks' cleared read data to the lanes. Layer adjustments of 0.2, 0.2,
0.05 and 0.05 still leave 231 tracks. Zero overflow needs fewer nets
through the center or a wider center, and is not reached in this outline.

SRAM clock lead
---------------

The branch's single root buffer drives the first wire of all six chains, so
a chain's delay depends on the other chains' stage counts, and the stage
search, which measures every chain at one count, took mixes that did not
behave as measured. Only 85 of 3.0's 427 hold buffers feed SRAM pins. The
kept settings start each chain at the root (``SRAM_CLOCK_CHAIN_AT_ROOT``),
put two ``sg13g2_buf_8`` between the port and the register tree
(``SRAM_CLOCK_TREE_DELAY``, 0.18 ns at slow) and aim at 1.1 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Levers
     - Routed leads (ns)
     - Setup, hold (ns)
     - Hold buffers (into SRAMs)
   * - 3.0
     - none
     - 0.899 to 1.267
     - +0.607, +0.080
     - 427 (85)
   * - ``fast_lp2g``
     - lead only
     - 1.168 to 1.288
     - +0.196, +0.091
     - 435 (0)
   * - ``fast_lp7``
     - all, aim 1.1 ns
     - 1.159 to 1.355
     - +0.595, +0.071
     - 174 (1)
   * - ``fast_lp8``
     - all, aim 1.05 ns
     - 1.119 to 1.358
     - +0.412, +0.055
     - 189 (0)

The placement estimate reads the two-stage chains of channel A about
0.17 ns slower than they route, which puts banks 0 and 2 at the window's
upper edge.

Power recovery and gate placement
---------------------------------

The flow's own power recovery stops (its power report names no corner), and
recovery at the clock tree was undone by the repair of global routing. The
kept step (``POWER_RECOVERY``) downsizes on the global routes ahead of
detailed routing. Alone it resized 1,217 cells and saved 2,392 um2, with
sign-off setup +0.520 ns and hold +0.078 ns. ``CLOCK_GATE_PLACE`` moves
each clock gate to the centroid of its registers after global placement;
on 3.0's five gates the tree builder already moves them most of the way, so
the gain there is small. A clock tree report by gate (``make
clock-tree-report``) gives registers, levels, trunk, buffers and insertion
delay for the root and every gate.

Sign-off power was not run on these trials. Variant ``lowpower`` takes the
set of ``fast_lp7`` (run 033).
