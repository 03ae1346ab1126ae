.. ---------------------------------------------------------------------------
.. 028_grade_signoff.rst    Recording sign-off run of release 3.0
.. ---------------------------------------------------------------------------

Run 028: recording sign-off run of release 3.0
==============================================

This run (commit 1e3c385) lays out the grade with the stitch fix of run 027
and the SRAM clock branch's stage search. ``make fast`` gave the final DEF
of the trial variant ``fast_d`` byte for byte (SHA-256 4b90472d), and a
second build from the clock tree on gave it again.

The branch took two to four stages on five groups and one on the sixth.
Five groups stay below the aim on the estimate, because the register tree
of this placement arrives at 1.898 ns against 2.005 ns in run 026:

.. code-block:: text

   sram clocks: taken 3 stages, registers 1.898 ns, drivers from 1.847 ns, SRAMs 0.935 ns, lead 0.913 ns
   sram clocks: taken 4 stages, registers 1.898 ns, drivers from 1.847 ns, SRAMs 0.792 ns, lead 1.056 ns
   sram clocks: taken 1 stages, registers 1.898 ns, drivers from 1.854 ns, SRAMs 0.563 ns, lead 1.291 ns
   sram clocks: warning, groups 0, 1, 2, 3, 4 lead by less than the aim of 1.090 ns

After the tree, repair reached +0.698 ns at slow on the scaled placement
estimate. Global route exceeded its capacity by 16,899 tracks on 10,824
edges, all with free tracks, and its tightest area is again at the west
edge beside bank 6:

.. code-block:: text

   [INFO GRT-9011] Tightest area (14.4, 936.0) (43.2, 964.8) um: 135% of what
   detailed routing can fill; 2.7% of the die is above 100%.

The router finished with 0 violations. The ECO stage found setup and hold
met and repaired slew and load on 42 nets:

.. code-block:: text

   eco: before  setup 0.549 ns, hold 0.062 ns, antenna nets 0, slew and load slack -2%, fanout misses 0
   eco: after   setup 0.553 ns, hold 0.062 ns, antenna nets 0, slew and load slack 41%, fanout misses 0

On the routed layout the SRAM clock pins lead the register mean by 0.899
to 1.267 ns at slow (``make clock-report``). Banks 0 to 3, 5 and 7 lie
below the window of 1.08 to 1.35 ns that the specification's grade section
derives, so their inputs' hold at fast takes hold buffers (427 in the final
netlist, against 414 in run 026 and 969 in release 2.0), and sign-off's hold
is met.

Sign-off
--------

``make signoff-fast`` with ``--record`` passed, and its figures are in
``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 131 s
   PASS  slack        63 of 63 items passed, 131 s
   PASS  ir           2 of 2 items passed, 834 s
   PASS  drc          3 of 3 items passed, 1525 s
   figures: ... cell_area_um2=6.9668e+05 wire_length_um=5.2612e+06 power_mw=108.12
            period_ns=7.5 setup_slack_ns=0.60664 hold_slack_ns=0.080488
   SIGNOFF PASS barbel_rfc-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's setup after the ECO stage (+0.553 ns) lies 0.054 ns below
sign-off's. Every own check of the chain passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Period of ``clk_core`` in every mode of every configuration
     - passed, and its selftest rejects mbist at 8.70 ns
   * - Floorplan and scan targets
     - passed, utilization 69.4%
   * - Scan shift on the final netlist
     - 16 chains, 5,749 flops, 0 errors
   * - Four-state reset
     - passed
   * - March on the final netlist
     - BENCH PASS
   * - Power and drop of both workloads at 7.50 ns
     - March 108.1 mW, 0.949%; capture 25.6 mW, 0.299%
   * - Density of the filled GDS
     - passed, no violation
   * - Spare map
     - 69 groups, none used
   * - Views with read-back
     - passed, hold at fast on the views +0.079 ns

The last step of the chain, the kit's stricter antenna deck on this
layout's filled GDS (``make fast-antenna-strict``), read 31 rules and found
0 markers, and its selftest rejected a report with one marker. The chain
ended with ``ci: 12 passed, 0 open, 0 failed``.

.. list-table:: Release 3.0 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 021)
     - Release 3.0 (run 028)
   * - ``clk_core`` period
     - 8.70 ns
     - 7.50 ns
   * - Setup, hold at sign-off
     - +0.313, +0.064 ns
     - +0.607, +0.080 ns
   * - Flow's setup against sign-off's
     - +0.830 against +0.313 ns
     - +0.553 against +0.607 ns
   * - Cell area without the SRAMs
     - 701,478 um2
     - 696,679 um2
   * - Hold buffers
     - 969
     - 427
   * - Routed wire
     - not recorded
     - 5,261,220 um
   * - Register tree mean at slow, flow's extraction
     - 1.885 ns
     - 1.834 ns
   * - SRAM lead at slow, routed
     - 0.834 to 1.116 ns
     - 0.899 to 1.267 ns
   * - March power, static drop
     - 91.9 mW, 0.803%
     - 108.1 mW, 0.949%
   * - Density of the filled GDS
     - passed
     - passed
   * - DRC, LVS, antenna on the filled GDS
     - clean
     - clean
