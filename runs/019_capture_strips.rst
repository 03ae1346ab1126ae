.. ---------------------------------------------------------------------------
.. 019_capture_strips.rst    Trial of capture strips on the compact outline
.. ---------------------------------------------------------------------------

Run 019: capture strips on the compact outline (failed)
========================================================

The review of the compact outline (row D5) found its tightest gcell in the
20 um between the west die edge and bank 6, where about 90 nets climb past
the bank, 25 capture registers of bank 6 among them, which the placer had put
north of the bank in channel C. This trial held the registers that each
channel's capture pins drive in an inclusive strip of 250 um at the
channel's west end (256 registers in channels A and B each, 32 in channel
C), as the read registers are held beside their SRAM pins. Every other
setting was that of run 018, and the trial ran as flow variant
``compact_c``.

Global routing failed:

.. code-block:: text

   [INFO GRT-9011] Tightest area (259.2, 748.8) (288.0, 777.6) um: 170% of
   what detailed routing can fill; 8.7% of the die is above 100%.
   [WARNING GRT-1285] 1360 nets must cross the edge of the area from
   (208.8, 763.2) to (792.0, 936.0) um, but at these settings the router
   counts 966 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Half of each channel's capture registers write the banks of the east column.
Held at the west end, their outputs and the buffers of their long wires
leave a 250 um stretch of the channel together, and the congestion report
puts most of the overflow in the west 400 um of channels A and B. Where the
placer was free, it spread those registers along the channels. The strips
were taken out of the flow again, and release 2.0 keeps the placement of
run 018, whose router finished with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Capture strips
   * - Placed setup WNS, slow (ns)
     - +0.173
     - +0.297
   * - Tightest gcell
     - 131%, 0.7% of the die over 100%
     - 170%, 8.7% of the die over 100%
   * - Global route
     - finished
     - failed (GRT-0116)
