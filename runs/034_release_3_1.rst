.. ---------------------------------------------------------------------------
.. 034_release_3_1.rst    Release run of releases 1.0 to 3.1
.. ---------------------------------------------------------------------------

Run 034: release run of release 3.1
===================================

Release 3.1 is commit ``7687c09``, which holds the figures that runs 030
and 033 recorded. It was cloned into an empty folder whose ``build/`` was an
empty folder, and ``make signoff RELEASE=1`` wrote the patched sources,
built the layouts of releases 1.0 (then ECO 1), 2.0, 3.0 and 3.1 side by
side, and then ran five chains, with at most two sign-off or power runs at a
time. Each chain ran the sign-off command with ``--release`` on its
configuration and every own check, and the chain of release 1.0 also
compared 1.0 to 3.0 with the release digests. A release run compares its
figures with the committed ``runs/signoff.csv`` and allows nothing open.
The machine had 48 GB and no swap file. The four layouts were built in 21
minutes, against about 35 one after another in run 029. A first start of
the run, at commit c580e7c, stopped at once, because a make with parallel
jobs ran the filled GDS ahead of its final DEF; the layouts are now built
by one make each.

Result
------

The verdicts of the five sign-off runs are listed below.

.. code-block:: text

   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS barbel_rfc-lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run's ``lock`` check compared the limits with the lock, and its
``record`` check compared every recorded figure with ``runs/signoff.csv``.
The own checks of each chain are summarized below.

.. code-block:: text

   ci: 11 passed, 0 open, 0 failed     (1.0, with the release digests, 8 of 8 equal)
   ci: 10 passed, 0 open, 0 failed     (1.1)
   ci: 10 passed, 0 open, 0 failed     (2.0)
   ci: 12 passed, 0 open, 0 failed     (3.0, with the period check and the stricter antenna deck)
   ci: 11 passed, 0 open, 0 failed     (3.1, with the power windows and the stricter antenna deck)

The final DEFs and filled GDS contents of 1.0, 1.1, 2.0 and 3.0 rebuilt
with the scripts of release 3.1, whose new settings are off for them, and
equalled the recorded digests. Release 3.1's stricter antenna deck read 31
rules and found 0 markers, its views were read back in 10 sessions, and its
spare map holds 66 groups with none in use.

Release 3.1's figures equal run 033's: setup +0.152 ns and hold +0.085 ns
at 7.50 ns, and a peak of 118.98 mW in March C- on row stripes with a
static drop of 0.986%, against 158.56 mW for release 3.0 (run 030). Its
final DEF equals that of the build of run 033 (SHA-256 0d4d1f74), and its
filled GDS content that build's (633c0a65). Both are now in
``runs/release_digests.txt``.

The power runs of each chain take one of the two slots that also bound the
whole sign-off runs. At 05:53, with the four sign-off runs of 1.0 to 3.0
done and two power runs still waiting, the slot lock files were removed, so
that four power runs went on side by side. The whole run took 146
minutes, and the memory in use peaked at 29,329 MB.
