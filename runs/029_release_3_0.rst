.. ---------------------------------------------------------------------------
.. 029_release_3_0.rst    Release run of releases 1.0 to 3.0
.. ---------------------------------------------------------------------------

Run 029: release run of release 3.0
===================================

Release 3.0 is commit ``dc13b91``, which holds the figures that run 028
recorded. It was cloned into an empty folder whose ``build/`` was an empty
folder, and ``make signoff RELEASE=1`` rebuilt release 1.0 from the RTL to
its filled GDS, applied ECO 1 for release 1.1, laid out release 2.0 on the
compact outline and release 3.0 at 7.50 ns, and then ran four chains, with
at most two sign-off runs at a time. Each chain ran the sign-off command
with ``--release`` on its configuration and every own check, and the chain
of release 1.0 also compared 1.0, 1.1 and 2.0 with the release digests. A
release run compares its figures with the committed ``runs/signoff.csv``
and allows nothing open. The machine had 48 GB and no swap file. The run
took 93 minutes, about 35 of them to the four filled GDS files, and the
memory in use peaked at 29,098 MB.

Result
------

The verdicts of the four sign-off runs are listed below.

.. code-block:: text

   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run's ``lock`` check compared the limits with the lock, and its
``record`` check passed 18 of 18 items against ``runs/signoff.csv``. The own
checks of each chain passed:

.. code-block:: text

   ci: 11 passed, 0 open, 0 failed     (1.0, with the release digests)
   ci: 10 passed, 0 open, 0 failed     (1.1)
   ci: 10 passed, 0 open, 0 failed     (2.0)
   ci: 12 passed, 0 open, 0 failed     (3.0, with the period check and the stricter antenna deck)

The final DEFs of 1.0, 1.1 and 2.0 and their filled GDS contents equalled
the recorded digests (``digests: 6 of 6 equal``). The final DEF of 3.0
equals that of run 028 (SHA-256 4b90472d), and its filled GDS content,
with the writer's dates set to zero, that of the run 028 build (2d85b8ac).
Both are now in ``runs/release_digests.txt``, so every later
``make signoff`` also compares release 3.0.

Release 3.0's figures equal run 028's: setup +0.607 ns and hold +0.080 ns
at 7.50 ns, March 108.1 mW with 0.949% static drop, and capture 25.6 mW
with 0.299%. Its stricter antenna deck read 31 rules and found 0 markers.
