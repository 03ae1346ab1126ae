.. ---------------------------------------------------------------------------
.. 022_paths_at_7_50.rst    Release 2.0 timed at 7.50 ns
.. ---------------------------------------------------------------------------

Run 022: release 2.0 timed at 7.50 ns
=====================================

Before any lever of the 133 MHz grade was chosen, the routed layout of
release 2.0 was timed at 7.50 ns on sign-off's own parasitics of run 021
(the nominal extraction with every capacitance scaled by 1.12 at slow and
0.88 at fast). ``flow/grade_paths.tcl`` read the final database, the func
constraints with ``CLK_CORE_PERIOD=7.50`` and both SPEF files, and grouped
every setup endpoint at slow with less than 0.1 ns by start and end
register. The mbist constraints gave the same 54 endpoints, because the
SRAM's functional and BIST pins are timed in both modes.

.. code-block:: text

   period 7.500000 ns, 54 setup endpoints at slow under 0.100 ns, 11 groups
    worst ns   ends  start -> end
      -0.887      6  u_capture.wr_valid_q -> g_bank[*].g_macro.u_sram.u_macro
      -0.791      7  u_repair.column_addr_q[*] -> g_bank[*].u_read.dq_q[*]
      -0.750     12  u_regs.decode_q[*] -> u_regs.read_data_q[*]
      -0.661      8  u_cdc.access_index_q[*] -> u_regs.read_data_q[*]
      -0.456      6  u_regs.mode_q[*] -> g_lane[*].u_lane.count_q[*]
      -0.136      6  u_sequencer.bank_wen_q[*] -> g_bank[*].g_macro.u_sram.u_macro
      -0.054      4  g_bank[*].u_read.clr_q[*] -> g_lane[*].u_gather.lane_q[*]
      -0.036      1  g_bank[*].u_collar.rd_q[*] -> g_bank[*].u_collar.fail_addr_q[*]
      -0.011      2  g_bank[*].g_macro.u_sram.u_macro -> g_bank[*].u_read.rd_q[*]
       0.058      1  g_bank[*].u_collar.expect2_q[*] -> g_bank[*].u_collar.fail_data_q[*]
       0.068      1  g_bank[*].g_macro.u_sram.u_macro -> g_bank[*].u_collar.rd_q[*]

The worst path is the write side's address select, from the capture valid
register to bank 3's address across the center. Its stages below are weak
cells on long wires (a size-2 NAND2 at 1.31 ns slew, two size-1 buffers
driving 0.15 and 0.23 pF), which repair had left at 8.70 ns because slack
was positive on the nominal wire estimate.

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        6  0.269  1.313   1.030   5.747 v _26615_/Y (sg13g2_nand2_2)
        1  0.062  0.955   1.151   6.897 ^ _26922_/Y (sg13g2_o21ai_1)
        1  0.150  0.953   0.984   7.881 ^ rebuffer14246/X (sg13g2_buf_1)
        1  0.233  1.468   1.371   9.252 ^ rebuffer11028/X (sg13g2_buf_1)
        1  0.063  0.116   0.599   9.851 ^ load_slew14904/X (sg13g2_buf_8)
                 0.156   0.010   9.861 ^ g_bank[3].g_macro.u_sram.u_macro/A_ADDR[1]
                                -0.887   slack (VIOLATED)

Every group is a repair or drive problem of the kind above, on the write
side, the repair hits, the register read-back and the lane mode, and none
needs a change of latency. ``vd_start`` is not on the list: it keeps more
than 0.1 ns at 7.50 ns on sign-off's parasitics. The levers taken follow in
runs 023 to 025: the flow repairs and reports at sign-off's parasitics with a
setup margin, and synthesis works at 7.50 ns.
