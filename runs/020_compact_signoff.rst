.. ---------------------------------------------------------------------------
.. 020_compact_signoff.rst    Recording sign-off of release 2.0
.. ---------------------------------------------------------------------------

Run 020: recording sign-off of release 2.0
==========================================

The compact layout of run 018 went through the whole flow to the filled GDS
and ``make signoff-compact`` ran the sign-off command with ``--record`` on
``signoff/barbel_rfc_compact.toml`` and every own check of release 1.0 on
the derivative's layout and netlist. Two faults were found and fixed on the
way, and the run below is the one after both fixes.

First sign-off
--------------

The first whole run on the compact layout failed one check:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail slew/func/slow_1p08V_125C: 8 pins over; worst _35579_/B1 3.005 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst rebuffer13507/X 374.4 fF (at most 300)
   SIGNOFF FAIL barbel_rfc-compact (not signed off): 28 passed; failed: electrical

The misses lay on rebuffered nets of the address select, whose single-size
buffers drive long wires across the center. The flow's own extraction saw
only 2 slew and 2 load misses, because sign-off reads the slow corner at
1.12 times the nominal capacitance. The ECO stage on the routed database
now also keeps 20% of slew and load slack, repairs with ``repair_design``
where that is not met, and routes the touched nets again. On this layout it
resized 15 buffers and added 11, and routed 51 nets again with no router
violation. Release 1.0's slew and load slack is 35%, so its ECO stage still
changes nothing and its DEF stays as recorded.

.. code-block:: text

   eco: before  setup 0.779 ns, hold 0.064 ns, antenna nets 0, slew and load slack -12%
   eco: after   setup 0.830 ns, hold 0.064 ns, antenna nets 0, slew and load slack 23%

The views' read-back then failed on the compact layout. It compared each
corner's timing on the views with the flow's nominal final report, within
0.1 ns, and the slow view's 1.12 times capacitance moved setup by 0.6 ns
(+0.233 ns against +0.830 ns). The read-back now compares with the flow's
timing of the final database on the view's own SPEF, which gave a
difference of 0.000 ns at slow and +0.014 ns at fast on release 2.0, and
+0.014 ns and 0.000 ns on release 1.0.

Result
------

The summary lines of the sign-off report are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  crossings    10 of 10 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barbel_rfc-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS and antenna were read from the filled GDS, and the goals include
the die area of the outline taken (3,183,545 um2). The own checks ended as
follows, in 53 minutes with the sign-off run.

.. code-block:: text

   === compact-check-floorplan passed      utilization 69.3%, 67 spare groups, 16 chains
   === compact-check-scan passed           16 chains, 5,749 flops, final netlist
   === compact-check-reset-x passed        final netlist
   === compact-check-bist-netlist passed   March programs on the final netlist
   === compact-power-workloads passed      peak power: march, 91.876 mW
   === compact-density passed              kit's density rules on the filled GDS
   === compact-reports passed
   === compact-spare-map passed            67 groups, 0 cells in use
   === compact-views passed                10 read-back sessions
   ci: 10 passed, 0 open, 0 failed

Release 2.0 against release 1.0
-------------------------------

The figures of release 2.0 are compared with those of release 1.0 (run 012)
below. Sign-off slack is the worst over all modes, setup at slow and hold at
fast, and density is the lowest whole-die density of Metal1 to Metal5 after
fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Die (um)
     - 2,385 x 1,590 (3,792,150 um2)
     - 2,185 x 1,457 (3,183,545 um2)
   * - Utilization, routed (cells and SRAMs over the core)
     - 58.4%
     - 70.3%
   * - Cell area (um2)
     - 686,202
     - 701,478
   * - Setup slack (ns)
     - +1.498
     - +0.313
   * - Hold slack (ns)
     - +0.056
     - +0.064
   * - Wire length (um)
     - 5,015,180
     - 5,245,260
   * - March power (mW), static drop (%)
     - 90.608, 0.805
     - 91.876, 0.803
   * - Capture and classification power (mW), static drop (%)
     - 21.385, 0.238
     - 21.446, 0.258
   * - Lowest layer density after fill
     - 42.0% (Metal3)
     - 38.5% (Metal3)
   * - DRC markers on the filled GDS
     - 0
     - 0

The worst setup path at slow runs from the capture valid register north of
the center through the address select in channel B to the address pins of
bank 3's SRAM in channel A, over about 2 mm of wire. Sign-off's slack on it
lies 0.52 ns below the flow's figure on nominal wires (+0.830 ns), because
its stages are wire-dominated and the slow corner carries 1.12 times the
capacitance. Release 1.0's margin was 1.5 ns, so the smaller die spent about
1.2 ns of setup margin and no other target. The stricter antenna deck and
the ECO mutants belong to release 1.1 and were not run on release 2.0.
