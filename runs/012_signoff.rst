.. ---------------------------------------------------------------------------
.. 012_signoff.rst    Whole sign-off run from a clean checkout
.. ---------------------------------------------------------------------------

Run 012: sign-off from a clean checkout
=======================================

Commit ``547fb29`` was cloned into an empty folder with an empty ``build/``,
and ``make signoff`` rebuilt the block from the RTL through synthesis, scan,
placement, reset trees, clock trees, routing, the ECO stage, finishing and
fill, then ran the sign-off command with ``--record`` in all three modes and
every corner, and every own check. The run took 14 minutes to the filled GDS,
48 minutes of sign-off and 45 minutes of own checks and views, of which the
power and drop runs of both workloads took 27.

Result
------

The summary lines of the sign-off report are listed below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barbel_rfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS and antenna were read from the filled GDS. The Metal2 window over
the lanes and the filler spacing rules, open since run 008, pass, and their
rows have left ``signoff/pending``. The own checks ended as follows.

.. code-block:: text

   === check-floorplan passed
   === check-scan passed            (16 chains, 5,748 flops, routed netlist)
   === check-reset-x passed
   === check-bist-netlist passed    (March programs on the final netlist)
   === power-workloads passed       peak power: march, 90.608 mW
   === density passed               (kit's density rules on the filled GDS)
   === reports passed
   === spare-map passed             (75 groups)

Figures
-------

The main figures of the run are listed below, with those of run 008 for
comparison. Sign-off slack is the worst over all modes, setup at slow and
hold at fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
   * - Setup WNS (ns)
     - +1.475
     - +1.498
   * - Hold WNS (ns)
     - +0.028
     - +0.056
   * - Recovery at slow / fast, flow (ns)
     - +4.251 / +6.709
     - +2.740 / +6.095
   * - Removal at slow / fast, flow (ns)
     - +0.439 / +0.202
     - +0.403 / +0.189
   * - SRAM lead at slow, min / mean / max (ns)
     - 0.679 / 0.751 / 0.787
     - 0.956 / 0.999 / 1.027
   * - Register clock arrival, mean at slow / fast (ns)
     - 1.716 / 0.735
     - 1.874 / 0.907
   * - Cell area without SRAMs (um2), utilization
     - 690,381, 58.5%
     - 686,202, 58.4%
   * - Metal2 window minimum
     - 19.87%
     - 35.3%
   * - DRC markers
     - 15, all on fill
     - 0
   * - Peak power, drop
     - 61.2 mW, 0.556%
     - 90.6 mW, 0.805% (VDD), 0.757% (VSS)
   * - Capture and classification power, drop
     - 22.1 mW
     - 21.4 mW, 0.238% (VDD), 0.243% (VSS)

The windows of the filled GDS were also measured with a short KLayout script
on the deck's grid (800 um, stepped by 400 um), counting drawn metal and
fill. On Metal2 to Metal5 the windows lie between 32.2% (Metal3) and 55.4%
(Metal5), against the deck's 25 to 75%, and the lowest are all the window
over the lanes at (800, 400) um. The script's Metal1 windows did not agree
with its own whole-die figure, so Metal1 rests on the deck alone.

The March workload draws more than in run 009 because its programs now give
every operation slot r0, r1, w0 and w1 in eight elements over each
background, which keeps the SRAMs busier. The ECO stage found nothing to fix
(setup +1.409 ns and hold +0.067 ns on the flow's extraction, against aims
of 0 and 0.02 ns). The flow's figures equal those of the scratch build of
run 010 to the last digit, as the flow runs at a fixed thread count.

Left open and unchecked
-----------------------

Control mutants 90, 106 and 108 survive, as in run 008, and change no port.
The three-lane build misses its throughput bound by design and stays open in
``signoff/pending``. The stricter antenna deck of the kit's closing notes was
not run. Glitch power is not counted in the power figures.
