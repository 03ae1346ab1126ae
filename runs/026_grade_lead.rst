.. ---------------------------------------------------------------------------
.. 026_grade_lead.rst    SRAM clock lead of release 3.0, recording sign-off
.. ---------------------------------------------------------------------------

Run 026: the SRAM clock lead derived again, and release 3.0's recording run
===========================================================================

Run 025 left two faults. Its SRAM clock branch stopped one stage short on
four SRAM groups (``stage counts still off by -1``), so the leads at slow
were 0.63 to 1.0 ns and only 0.10 to 0.40 ns at fast, and the SRAM inputs'
hold took 2,356 hold buffers. The floorplan check also failed on it, because
two log read registers (``u_log_collar.rd_q[40]`` and ``[41]``) are reached
from DOUT through a buffer that synthesis added, were left out of the read
strip, and lay 154 and 192 um from the SRAM.

This run (commit ee6ab23) takes the lead of the specification's grade
section, an aim of 1.0 ns at slow, builds the branch of ``sg13g2_buf_16`` in
place of ``sg13g2_buf_8``, and lets the read strips follow DOUT through
buffers and inverters. In releases 1.0 and 2.0 the strips keep their 1,152
members, and their final DEFs are compared with the release digests below.

The branch now reaches every SRAM group ahead of the register tree (2.005 ns
at slow on the tree's estimate):

.. code-block:: text

   sram clocks: round 5, 2 stages, registers 2.005 ns, drivers from 1.932 ns, SRAMs 0.852 ns, lead 1.080 ns
   sram clocks: round 5, 4 stages, registers 2.005 ns, drivers from 1.934 ns, SRAMs 0.870 ns, lead 1.064 ns
   sram clocks: round 5, 2 stages, registers 2.005 ns, drivers from 1.931 ns, SRAMs 0.735 ns, lead 1.196 ns
   sram clocks: warning, stage counts still off by -1 -1 -1 -1 0 0 after the last round

The warning remains, since the stronger repeater reaches the aim with fewer
stages than the script's first count, but every lead lies inside the window
of 0.85 to 1.35 ns. Hold repair after the tree inserted 217 buffers and
global route 197, and 414 stand in the final netlist, against 2,356 in run
025 and 969 in release 2.0. Global route ended with its usual excess on
edges that all have free tracks:

.. code-block:: text

   [INFO GRT-9010] 8966 gcell edges exceed the adjusted capacity by 13404 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (14.4, 936.0) (43.2, 964.8) um: 134% of what
   detailed routing can fill; 2.1% of the die is above 100%.

The router finished with no violation and 5,189,970 um of wire (run 025:
5,405,354 um). The ECO stage found setup and hold met at the scaled
parasitics and resized or added 19 cells for slew and load:

.. code-block:: text

   eco: before  setup 0.282 ns, hold 0.077 ns, antenna nets 0, slew and load slack 7%, fanout misses 0
   eco: after   setup 0.282 ns, hold 0.077 ns, antenna nets 0, slew and load slack 37%, fanout misses 0

Sign-off's slack, electrical and clock checks on the final layout (final DEF
SHA-256 8e021ddc):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=7.5 setup_slack_ns=0.2839 hold_slack_ns=0.082122

The flow's figure lies 0.002 ns above sign-off's.

.. list-table:: Attempt C (run 025) against this run
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - SRAM branch repeater, lead aim
     - ``sg13g2_buf_8``, 0.8 ns
     - ``sg13g2_buf_16``, 1.0 ns
   * - Setup at sign-off
     - +0.149 ns
     - +0.284 ns
   * - Hold at sign-off
     - +0.092 ns
     - +0.082 ns
   * - ECO stage, setup before and after
     - -0.245, +0.075 ns
     - +0.282, +0.282 ns
   * - Hold buffers in the final netlist
     - 2,356
     - 414
   * - Routed wire
     - 5,405,354 um
     - 5,189,970 um
   * - Tightest area at global route
     - 132%
     - 134%
   * - Floorplan check
     - failed (2 read registers)
     - passed

Recording run
-------------

The recording run of release 3.0 (``make signoff-fast`` at commit ee6ab23,
with ``--record``) failed one check:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 274 s
         fail synchroniser/u_cdc.busy_q: u_cdc.ack_q to u_ahb.u_ack_sync.stage1_q: stage 1 of 2
         (u_ahb.u_ack_sync.stage1_q) must feed one flip-flop of its own clock and nothing else,
         and feeds scan_out[15], u_ahb.u_ack_sync.stage2_q
   SIGNOFF FAIL barbel_rfc-fast (not signed off): 28 passed; failed: crossings

The stitch by location ended chain 15 on the first stage of the AHB
acknowledge synchronizer in this placement. The stitch must keep a chain's
end off a synchronizer's first stage, and until it does the item stands in
``signoff/pending``. Every other sign-off check passed, among them slack,
electrical, clocks, drc, lvs, antenna, power, ir and goals. Of the own
checks, the period check, floorplan check, scan shift, four-state reset and
netlist March passed; the power workloads, density, reports, spare map and
views were still running when this record was written and are unchecked.
The run was not repeated, so ``runs/signoff.csv`` keeps its earlier rows.

The kit's stricter antenna deck (the recipe of the ``antenna-strict``
target, on 3.0's filled GDS) read 31 rules and found 0 markers.

In the same session, ``make eco1 release-digests`` rebuilt releases 1.0,
1.1 and 2.0 with the changed floorplan and branch scripts, and all six
digests equalled ``runs/release_digests.txt``.

The reading of the grade section against this layout (review rows F1 to F6)
re-timed release 2.0's database at 7.50 ns on the sign-off corner's scaled
parasitics. Its figures differ from those the section cites:

.. list-table::
   :header-rows: 1

   * - Figure
     - Section 14
     - Re-timed release 2.0
   * - Tree mean, slow and fast
     - 2.035, 0.834 ns
     - 1.981, 0.773 ns
   * - Capture inputs, slack
     - +1.448 ns
     - +1.536 ns
   * - ``vd_start``, slack
     - +0.317 ns
     - +0.280 ns
   * - ``cap_ready``, slack
     - +0.471 ns
     - +0.391 ns
   * - Verdict outputs, slack
     - +1.255 ns
     - +1.216 ns
