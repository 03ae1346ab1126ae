.. ---------------------------------------------------------------------------
.. 014_eco1.rst    ECO 1 on release 1.0, recording run
.. ---------------------------------------------------------------------------

Run 014: ECO 1 on release 1.0
=============================

ECO 1 adds ``STATUS.REGION_FAIL`` in metal alone (Barbel-RFC specification,
section 12.1). The run started from a build folder holding the release 1.0
build of run 013, whose routed DEF equals that of run 012. ``make eco1``
applied the three patches of ``eco/`` to a copy of the sources, synthesized
the patched RTL (31,723 cells, as files.synth of the ECO's configuration),
ran ``eco/region_fail.tcl`` on the final 1.0 database, wrote the final
report and the GDS of the ECO's flow variant, and filled it. The sign-off
command then ran on ``signoff/barbel_rfc_eco1.toml`` with ``--record``
(commit ``468bf1b`` holds its figures in ``runs/signoff.csv``).

First script and review
-----------------------

The first version of the script took each cell from whichever group lay
nearest its logic and left the flag's flip-flop off the scan chains. A
review of the change and its spare cells found three faults (review rows E1
to E3). Release 1.1 would no longer have been full scan, and stitching
changes one chain, not two. The read multiplexer came from a second group,
so read data bit 9 detoured 401 um and the flag ran 381 um. The mark net
grew to 833 um on a NOR2B of size 1, with a slew of 1.47 ns at the record's
valid register. A sign-off run of that version also failed ``electrical``,
because the reset leaf nearest the flop already drove eight loads, which
the ninth put over the library's fanout limit:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst reset_core_0_6_buf/X 9 (at most 8)

The script now picks the one group nearest the changed registers that holds
every cell of the change (group 26, 103 um from them), builds the next
state from two inverters and a NAND2 so that the group's MUX2 serves the
read, and carries the mark west on a spare buffer of the group nearest its
driver (group 41). The flag is stitched into the chain link that it
lengthens least (7.6 um), between ``u_log_collar.fail_data_q[38]`` and
``u_sequencer.lane_enable_q`` on chain 6, with that link's scan enable. A
reset leaf or scan enable is taken only where it can carry one more load,
and the script stops if any net it loads would exceed eight. Its log lists
every connection, 29 pins on 20 nets, 9 of them new.

Result
------

The summary lines of the sign-off report are listed below. A dry run of the
Makefile, started later by mistake, began a second sign-off run into the
same folder and emptied it, so the lines are taken from the run's log.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  frozen       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barbel_rfc-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` check compared the ECO's DEF with the final 1.0 DEF. Its
items are listed below. The figures line comes from run 015, whose ECO DEF
is byte for byte that of this run, because the emptied folder lost this
run's figures.

.. code-block:: text

   pass placement: 0 changes       pass layer/Cont: 0 changes
   pass base_layers: 0 changes     pass layer/TopVia1: 0 changes
   pass pins: 0 changes            pass layer/TopMetal1: 0 changes
   pass pin_order: 0 changes       pass layer/TopVia2: 0 changes
   pass outline: 0 changes         pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

The run took 40 minutes and at most 11.3 GB. The own checks on the ECO's
layout and netlist gave the results below.

.. code-block:: text

   check-scan (ECO netlist)     16 chains, 5,749 flops, chain 6 holds 378, SCAN PASS
   check-reset-x (ECO netlist)  RESET X PASS
   check-bist-netlist           BENCH PASS (March programs on the ECO netlist)
   power-workloads              capture 21.385 mW, March 90.609 mW, PEAK POWER PASS
   spare-map                    75 groups, 9 cells in use
   views-readback               10 sessions passed
   eco-mutants                  12 of 12 caught
   antenna-strict               31 rules, 0 markers
   eco-source-selftest          a stale patch is refused

The density check of this build is not counted. It ran through the
release's ``density`` target, whose prerequisites rebuilt the 1.0 flow into
the ECO's variant and refilled that GDS, so it read a layout without the
change. The target was split, the ECO's chain now runs ``density-check``
on its GDS where it lies, and the variant was rebuilt with ``make eco1``.
Run 016 checks density on the ECO's GDS.

Before and after
----------------

The figures of release 1.1 are listed below against those of release 1.0
(run 012). Sign-off slack is the worst over all modes, setup at slow and
hold at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (1.0)
     - Run 014 (1.1)
   * - Setup WNS (ns)
     - +1.498
     - +1.460
   * - Hold WNS (ns)
     - +0.056
     - +0.056
   * - Cells in the layout
     - 31,924 after synthesis, all placed
     - no cell added, removed, moved or resized
   * - Cell area without SRAMs (um2)
     - 686,202
     - 686,202
   * - Wire length (um)
     - 5,015,180
     - 5,016,910
   * - March power, drop VDD and VSS
     - 90.6 mW, 0.805%, 0.757%
     - 90.6 mW, 0.805%, 0.757%
   * - Capture power, drop VDD and VSS
     - 21.4 mW, 0.238%, 0.243%
     - 21.4 mW, 0.238%, 0.242%
   * - DRC, LVS, antenna on the filled GDS
     - clean
     - clean
   * - Stricter antenna deck
     - not run
     - 0 markers

The worst setup path moved to ``u_regs.decode_q[20]`` to read data bit 7
(+1.460 ns). The STATUS decode register now also drives the read select's
NAND2 in group 26, about 100 um away. The flow's own timing on the ECO's
database moved by less than 15 ps (setup +1.409 ns, hold +0.067 ns at fast).

Left open and unchecked
-----------------------

The signoff command's mutant draw placed no mutant in the new logic. Its
survivors are the control mutants 90, 106 and 108 of release 1.0. The new
logic is covered by the twelve mutants of ``tests/cases/eco1_mutants``,
each caught by the run listed beside it. Whether a clear or a set wins at
one edge cannot be seen at the ports, since the last mark comes at
``T+518`` and the next start at ``T+520`` at the earliest. No ATPG is run,
so no fault coverage is claimed. Glitch power is not counted.
