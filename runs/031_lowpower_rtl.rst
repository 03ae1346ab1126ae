.. ---------------------------------------------------------------------------
.. 031_lowpower_rtl.rst    Release 3.1, RTL levers on the grade's flow
.. ---------------------------------------------------------------------------

Run 031: release 3.1, the RTL levers on release 3.0's flow
==========================================================

This run (commit 8b85c78 for the sources, variant ``lowpower`` with the
settings of release 3.0) lays out the RTL of release 3.1 alone, to measure
what the clock gates and the SRAM rule save before any flow lever. The RTL
patch adds fourteen clock gates, which put 5,480 of 5,767 registers behind
a gate against 3,450 of 5,749, and leaves a bank disabled for a capture word
whose slice of that bank is all zero. Synthesis gave 32,062 cells (3.0:
31,825).

The first placement read -0.545 ns at slow on ideal clocks (3.0: -0.523 ns).
After the tree, repair reached +0.567 ns on the scaled estimate. Global
route exceeded its capacity as in 3.0, tightest again at the west edge:

.. code-block:: text

   [INFO GRT-9010] 9110 gcell edges exceed the adjusted capacity by 15008 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (14.4, 936.0) (43.2, 964.8) um: 134% of what detailed routing can fill; 4.4% of the die is above 100%.

The router finished with 0 violations and the ECO stage found nothing to
fix (setup +0.533 ns, hold +0.033 ns on extracted wires). Sign-off, not
recording, passed every check but ``record``, which has no row for a new
configuration: 29 passed, setup +0.572 ns, hold +0.051 ns, DRC, LVS and
antenna clean.

``make power-workloads`` on this layout, against release 3.0 (run 030), in
mW (estimates, with the SRAMs priced from their Liberty):

.. list-table::
   :header-rows: 1

   * - Window
     - 3.0
     - This run
     - Change
   * - March program 2 (peak)
     - 158.56
     - 119.46
     - -24.7%
   * - Capture window
     - 94.48
     - 50.66
     - -46.4%
   * - Dense capture window
     - 97.36
     - 90.06
     - -7.5%
   * - Idle
     - 21.87
     - 5.99
     - -72.6%

In program 2 the banks' read registers fall from 15.31 to 2.23 mW, and the
buffers of the gather behind them from 14.61 to 3.46 mW, since the read
data no longer ripples into the lanes during March. The capture registers
fall from 3.28 to 0.05 mW. In the capture window the SRAMs fall from 67.98
to 31.66 mW, because the workload's words hold one failing bank slice in
most cases, and 108 to 168 writes of 512 reach each bank. The dense window,
in which every word writes every bank, keeps the SRAMs at 70.55 mW and
saves only the registers and the clock. At idle the registers fall from
13.62 to 2.06 mW and the clock tree from 8.18 to 3.85 mW.

Every target of the specification's power recovery section is met by the
RTL levers alone. The SRAM clock pins of this layout were not read, and
the west edge's global route stays at 134%, so the flow levers follow in
run 032.
