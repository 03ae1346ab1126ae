.. ---------------------------------------------------------------------------
.. 008_full_signoff.rst    First whole sign-off run on the filled GDS
.. ---------------------------------------------------------------------------

Run 008: whole sign-off run on the filled GDS
=============================================

The whole sign-off command ran in every mode (``func``, ``mbist``,
``shift``) and corner on the routed DEF and the filled GDS of run 006
(commit 070c004, RTL of eb2f279), with ``--record``. Two earlier whole runs
on the same flow found two faults first:

* The SRAM clock branch gave its buffers the names of the nets they drive
  (``sram_clock_0_1``), which the netlist reader refused ("Cannot add cell
  because a signal with the same name was already created"), so the
  equivalence, RTL, structure, crossings, gate-level and power checks could
  not run and 37 clock nets had no parasitics. The cells now carry a
  ``_buf`` suffix.
* The AHB slave reads only bit 1 of ``ahb_htrans``, which the structure
  check reported as an unread input. It is listed under ``[[allow]]`` with
  its reason.

Result of run 008:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  drc          3 of 8 items passed, 3011 s
         fail rule/M2Fil.b: 10 of 'Min. Metal2:filler space = 0.42' ...
         fail rule/M2Fil.h: 1 of '... Metal2:filler coverage ratio for any 800.0 x 800.0 ...: 25.00'
         fail rule/M3Fil.b: 1, rule/M4Fil.b: 1, rule/M5Fil.b: 2
   SIGNOFF FAIL barbel_rfc (not signed off): 28 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +1.475 ns
   * - Hold slack, every mode and corner
     - +0.028 ns
   * - Clock latency and skew (``clk_core``)
     - 1.82 ns, 0.183 ns
   * - Utilization
     - 58.5%
   * - Cell area (no fill, decap or tap)
     - 690,381 um2
   * - Wire length
     - 5,021,857 um
   * - Coverage
     - 99.6% of lines, 99.1% of branches
   * - Mutants
     - 30 of 30 over all modules, 17 of 20 in control logic
   * - Power, capture and classification workload
     - 22.07 mW
   * - Static drop at that power
     - 0.273% (VDD), 0.242% (VSS)

Every DRC marker is on fill. The Metal2 window over the lanes is run 007.
The spacing markers (14 in all, on Metal2 to Metal5) are between filler
shapes. Free pieces that touched only at a corner, or across a neck cut as
too narrow for a tile, were filled apart, so a few tiles ended closer than
0.42 um. The fill script now drops both tiles of every pair closer than its
spacing. A space check of the filler layers at 0.42 um found the same
counts as the deck on the old fill (10, 1, 1 and 2 on Metal2 to Metal5) and
none on a fill rebuilt from the same routed GDS, which dropped 46, 4, 28 and
2 tiles. The whole sign-off has not been run on the new fill yet, so both
the spacing rules and the density window stand in signoff/pending. The drop in this run was taken at the capture workload's
power, before March was found to be the peak (run 009).
