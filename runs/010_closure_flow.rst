.. ---------------------------------------------------------------------------
.. 010_closure_flow.rst    Fill, reset trees, SRAM lead and ECO stage
.. ---------------------------------------------------------------------------

Run 010: fill, reset trees, SRAM clock lead and the ECO stage
=============================================================

Run 008 failed only on fill, and left three weak points in the layout: the
core reset reached its flops through a string of small buffers, the SRAM
clock lead fell short of its 0.8 ns aim, and hold at the log SRAM inputs was
nearly used up. Each was traced to its cause in separate builds of the same
netlist, and the fixes went into one flow. The figures after the fixes come
from a scratch build of the flow as committed with this record, from the
placement stage on.

Metal2 window
-------------

The Metal2 layer of the filled GDS of run 008 was measured in the window that
failed, (800, 400) to (1600, 1200) um:

.. code-block:: text

   M2 drawn 13.02%  fill 6.86%
   free of drawn M2 (0.45 keep-out) 39.76%
   free, opened to 1 um 32.17%

Free area at least 1 um wide covered a third of the window, but the tiles
filled only a fifth of it, because the free Metal2 between pin stubs and vias
is narrow and irregular. The fill, not the routing or the grid, was the cause,
so neither Metal2 straps nor a lower cell density were needed. Metal1 to
Metal5 are now filled with the free area itself, cut by 0.5 um gaps into cells
of at most 4.5 um and kept where at least 1 um wide. A first try on the run
008 GDS passed the kit's density rules, but its thinning step wrote each kept
piece's bounding box, which gave 31,579 markers of fill closer than 0.42 um
to drawn metal (MnFil.c on Metal1, 2, 4 and 5, seen with the kit's filler
rules alone). Thinning now
keeps the pieces themselves. A review of the grid and fill section then showed
that open areas would fill to about 80%, over the 75% window maximum, so drawn
metal and fill are held to 60% in every 100 um square (design review, G1).

Reset trees
-----------

In run 008 the core reset reached 1,529 reset pins (the other flops have no
reset and take a tie cell) through up to 15 levels of ``sg13g2_buf_1``, as
repair strung them. ``flow/reset_tree.tcl`` now builds both reset trees after
global placement, splitting the sinks at the median of their longer extent. A
first build in groups of eight, the library's fanout limit, was split again by
repair (126 ``fanout`` buffers), which keeps a margin under the limit, so the
groups are of six, with ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8``
and ``sg13g2_buf_16`` above. The core tree has 309 buffers in five levels, and
repair added 40 slew buffers on its long upper nets. The bus reset has 9 sinks
and three buffers.

SRAM clock lead
---------------

The chains of the SRAM clock branch were tuned on placement parasitics against
the mean register arrival. Once routed, the register tree arrived 0.073 ns
earlier than its estimate (1.789 to 1.716 ns at slow) while the chains kept
theirs within 0.01 ns, and each chain's stage count was rounded to the nearest
stage, so the routed lead fell to 0.679 to 0.787 ns. Hold at the log SRAM
inputs was also short because their drivers (``u_verdict.rec_*``) sit on an
early branch of the tree, 0.2 ns before the mean at fast, right at the pins.

Three changes followed. The lead counts from the earliest register that
drives a group's SRAM inputs where that is earlier than the mean. The aim at
placement is the routed lead plus the tree's shift, measured at 0.073 and
0.087 ns in two builds and taken as 0.09 ns. The stage count never leaves the
lead under the aim. A second build without the first change gave a routed lead
of at least 0.865 ns but hold of only +0.028 ns at the log SRAM, which set the
first change.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` on the router's database after routing. It
extracts the wires and repairs setup under 0 ns, hold under 0.02 ns and any
antenna net, then routes the touched nets again incrementally. On the run 008
database (hold +0.007 ns) it added 93 hold buffers and resized 9 cells, routed
203 nets again with no router violation left, and ended at +0.032 ns of hold
with setup unchanged (+1.399 ns). On the build below it found nothing to fix
and said so.

Antenna at the SRAM inputs
--------------------------

The SRAM views of the kit (release 0.3.0) do carry antenna data: every
input pin of both macros has ``ANTENNAGATEAREA 0.20085`` on Metal2 with an
``ANTENNAMODEL`` and ``ANTENNAMAXAREACAR`` (284 inputs of the 512x64 macro
and 156 of the 512x32 one), so the router's antenna check and repair already
see the nets into them and no run-time view is needed. On a rebuild of the
clock-tree database of run 012 from the same commit, global routing and
``check_antennas`` found 189 violating nets before repair, none of them into
an SRAM input. In run 012 the flow repaired them with 187 diodes at global
routing, then 320 jumpers and 7 diodes before detailed routing and 77 diodes
after it, and its last check found no violation.
The stricter copy of the antenna deck was not run.

Restart by content
------------------

Stage stamps now hold the checksums of each stage's inputs, and synthesis
has one of its own. A new checkout of commit 547fb29 on a copy of the
``build/`` of run 012 still restarted at the floorplan (12 minutes to the
filled GDS), because the flow itself compares the dates of three hook
scripts (floorplan, grid and global route) with its databases. Inputs whose
content is unchanged now take their stamp's date. With that, a second new
checkout on the same folder ran ``make fill`` in 20 s with no stage started,
and a changed ``flow/global_route.tcl`` restarted the flow at global routing
alone (41 s to the ECO stage).

Figures
-------

The table compares the routed flow figures of run 008 with the scratch build.
Slack is from the flow's extraction, setup at slow and hold at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 010
   * - Setup WNS (ns)
     - +1.402
     - +1.409
   * - Hold WNS (ns)
     - +0.007 (log SRAM)
     - +0.067 (log SRAM)
   * - SRAM lead at slow, min / mean / max (ns)
     - 0.679 / 0.751 / 0.787
     - 0.956 / 0.999 / 1.027
   * - Recovery at slow / fast (ns)
     - +4.251 / +6.709
     - +2.740 / +6.095
   * - Removal at slow / fast (ns)
     - +0.439 / +0.202
     - +0.403 / +0.189
   * - Core reset tree
     - up to 15 levels, mostly ``sg13g2_buf_1``
     - 5 levels, 309 buffers, 40 slew buffers
   * - Metal2 fill, whole die
     - 19.1%
     - 26.3% (same fill on the build before the last reset tree change)

The worst recovery moved to the repair table's registers, whose gated clock
arrives late, and the worst removal stays at the bus reset port. Recovery of
run 008 was measured on its final database with the same report.

Not checked here
----------------

The window densities and the deck's rules on the final layout were read by
the whole sign-off run (run 012).
