.. ---------------------------------------------------------------------------
.. 033_lowpower_signoff.rst    Recording sign-off run of release 3.1
.. ---------------------------------------------------------------------------

Run 033: recording sign-off run of release 3.1
==============================================

This run lays out release 3.1 with the RTL levers of run 031 and the flow
levers of run 032 (variant ``lowpower``, commit 1cfdd26 with the settings
of ``fast_lp7``). It was built as trial variant ``lowpower_2``, which shares
every setting, and signed off on those results with ``--record``.

Global route exceeded its capacity by less than in release 3.0, and the
west edge beside bank 6 is no longer the tightest area:

.. code-block:: text

   [INFO GRT-9010] 9529 gcell edges exceed the adjusted capacity by 15418 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (777.6, 604.8) (806.4, 633.6) um: 113% of what detailed routing can fill; 4.5% of the die is above 100%.

The overflow is not zero, and detailed routing was started with it, as in
release 3.0 (run 032 gives the cause). The router finished with 0
violations. Downsizing on the global routes resized 1,991 cells (1,293
down, 698 up). The ECO stage found setup at +0.005 ns on extracted wires
and resized three cells:

.. code-block:: text

   eco: before  setup 0.005 ns, hold 0.091 ns, antenna nets 0, slew and load slack 1%, fanout misses 0
   eco: after   setup 0.124 ns, hold 0.091 ns, antenna nets 0, slew and load slack 38%, fanout misses 0

The routed SRAM clock leads at slow are 1.151 to 1.447 ns (``make
clock-report`` on the final database). Eight of ten pins lie inside the
window of 1.08 to 1.35 ns, and banks 1 and 3 lie 0.097 ns above it, because
the placement estimate read their two-stage chains 0.17 ns slower than they
route. The final netlist holds 300 hold buffers (3.0: 427).

Sign-off
--------

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 346 s
   PASS  slack        63 of 63 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2412 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS barbel_rfc-lowpower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make power-workloads`` on this layout passed (``POWER WINDOWS PASS``), and
its selftest rejected a window 1 ns late. The figures against release 3.0
(runs 028 and 030) are listed below. Power figures are estimates of the
power check at the typical corner, with the SRAMs priced from their Liberty
and without glitch power.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - Setup, hold at sign-off (ns)
     - +0.607, +0.080
     - +0.152, +0.085
   * - Flow's setup on extracted wires (ns)
     - +0.553
     - +0.124
   * - Peak, March program 2 (mW, drop)
     - 158.56, 1.371%
     - 118.98 (-25.0%), 0.986%
   * - Capture window (mW, drop)
     - 94.48, 0.837%
     - 50.69 (-46.3%), 0.460%
   * - Dense capture window (mW, drop)
     - 97.36, 0.844%
     - 90.08 (-7.5%), 0.744%
   * - Idle (mW, drop)
     - 21.87, 0.269%
     - 5.99 (-72.6%), 0.114%
   * - Energy of one region, capture window (nJ)
     - 730.6
     - 391.9
   * - March window by kind: SRAMs, registers, clock, logic (mW)
     - 84.57, 41.45, 13.49, 19.05
     - 84.58, 20.99, 8.75, 4.66
   * - Registers behind a clock gate
     - 3,450 of 5,749
     - 5,480 of 5,767
   * - Clock tree: mean arrival at slow, root levels
     - 1.909 ns, 10
     - 1.929 ns, 12
   * - SRAM clock leads, routed (ns)
     - 0.899 to 1.267 (4 of 10 inside)
     - 1.151 to 1.447 (8 of 10 inside)
   * - Hold buffers
     - 427
     - 300
   * - Cell area without the SRAMs (um2)
     - 696,679
     - 703,256
   * - Global-route overflow (tracks)
     - 16,899, tightest 135% (west edge)
     - 15,418, tightest 113% (center)
   * - DRC, LVS, antenna
     - clean
     - clean

Against run 031 (the RTL levers alone), the flow levers saved 0.5 mW at the
peak and nothing measurable at idle, cut the hold buffers from 352 to 300
and moved the tightest global-route area off the west edge, at the cost of
0.42 ns of setup margin, most of it the register-tree delay of 0.18 ns and
the downsizing. Every target of the specification's power recovery section
is met. The global-route overflow and the two SRAM leads above the window
stand in ``signoff/pending``. Mutants: 29 of 30 and 17 of 20 caught,
coverage 99.57% of lines and 99.14% of branches. The own checks of release
3.1 ran in the release run (run 034).
