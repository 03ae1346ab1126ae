.. ---------------------------------------------------------------------------
.. 025_grade_taken.rst    Layout of release 3.0
.. ---------------------------------------------------------------------------

Run 025: the layout of release 3.0
==================================

This run dropped the long-net buffering of run 024 and kept the rest: repair
at sign-off's parasitics with a 0.2 ns setup margin, the size-16 port buffer
on ``vd_start``, the clock tree of size-4 buffers and up, and the ECO stage's
fanout repair. It ran as flow variant ``fast_c``, and variant ``fast`` then
gave the same final DEF byte for byte (SHA-256 5b25f57c).

After the tree, repair reached +0.412 ns at slow on the scaled placement
estimate. Global route exceeded its capacity by 17,145 tracks on 11,180
edges, all with free tracks, and its tightest area is the one of release 2.0:

.. code-block:: text

   [INFO GRT-9011] Tightest area (0.0, 936.0) (28.8, 964.8) um: 132% of what
   detailed routing can fill; 2.3% of the die is above 100%.

At global route the write side's address select missed again
(``flow/grade_paths.tcl`` on the placement estimate):

.. code-block:: text

   period 7.500000 ns, 17 setup endpoints at slow under 0.200 ns, 3 groups
    worst ns   ends  start -> end
      -0.873     14  u_capture.wr_valid_q -> g_bank[*].g_macro.u_sram.u_macro
       0.016      2  u_sequencer.bank_wen_q[*] -> g_bank[*].g_macro.u_sram.u_macro
       0.142      1  vd_start -> u_regs.error_q

Its path ends in 1.3 ns of hold buffers in front of the SRAM address pins.
Without the long-net repeaters of run 024 the SRAM inputs' hold at fast took
2,016 hold buffers at global route (1,576 endpoints), and 2,356 stand in the
final netlist, against 969 in release 2.0. The router finished with no
violation, and the routed layout missed by 0.245 ns with 8% of slew and load
over the limits. The ECO stage repaired 153 nets:

.. code-block:: text

   eco: before  setup -0.245 ns, hold 0.042 ns, antenna nets 0, slew and load slack -8%, fanout misses 0
   eco: 153 nets routed again
   eco: after   setup 0.075 ns, hold 0.041 ns, antenna nets 0, slew and load slack 43%, fanout misses 0

Sign-off's slack, electrical and clock checks on the final layout passed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=7.5 setup_slack_ns=0.14857 hold_slack_ns=0.0924

The flow's figure lies 0.074 ns below sign-off's, within the 0.1 ns that the
grade aims at. This layout is release 3.0's. Its margin is thin (0.15 ns),
the SRAM inputs' hold costs more than 2,000 buffers, and the write side's
address select is still the path that repair works hardest on. A copy of
the capture valid register for each bank column, and the SRAM clock lead
derived again, are the next levers if the margin must grow.
