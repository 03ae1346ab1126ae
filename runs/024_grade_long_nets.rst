.. ---------------------------------------------------------------------------
.. 024_grade_long_nets.rst    Grade with long nets buffered at 500 um
.. ---------------------------------------------------------------------------

Run 024: long nets buffered at 500 um (dropped)
===============================================

This run added the two fixes of run 023 and kept every other setting,
buffering of nets over 500 um included. It ran as flow variant ``fast_b``.
The placement's repair warned that such a length costs delay:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 1392u increases wire delays.
   [INFO RSZ-0037] Found 2397 long wires.
   [INFO RSZ-0038] Inserted 3677 buffers in 2878 nets.

Of these, 1,680 were still in the final netlist, 1,500 of them size 1. The
tree's repair reached +0.387 ns and global route exceeded its capacity by
17,469 tracks on 11,267 edges (tightest area 134% at the west edge beside
bank 6). The routed layout then missed by 0.006 ns, and the ECO stage
repaired 41 nets to +0.140 ns. The worst paths were the capture inputs, which
kept more than 0.6 ns at 7.50 ns on release 2.0:

.. code-block:: text

   Startpoint: cap_fail[83] (input port clocked by clk_core)
   Endpoint: u_capture.wr_mask_q[83]$_DFF_P_
        1  0.087  0.554   0.522   6.181 ^ max_length15682/X (sg13g2_buf_1)
        1  0.089  0.564   0.663   6.844 ^ max_length15683/X (sg13g2_buf_1)
        1  0.081  0.516   0.630   7.474 ^ max_length15684/X (sg13g2_buf_1)
        1  0.087  0.284   0.490   7.964 ^ max_length15685/X (sg13g2_buf_2)
        1  0.083  0.271   0.415   8.379 ^ max_length15686/X (sg13g2_buf_2)
                                 0.140   slack (MET)

Repeaters every 500 um on the smallest buffer were slower than the wire
they cut, as the warning says below 1,392 um, and no net of the block is
that long. The setting was taken out, and strong drivers on long nets are
left to the repair at sign-off's parasitics.
