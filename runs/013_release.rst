.. ---------------------------------------------------------------------------
.. 013_release.rst    Release run of release 1.0
.. ---------------------------------------------------------------------------

Run 013: release run of release 1.0
===================================

Release 1.0 is commit ``08bdfdd``, which holds the figures that run 012
recorded. It was cloned into an empty folder with an empty ``build/``, and
``make signoff RELEASE=1`` rebuilt the block from the RTL to the filled GDS,
ran the sign-off command with ``--release`` in all three modes and every
corner, and ran every own check, the reports and the hand-off views. A
release run compares its figures with the committed ``runs/signoff.csv`` and
allows nothing open.

Result
------

The summary lines of the sign-off report are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  sdc          30 of 30 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the run equals that of run 012 (setup +1.498 ns, hold
+0.056 ns, 31,924 cells, 686,202 um2 of cells, 90.6 mW), because the flow
runs at a fixed thread count. The own checks ended as follows.

.. code-block:: text

   === check-floorplan passed
   === check-scan passed            (16 chains on the routed netlist)
   === check-reset-x passed
   === check-bist-netlist passed    (March programs on the final netlist)
   === power-workloads passed       peak power: march, 90.608 mW
   === density passed
   === reports passed
   === spare-map passed             (75 groups within 200 um of 38,614 cells)
   === views passed                 (10 read-back sessions passed)
   ci: 10 passed, 0 open, 0 failed

The run took 79 minutes. Its routed DEF is byte for byte that of run 012,
and its filled GDS differs only in the dates of the GDS header. The open row
of the three-lane build in ``signoff/pending`` carries a key of the
project's own, which the release bars do not read.
