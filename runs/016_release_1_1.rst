.. ---------------------------------------------------------------------------
.. 016_release_1_1.rst    Release run of 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

Run 016: release 1.1
====================

Commit ``35d09f0`` was cloned into an empty folder with an empty
``build/``, and ``make signoff RELEASE=1`` rebuilt release 1.0 from the RTL
to the filled GDS, applied ECO 1 to its final database, filled the ECO's
GDS, and then ran both chains side by side: the sign-off command with
``--release`` on ``signoff/barbel_rfc.toml`` and on
``signoff/barbel_rfc_eco1.toml``, and every own check of each. The whole
run took 59 minutes and at most 11.8 GB. The routed 1.0 DEF is byte for
byte that of run 013, and the ECO's DEF that of run 014.

Result
------

The summary lines of both runs and of both chains are listed below.

.. code-block:: text

   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ci: 10 passed, 0 open, 0 failed                      (release 1.0 chain)
   SIGNOFF PASS barbel_rfc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   ci: 10 passed, 0 open, 0 failed                      (ECO 1 chain)

The checks of the ECO's run are listed below. The record check compared
every figure with the recording run 014.

.. code-block:: text

   PASS  lock         2 of 2 items passed      PASS  exceptions   3 of 3 items passed
   PASS  design       14 of 14 items passed    PASS  constrained  26 of 26 items passed
   PASS  size         2 of 2 items passed      PASS  clocks       24 of 24 items passed
   PASS  structure    7 of 7 items passed      PASS  sdc          30 of 30 items passed
   PASS  antenna      1 of 1 items passed      PASS  power        4 of 4 items passed
   PASS  placement    3 of 3 items passed      PASS  gatesim      24 of 24 items passed
   PASS  bench        16 of 16 items passed    PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed      PASS  lvs          11 of 11 items passed
   PASS  crossings    10 of 10 items passed    PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed      PASS  mutants      2 of 2 items passed
   PASS  electrical   28 of 28 items passed    PASS  ir           2 of 2 items passed
   PASS  slack        63 of 63 items passed    PASS  drc          3 of 3 items passed
   PASS  corners      15 of 15 items passed    PASS  goals        6 of 6 items passed
   PASS  grid         7 of 7 items passed      PASS  record       18 of 18 items passed
   PASS  frozen       10 of 10 items passed
   PASS  coverage     3 of 3 items passed

The own checks of the ECO's chain ended as follows.

.. code-block:: text

   === signoff-eco1 passed
   === eco1-check-scan passed            16 chains, 5,749 flops, SCAN PASS
   === eco1-check-reset-x passed         on the ECO netlist
   === eco1-check-bist-netlist passed    March programs, patched bench
   === eco1-power-workloads passed       peak power: march, 90.609 mW
   === eco1-density passed               kit's density rules, no violation
   === eco1-spare-map passed             75 groups, 9 cells in use
   === eco1-views passed                 10 read-back sessions passed
   === eco1-mutants passed               12 of 12 caught
   === eco1-source-selftest passed       a stale patch is refused

Figures
-------

The figures of release 1.1 are listed below against release 1.0 in the same
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup WNS, every mode (ns)
     - +1.498
     - +1.460
   * - Hold WNS, every mode (ns)
     - +0.056
     - +0.056
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (21 nets rerouted)
   * - Coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6% (685 of 688), 99.1% (226 of 228)
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20, and 12 of 12 in the new logic
   * - March power, drop VDD and VSS
     - 90.6 mW, 0.805%, 0.757%
     - 90.6 mW, 0.805%, 0.757%
   * - Capture power, drop VDD and VSS
     - 21.4 mW, 0.238%, 0.243%
     - 21.4 mW, 0.238%, 0.242%
   * - DRC, LVS, antenna on the filled GDS
     - clean
     - clean

Release 1.1 is commit ``35d09f0``, tagged ``v1.1``.

Left open and unchecked
-----------------------

As in run 014: control mutants 90, 106 and 108 survive, the three-lane row
stays open, no ATPG is run and glitch power is not counted. The stricter
antenna deck ran once, in run 014, on the same filled GDS of 1.1, with no
marker, and is not part of ``make signoff``.
