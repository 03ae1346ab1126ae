.. ---------------------------------------------------------------------------
.. 030_power_windows.rst    Peak power of releases 1.0 to 3.0 on windows
.. ---------------------------------------------------------------------------

Run 030: peak power of releases 1.0 to 3.0 on full-rate windows
===============================================================

Every peak-power figure before this run was the average of a whole bench
run, with the host's set-up, read-out and reprogramming at 50 MHz inside it.
In release 3.0's workload run only 1,031 of the run's cycles capture and
classify at full rate, and the March run holds the host's reprogramming
between its ten programs. The figures therefore lay well below the draw at
full rate.

This run (commits 674511d and 29786f8) measures every release on the
windows of the specification's power recovery section: the capture window
of the workload run, each March program that runs operations, the dense
capture run of release 3.1's testbench and its idle run. A probe bound into
the testbench on the RTL gave the windows' times, which the netlist's run
repeats at the same seed and period:

.. code-block:: text

   WINDOW capture 6033.750 13766.250 512
   WINDOW march_2 50253.750 96378.750 6144
   WINDOW march_5 164013.750 252378.750 11776

``make power-workloads`` then ran sign-off's power check on each window of
each routed release, and its power and drop checks on both capture
windows, the highest March program and idle. Program 2 (March C- on row
stripes, with a read and a write at most addresses) is the highest on every
release. The figures below are those of the power check at the typical
corner, with the activity of a run without cell delays, so glitch power is
not counted, and with the SRAMs priced from their Liberty, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Window
     - 1.0 (mW, drop)
     - 1.1 (mW, drop)
     - 2.0 (mW, drop)
     - 3.0 (mW, drop)
   * - Whole March run (before)
     - 90.6, 0.805%
     - 90.6, 0.805%
     - 91.9, 0.803%
     - 108.1, 0.949%
   * - March program 2 (peak)
     - 132.74, 1.177%
     - 132.74, 1.177%
     - 135.03, 1.189%
     - 158.56, 1.371%
   * - Capture window
     - 80.30, 0.702%
     - 80.30, 0.702%
     - 80.55, 0.711%
     - 94.48, 0.837%
   * - Dense capture window
     - 82.78, 0.714%
     - 82.78, 0.714%
     - 83.01, 0.717%
     - 97.36, 0.844%
   * - Idle
     - 17.96, 0.216%
     - 17.96, 0.216%
     - 17.99, 0.230%
     - 21.87, 0.269%

Every drop lies below the limit of 1.6%, so no release needs a pending
row. The peak rose by 42 to 47% over the old figures, and on release 3.0
the March window splits into SRAM macros 84.57 mW, registers 41.45 mW, clock
network 13.49 mW and combinational logic 19.05 mW. By unit, the banks' read
registers draw 15.31 mW in program 2, about as much as the collars that run
the test (15.54 mW), although only classification uses them.

Each configuration now takes program 2 as its power window, and the
recording sign-off runs of releases 1.0, 1.1, 2.0 and 3.0 passed again
with the windowed figure (``SIGNOFF PASS barbel_rfc: 29 passed``, ``-eco1:
30``, ``-compact: 29``, ``-fast: 29``), which ``runs/signoff.csv`` now
holds. The layouts did not change.

The first idle runs failed, because the power check read ``test=idle`` as
the name of a bench run that the configuration does not list. The idle and
dense runs are given as plusargs (``+test=idle``). The selftest shows that a
configuration whose window ends 1 ns late fails the comparison with the
peak window.
