.. ---------------------------------------------------------------------------
.. 017_compact_first.rst    Derivative synthesis and 64% outline
.. ---------------------------------------------------------------------------

Run 017: derivative synthesis and the 64% outline
==================================================

The sources of release 1.1 (the 1.0 RTL with ECO 1's patch applied to a
copy, ``LANES = 4``) were synthesized afresh by the release's synthesis
script into the derivative's own folder. The netlist equals that of ECO 1's
synthesis byte for byte.

.. code-block:: text

   [FLOW-040] 31733 cells, 5749 of them registers, area 1952042.0; the clock
   of 8.70 ns is met with 0.005 ns to spare, by an estimate of the layout

The area includes the SRAMs (1,430,642 um2), so the cells take 521,400 um2
and, with 14.5 um2 more for each of the 5,749 scan flip-flops, 2,035,403 um2
with the SRAMs. At 64% this asks for a core of 3,180,317 um2, taken as
2,195 by 1,450 um inside a die of 2,235 by 1,490 um (3,330,150 um2, 3:2,
12.2% below release 1.0). Bank 8 stood at the west core edge, channel C at
120 um and the placement density at 0.62 (specification, section 13).

First pass
----------

Placement and global routing ran, and the floorplan check failed twice:

.. code-block:: text

   FAIL spares: 36 cells lie over 200.0 um from a spare group
   FAIL scan: chain 8 from scan_in[8] ends after 121 flops at end

The 36 cells lay in the center beside channel A, 200 to 208 um from the
nearest groups. Their checkerboard site (740, 383 um) fell on the bottom
keep-out of bank 2, which holds no rows, and legalization moved that group
54 um south into the read strip. The spare script now moves a site that
lies on a macro's keep-out 12 um beyond the macro edge, as it already did for
a site on a macro. Its first form also moved a site a second time, where
the first move from a macro had put it on the keep-out of the facing row,
and that changed the placement of release 1.0: the comparison with the
release digests of 1.1 found a new final DEF. In its kept form a site moves
once, and no site of release 1.0 lies on a keep-out, so the rebuilt DEFs of
1.0 and 1.1 and their filled GDS files equal those of the release run of 1.1
again.

Chain 8 runs through ``u_mbist.clear_q``, whose net the repair had buffered
into a tree. The scan input of the next flip-flop hangs deep in it, and the
check's search through buffers stopped after 64 nets. The search now stops
after 4,096 nets. The netlist's own chain trace (``scripts/scan_chains.tcl``)
found all 16 chains and 5,749 flip-flops on the same placement, so the
chain was whole and the check was wrong.

Second pass
-----------

With both fixes the check passed (66.3% utilization, 74 spare groups, 16
chains holding 5,749 of 5,749 flip-flops), and the flow ran to the routed
database. The figures are listed below beside release 1.0's placement from
the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 64% outline
   * - Die (um)
     - 2,385 x 1,590
     - 2,235 x 1,490
   * - Placed utilization (check)
     - 58.0%
     - 66.3%
   * - Global placement overflow
     - 0.096
     - 0.093
   * - Placed setup WNS, slow (ns)
     - +0.416
     - +0.280
   * - Global route, over the derated capacity
     - 3,684 tracks on 3,194 edges
     - 8,033 tracks on 6,009 edges
   * - Tightest gcell
     - 104%, 0.0% of the die over 100%
     - 112%, 0.4% of the die over 100%
   * - Hold buffers (tree, global route)
     - 121, 254
     - 56, 212
   * - Router violations
     - 0
     - 0
   * - Routed setup, extracted (ns)
     - +1.520
     - +1.488
   * - Routed hold, extracted (ns)
     - +0.037
     - +0.095
   * - Routed wire length (um)
     - 5,033,526
     - 4,918,233

Every overflowed edge still had free tracks, since the global router's
capacity is derated (Metal2 by 65%, Metal3 by 50%). The tightest gcell lay at
the west column's keep-out beside channel A. The outline routed with no
violation and kept its timing margin, so a smaller outline was tried
(run 018). Fill and sign-off were not run on this outline.
