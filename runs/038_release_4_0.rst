.. ---------------------------------------------------------------------------
.. 038_release_4_0.rst    Release run of releases 1.0 to 4.0
.. ---------------------------------------------------------------------------

Run 038: release run of release 4.0
===================================

Release 4.0 is commit ``98b06aa``, which holds the figures that run 037
recorded. It was cloned into an empty folder whose ``build/`` was an empty
folder, and ``make signoff RELEASE=1`` wrote the patched sources, built the
layouts of releases 1.0 (then ECO 1), 2.0, 3.0, 3.1 and 4.0 side by side,
and then ran six chains, with at most two sign-off or power runs at a time.
Each chain ran the sign-off command with ``--release`` on its configuration
and every own check, and the chain of release 1.0 also compared 1.0 to 3.1
with the release digests. The machine had 48 GB and no swap file.

Result
------

The six layouts were built in 16 minutes, and the whole run took 188
minutes with at most 40,002 MB of memory in use (29,329 MB for five
releases in run 034). The verdicts of the six sign-off runs are listed
below.

.. code-block:: text

   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run's ``lock`` check compared the limits with the lock, and its
``record`` check compared every recorded figure with ``runs/signoff.csv``.
The own checks of each chain are summarized below.

.. code-block:: text

   ci: 11 passed, 0 open, 0 failed     (1.0, with the release digests, 10 of 10 equal)
   ci: 10 passed, 0 open, 0 failed     (1.1)
   ci: 10 passed, 0 open, 0 failed     (2.0)
   ci: 12 passed, 0 open, 0 failed     (3.0, with the period check over six configurations)
   ci: 11 passed, 0 open, 0 failed     (3.1)
   ci: 13 passed, 0 open, 0 failed     (4.0, with the SRAM leads, power windows and the stricter antenna deck)

The final DEFs and filled GDS contents of 1.0 to 3.1, rebuilt with the
scripts of release 4.0, whose new settings are off for them, equalled their
recorded digests. Release 4.0's final DEF (460f107b) and filled GDS
(11d8ee7d) equal those of the recording build of run 037 and now stand in
``runs/release_digests.txt``. Its SRAM clock leads lay inside their windows
(the selftest's line with one lead outside is expected), its power windows
passed with March program 2 as the peak, its views were read back in 10
sessions, and the stricter antenna deck found 0 markers.

CI from a clean clone with an empty HOME at commit c085b9d, which adds
documents and the digests to the release commit, gave ``ci: 28 passed, 1
open, 0 failed`` in 571 s.
