.. ---------------------------------------------------------------------------
.. 041_eco2.rst    ECO 2 on releases 1.0 to 3.1
.. ---------------------------------------------------------------------------

Run 041: ECO 2, the register handshake after a core reset, on releases 1.0 to 3.1
==================================================================================

This run mends the register handshake after a core reset in releases 1.0,
1.1, 2.0, 3.0 and 3.1 by ECO 2, a metal-only change on each release's final
database, and signs off the five results with ``--record`` by ``make
signoff-eco2-RELEASE``, which also runs every own check of the release on
the ECO's layout and netlist. The layouts before the change were rebuilt
first, and all twelve layout digests of ``runs/release_digests.txt`` were
equal, so each ECO starts from the signed database.

Fault
-----

Releases 1.0 to 3.1 carried the handshake that release 4.0 had before run
039: after a short core reset the core went online as soon as its request
synchronizer read low once, while the hclk side still raised a request on
its copy of the online level from before the reset and refused it one edge
later. The cases of release 4.0's bench, ported to each release's bench
(``eco2/tb.patch``), fail on every release as built:

.. code-block:: text

   ERROR core reset of 8.700 ns released 0.300 ns after the START address phase: START answered ERROR,
         STATUS 00000048 after the clear, START_IGNORED expected 0 (address phase at 1159843.217 ns,
         7.067 ns after a clk_core edge, rst_core_n lo...

The table below gives the failing trials of the resets run on the RTL
before and after ECO 2's RTL patch.

.. list-table::
   :header-rows: 1

   * - Sources, period
     - STARTs over one reset, ran though refused (of 240)
     - STARTs over two resets (of 144)
     - Failed read checks after a reset (256 points)
     - With ECO 2
   * - 1.0, 8.70 ns
     - 15
     - 2
     - 154
     - 0, 0, 0
   * - 1.1 and 2.0, 8.70 ns
     - 15
     - 2
     - 154
     - 0, 0, 0
   * - 3.0, 7.50 ns
     - 75
     - 9
     - 208
     - 0, 0, 0
   * - 3.1, 7.50 ns
     - 75
     - 9
     - 208
     - 0, 0, 0

With ECO 2 all twelve runs of each bench pass. The first transfer answered
normally comes at ``hclk`` edge 5 or 6 after ``rst_core_n`` rises with
nothing in flight, 6 or 7 after a reset that spans no edge cut a raised
read, and 5 or 6 after one that spans it, at 8.70 and at 7.50 ns, as
interface section 4.1 gives.

Change
------

The RTL change is release 4.0's (``eco2/rtl.patch``, specification, section
16.10). ``eco2/handshake.tcl`` makes it on each final database from nine
spare cells in three groups (specification, section 12.2), connects them by
the RTL names of the registers' output nets, moves the clock pins of the
three ``hclk`` flip-flops to the ``hclk`` tree, stitches the five flip-flops
into an ``hclk`` and a ``clk_core`` chain link, and routes the touched nets
again. The router ran at four threads.

A reviewer with no part in the change read the script, the ECO reports and
the netlists before and after on all five releases while the first
sign-offs ran (design review, rows E1 to E5). Every netlist implemented the
patch. The first script had put the two stages of a synchronizer on
separate leaves (1.0, 1.1 and 3.1) and could take a clock gate's test
enable for a scan enable. Both were mended and the five ECOs made again:
3.1's pairs now share a leaf, 1.0's and 1.1's ``hclk`` pair cannot, and
2.0's DEF and filled GDS came out unchanged (93d68d58 and 327df70b), so its
sign-off, run on the first layout, stands. The sign-offs of 1.0 and 3.0 on
the first layouts were stopped.

.. code-block:: text

   eco2: AHB side groups 36 and 31, 92.3 and 146.5 um from its request and online copy
   eco2: core group 27, 182.1 um from the online register
   eco2: clock leaves clknet_leaf_12_hclk and clknet_leaf_12_hclk (reset synchronizer), clknet_leaf_11_hclk (flag),
         clknet_leaf_42_clk_core and clknet_leaf_42_clk_core (flag synchronizer)
   eco2: raw reset net17939 988.0 um, test_mode test_mode 1232.5 um, core reset leaf reset_core_0_201 74.0 um
   eco2: antenna nets after routing: 0

