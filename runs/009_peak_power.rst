.. ---------------------------------------------------------------------------
.. 009_peak_power.rst    Power of both workloads and drop at the peak
.. ---------------------------------------------------------------------------

Run 009: peak workload and static drop
======================================

The sign-off power check ran once on each of the two workloads that the
specification names, on the routed netlist of run 008 with its extracted
parasitics (``make power-workloads``, commit 070c004):

.. code-block:: text

   workload    power_mw  internal_power_mw  switching_power_mw  leakage_power_mw  macro_power_mw  workload_ns
   capture       22.065             18.128               3.847             0.091           2.943    68119.260
   march         61.222             49.207              11.924             0.091          26.591   207354.060
   peak power: march, 61.222 mW

March on all ten SRAMs is the peak. It keeps every SRAM busy in every cycle
through its BIST port (26.6 mW in the macros alone), where capture and
classification use the nine banks for about 1,030 cycles of a 68 us run.
Run 008 had judged the drop at the capture workload's power, so the
configuration now takes March as the power workload (``power_run``), and the
drop was taken again at its power:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
   * - Capture and classification (run 008)
     - 22.07
     - 0.273% (3.27 mV)
     - 0.242% (2.91 mV)
   * - March, the peak
     - 61.22
     - 0.556% (6.67 mV)
     - 0.538% (6.45 mV)

The limit is 1.6% at the peak workload's power (2% at 1.25 times peak). The
drop was computed with the ten feed points alone as sources, five per rail
on the north and south edges. Glitch power is not counted, because the
activity comes from a simulation without cell delays.
