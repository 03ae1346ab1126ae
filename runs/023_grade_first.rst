.. ---------------------------------------------------------------------------
.. 023_grade_first.rst    First layout of the 133 MHz grade
.. ---------------------------------------------------------------------------

Run 023: first layout of the 133 MHz grade
==========================================

The grade's first layout took the sources and outline of release 2.0 with
``clk_core`` at 7.50 ns in synthesis and layout, and these settings of flow
variant ``fast``:

* repair and reports at sign-off's parasitics, every capacitance of the
  wire estimate scaled by 1.12 at slow and 0.88 at fast
  (``flow/parasitics.tcl``), and the routed ECO stage reading its own
  extraction scaled the same way;
* a setup margin of 0.2 ns in repair after the tree and after global route,
  and 20% slew and load margin;
* nets longer than 500 um buffered before the flow's repair;
* a clock tree of ``sg13g2_buf_4`` and larger only.

Synthesis at 7.50 ns gave 31,825 cells and estimated the clock missed by
0.18 ns on the log read into ``u_log.host_data_q``. Global placement ended
at an overflow of 0.098. After the tree, repair reached +0.420 ns at slow on
the scaled placement estimate. At global route one endpoint was below zero
(``u_cdc.access_index_q`` to ``u_regs.read_data_q``, -0.058 ns), and the
router's capacity was exceeded by 16,334 tracks on 10,833 edges, all with
free tracks. The routed layout kept +0.236 ns of setup and +0.068 ns of hold
in the flow. Sign-off's slack and electrical checks on it gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   figures: period_ns=7.5 setup_slack_ns=0.24011 hold_slack_ns=0.087413
   FAIL  electrical   18 of 28 items passed
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer20869/X 9 (at most 8)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: vd_start

The flow's setup figure and sign-off's differed by 4 ps, against 0.52 ns on
release 2.0, so the first lever did what it was meant to. Two faults were
left. A buffer of the timing repair drove nine pins, and the ECO stage
looked only at slew and load, so it now also counts fanout misses and
repairs them. Placement's timing-driven repair had folded the flow's port
buffer on ``vd_start`` into its logic, so the grade now puts a size-16
buffer at the pin before repair and keeps it from repair
(``flow/start_buffer.tcl``). The clock reached the registers at 1.755 ns on
average at slow (2.0: about 2.0 ns), and the SRAM clock pins led them by
0.91 to 1.02 ns. The database of this run was overwritten by run 025, so its
tightest gcell was not read.