The lines above are release 3.1's. Every ECO routed with 0 violations and 0
antenna nets.

Sign-off
--------

Each release's sign-off ran with ``--record``. Release 3.1's lines are:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  crossings    11 of 11 items passed, 200 s
   PASS  frozen       10 of 10 items passed, 235 s
   PASS  lvs          11 of 11 items passed, 1076 s
   PASS  slack        63 of 63 items passed, 1238 s
   PASS  gatesim      24 of 24 items passed, 2348 s
   PASS  mutants      2 of 2 items passed, 2589 s
   PASS  drc          3 of 3 items passed, 2770 s
   SIGNOFF PASS barbel_rfc-lowpower-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The other four gave ``SIGNOFF PASS barbel_rfc-eco2``, ``-eco1-eco2``,
``-compact-eco2`` and ``-fast-eco2``, each with 30 passed. The ``frozen``
check found no cell added, removed, moved or resized in any of them. The
table below compares each release with its figures before ECO 2 (run 034).

.. list-table::
   :header-rows: 1

   * - Release
     - Setup (ns), before and after
     - Hold (ns), before and after
     - March window (mW, drop)
     - Capture, dense, idle (mW)
     - Nets routed again
     - Scan flip-flops
   * - 1.0
     - +1.498, +1.497
     - +0.056, +0.056
     - 132.74, 1.177%
     - 80.30, 82.77, 17.96
     - 29
     - 5,753
   * - 1.1
     - +1.460, +1.460
     - +0.056, +0.056
     - 132.74, 1.177%
     - 80.30, 82.77, 17.96
     - 29
     - 5,754
   * - 2.0
     - +0.313, +0.313
     - +0.064, +0.064
     - 135.02, 1.188%
     - 80.55, 83.00, 17.98
     - 32
     - 5,754
   * - 3.0
     - +0.607, +0.607
     - +0.080, +0.083
     - 158.55, 1.371%
     - 94.47, 97.35, 21.86
     - 31
     - 5,754
   * - 3.1
     - +0.152, +0.152
     - +0.085, +0.085
     - 118.97, 0.986%
     - 50.68, 90.07, 5.98
     - 34
     - 5,772

Power figures are estimates of the power check with the SRAMs priced from
their Liberty and without glitch power. The sign-off mutant check caught
30 of 30 on 1.0 to 3.0 and 29 of 30 on 3.1, 17 of 20 control mutants on
each, as before.

Own checks
----------

Every own check of each release passed on its ECO layout and netlist:
floorplan (on the placement that the ECO keeps), scan shift (chain 15 holds
100 flip-flops, and chain 9, 2 or 8 gained two), four-state reset, netlist
March, the resets run on the final netlist, power windows (March program 2
is the peak of each), density, spare map, views with their read-back, the
stricter antenna deck (0 markers), the mutants of the new logic (3 of 3 at
each release's period), the layout digests (22 of 22 equal, the five layouts
with ECO 2 now recorded) and the period of every configuration (33 of 33
modes). The resets run on the final netlist passes, and on each release's
netlist before ECO 2 it fails with 173 errors at 8.70 ns and 294 at 7.50 ns
(the check's selftest).

Three steps failed on a first pass and were run again:

- Release 1.1's floorplan check looked for a placement of ECO 1's variant,
  which has none, since ECO 1 keeps 1.0's placement. The chain now checks
  1.0's placement for 1.1, and the check passed there.
- Release 1.1's power windows failed on a folder that a stopped earlier
  chain was still writing; the second run passed.
- Release 2.0's first chain passed the sources' file lists unquoted, so its
  own checks ran without them. The quoting was mended and the checks ran
  again and passed.

The chains were split by hand after each sign-off, so that the power
windows, the stricter antenna deck and the other steps ran side by side;
each step ran the same target as the chain. The power windows took 25 to
58 minutes a release.

Not run here
------------

No release run (``make signoff RELEASE=1``) was made of the five releases
with ECO 2, so their sign-off ran with ``--record`` and not with the release
bars. Two hand-written mutants of the new logic are equivalent in
simulation and are listed with the reason in
``tests/cases/eco2_mutants/equivalent``: the testbench models no
synchronizer that resolves a cycle late. The ECO of release 1.0 was made on
the database as rebuilt, whose digests equal those of its release run. Run
and record: the five ECOs and sign-offs of ``fc2611b``.
