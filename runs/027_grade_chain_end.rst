.. ---------------------------------------------------------------------------
.. 027_grade_chain_end.rst    Scan chain end of release 3.0, branch stages
.. ---------------------------------------------------------------------------

Run 027: scan chain end kept off a synchronizer, and the branch's stages
=======================================================================

Run 026 failed sign-off's crossing check because scan chain 15 ended on
``u_ahb.u_ack_sync.stage1_q``. The stitch already moved a first stage off
the end by swapping the last two flops. Run again on the grade's floorplan
with the old script, the path of chain 15 ended on two first stages, so the
swap put the other one last (``1`` marks a first stage as the old script
saw it):

.. code-block:: text

   chain 15 tail: u_ahb.u_ack_sync.stage2_q 0, u_ahb.u_busy_sync.stage1_q 0,
                  u_ahb.u_ack_sync.stage1_q 1, u_ahb.u_online_sync.stage1_q 1

The script also missed ``u_ahb.u_busy_sync.stage1_q``, whose data comes
through an inverter that synthesis put between the stages. At commit
6782f04 the stitch follows a first stage's data through buffers and
inverters, and after the swap moves the nearest flop that is not a first
stage to the end. Chain 15 of the grade now ends on
``u_ahb.u_ack_sync.stage2_q``. Releases 1.0, 1.1 and 2.0 rebuilt with the
changed script, and all six digests equal ``runs/release_digests.txt``.

Recording run at 6782f04
------------------------

The grade was laid out again with the new stitch. Its placement differs
from run 026 throughout, since global placement starts again from the new
chain. ``make signoff-fast`` with ``--record`` passed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 109 s
   PASS  slack        63 of 63 items passed, 126 s
   PASS  drc          3 of 3 items passed, 1580 s
   figures: ... power_mw=108.11 period_ns=7.5 setup_slack_ns=0.16217 hold_slack_ns=0.049246
   SIGNOFF PASS barbel_rfc-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its period check, floorplan check, scan shift, four-state reset and netlist
March passed. The run was stopped during the power workloads, because the
layout below replaced it, so its power workloads, density, reports, spare
map and views are unchecked.

The SRAM clock branch stepped the wrong way
-------------------------------------------

This layout needed 1,833 hold buffers (run 026: 414), and the routed ECO
stage started from -0.224 ns of setup and repaired 148 nets to +0.112 ns.
The branch script had warned again:

.. code-block:: text

   sram clocks: round 4, 2 stages, registers 1.898 ns, drivers from 1.854 ns, SRAMs 0.844 ns, lead 1.010 ns
   sram clocks: round 5, 1 stages, registers 1.898 ns, drivers from 1.847 ns, SRAMs 1.064 ns, lead 0.784 ns
   sram clocks: round 5, 1 stages, registers 1.898 ns, drivers from 1.853 ns, SRAMs 1.117 ns, lead 0.736 ns
   sram clocks: warning, stage counts still off by -1 -1 0 -1 -1 0 after the last round

The rounds assume that each stage adds delay, so a lead below the aim
removes a stage. A chain of size-16 buffers over 1 to 1.5 mm is bound by
its wire, and one stage fewer makes it slower, so the rounds ran down to
one stage and stopped there. A trial variant (``fast_d``) built every
count from one to ten stages for each group and measured it:

.. code-block:: text

   stages     1      2      3      4      5
   group 0  0.766  0.925  0.960  0.939  0.863
   group 3  0.718  0.890  0.935  0.877  0.822
   group 5  1.151  1.195  1.151  1.085  1.007

Each group's lead peaks at two or three stages. The grade's branch now
takes, for each group, the count with the least lead at or above the aim
(1.09 ns on the estimate), or else the longest lead
(``SRAM_CLOCK_STAGE_SEARCH``, variant ``fast`` only). Groups 0, 3 and 4
reach at most 0.94 to 1.01 ns, because this placement's register tree
arrives at 1.898 ns against 2.005 ns in run 026.

.. list-table:: The stitch fix with the rounds, and the trial with the stage search
   :header-rows: 1

   * - Figure
     - Rounds (6782f04)
     - Stage search (``fast_d``)
   * - SRAM leads on the estimate
     - 0.736 to 1.169 ns
     - 0.888 to 1.291 ns
   * - Hold buffers in the final netlist
     - 1,833
     - 427
   * - ECO stage, setup before and after
     - -0.224, +0.112 ns
     - +0.549, +0.553 ns
   * - Hold after the ECO stage
     - +0.059 ns
     - +0.062 ns
   * - Routed wire
     - 5,316,770 um
     - 5,264,571 um
   * - Design area
     - 2,145,891 um2 (71%)
     - 2,127,320 um2 (70%)

The stage search was taken for release 3.0 (run 028). Releases 1.0, 1.1
and 2.0 keep the rounds, and rebuilt with 6 of 6 digests equal.

The kit's stricter antenna deck (``make fast-antenna-strict``) read 31
rules on this layout's filled GDS and found 0 markers, in 12 minutes at
3.1 GB.
