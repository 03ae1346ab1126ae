.. ---------------------------------------------------------------------------
.. 015_release_1_1_first.rst    First release run of 1.1, clean checkout
.. ---------------------------------------------------------------------------

Run 015: first release run of 1.1
=================================

Commit ``78e0249`` was cloned into an empty folder, and ``make signoff
RELEASE=1`` rebuilt release 1.0 from the RTL to the filled GDS, applied
ECO 1, and ran both chains side by side. It took 58 minutes and at most
11.5 GB. Both sign-off runs passed with the release bars, and every own
check of release 1.0 passed, but the own checks of the ECO's chain did not
run as meant.

.. code-block:: text

   SIGNOFF PASS barbel_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ci: 10 passed, 0 open, 0 failed                      (release 1.0 chain)
   SIGNOFF PASS barbel_rfc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   ci: 5 passed, 0 open, 115 failed                     (ECO 1 chain)

Cause and fix
-------------

The ECO's steps handed the patched file lists to the step runner inside
double quotes, within a step that was itself quoted, so the runner split
them at every file and ran 115 broken steps. Only the steps without a list
ran, and passed: the sign-off run, the spare map, the views with their
read-back, the mutants of the new logic and the patch selftest. In the
developer build each check had been run by hand, never through the runner.
The ECO's checks are now make targets of their own (``eco1-check-scan`` and
the rest), and the ECO variant's make takes the patched sources itself, so
no list passes through the runner (commit ``35d09f0``). Each target was run
once by hand on the developer build before run 016.

The ECO's DEF of this run is byte for byte that of run 014, and the
``frozen`` check gave 0 cells added, removed, moved or resized and 21 nets
rerouted. The record check of both configurations passed 18 of 18.
