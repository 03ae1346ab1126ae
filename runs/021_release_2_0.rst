.. ---------------------------------------------------------------------------
.. 021_release_2_0.rst    Release run of releases 1.0, 1.1 and 2.0
.. ---------------------------------------------------------------------------

Run 021: release run of release 2.0
===================================

Release 2.0 is commit ``7913156``, which holds the figures that run 020
recorded. It was cloned into an empty folder with an empty ``build/``, and
``make signoff RELEASE=1`` rebuilt release 1.0 from the RTL to its filled
GDS, applied ECO 1 for release 1.1, laid out release 2.0 on the compact
outline, and then ran three chains side by side. Each chain ran the sign-off
command with ``--release`` on its configuration and every own check, and the
chain of release 1.0 also compared 1.0 and 1.1 with the release digests of
1.1. A release run compares its figures with the committed
``runs/signoff.csv`` and allows nothing open. The run took 95 minutes, 27 of
them to the three filled GDS files. The three sign-off runs side by side
held up to 43 GB of memory, against 48 GB on this machine. A swap file of
16 GB was added to the machine during the run as a guard, and none of it
was used.

Result
------

The verdicts of the three sign-off runs are listed below.

.. code-block:: text

   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each ``record`` check passed 18 of 18 items, so every figure equals that of
the recording runs 012 (1.0), 014 (1.1) and 020 (2.0). The summary lines of
release 2.0's report are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS barbel_rfc-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of the three chains ended as follows.

.. code-block:: text

   signoff_base.log:    ci: 11 passed, 0 open, 0 failed
   signoff_eco1.log:    ci: 10 passed, 0 open, 0 failed
   signoff_compact.log: ci: 10 passed, 0 open, 0 failed

Release 2.0's chain gave the figures of run 020: 16 chains holding 5,749
flip-flops, March at 91.876 mW (drop 0.803%) and capture at 21.446 mW (drop
0.258%), 67 spare groups with no cell in use, the density rules met, and
10 views read back.

Releases 1.0 and 1.1
--------------------

The rebuilt results of releases 1.0 and 1.1 equal those of the release run
of 1.1 (run 016):

.. code-block:: text

   digests: base/6_final.def equal (sha256 be07e1085bca588c)
   digests: eco1/6_final.def equal (sha256 d20b209478f6b102)
   digests: base/6_final_filled.gds equal (gds 88616fbad3ba4e67)
   digests: eco1/6_final_filled.gds equal (gds 5da58eab23ea2f68)
   digests: 4 of 4 equal to runs/release_digests.txt

The selftest then changed one digit of a recorded digest, and the comparison
failed as it must. Release 2.0's final DEF has the SHA-256
``276185bac0baa4f4496b20638b0d96a9da8afa2ee0a6d74509f1ad69c85b563b``, the
same as in run 020, and its filled GDS the content digest
``0ee8012d2517f9cca27a64cfc9d4ca50077c80ad79fc2395f9bca52c61aaf96f``.
