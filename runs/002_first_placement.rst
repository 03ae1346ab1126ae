.. ---------------------------------------------------------------------------
.. 002_first_placement.rst    Read registers pulled away from the SRAMs
.. ---------------------------------------------------------------------------

Run 002: first placement of the full RTL
========================================

The first placement of the full RTL (31,254 cells, 5,655 flip-flops, ideal
clocks, scan swapped and stitched) met the clock at the slow corner with
WNS +0.368 ns and no negative slack. Hold at the fast corner read -0.24 ns
before any tree, on the SRAM inputs. The read registers, however, were far
from the SRAMs that drive them:

.. code-block:: text

   DOUT -> rd_q distance: median 113 um, 90% 245 um, worst 624 um
   606 of 1,088 read registers more than 100 um from their pin

Timing-driven placement pulled ``rd_q`` along each channel towards the lanes,
because the E1 to E2 stage has more slack than the SRAM read. The plan
allows about 100 um, since the SRAM's 6.48 ns clock-to-output leaves little
for wire, and the same register is the SRAM read path's only margin once
the SRAM clocks lead.

Fix: the floorplan puts every flip-flop that a DOUT pin drives in a 40 um
region along its macro's pin edge, and after global placement each one is
moved over the pin it samples (flow/floorplan.tcl, flow/read_registers.tcl).

.. list-table::
   :header-rows: 1

   * - Placement
     - Median (um)
     - 90% (um)
     - Worst (um)
     - Over 100 um
     - WNS slow (ns)
   * - Unconstrained
     - 113
     - 245
     - 624
     - 606
     - +0.368
   * - Strips only
     - 66
     - 199
     - 396
     - 297
     - +0.304
   * - Strips and pins
     - 40
     - 57
     - 76
     - 0
     - +0.600

Spare groups placed right after global placement left 22 cells more than
200 um from a group once repair had added buffers, so the groups are placed
after repair (POST_RESIZE_TCL) with a 180 um reach.
