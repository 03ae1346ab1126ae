.. ---------------------------------------------------------------------------
.. 039_deep_handshake.rst    Release 4.0 with the handshake mended
.. ---------------------------------------------------------------------------

Run 039: release 4.0 with the register handshake mended
=======================================================

This run lays out release 4.0 afresh with the register handshake after a
core reset mended (commit 4ed3ecf for the RTL and layout, the testbench of
commits e1161ce and c8250cd) and signs it off with ``--record`` by ``make
signoff-deep``, which also runs every own check of the derivative.

Fault
-----

A host START whose address phase lay inside a short core reset was answered
ERROR and still ran. The testbench sweep of commit e1161ce (a START over one
core reset of 1 to 2.25 ``clk_core`` periods or 20 ns, released 0.3 to 5 ns
after the address-phase edge, at eight ``clk_core`` phases, and over two
resets in a row) failed on the delivered RTL:

.. code-block:: text

   ERROR core reset of 8.700 ns released 0.300 ns after the START address phase: START answered ERROR,
         STATUS 00000048 after the clear, START_IGNORED expected 0 (address phase at 1594843.217 ns,
         7.067 ns after a clk_core edge, rst_core_n low 1594834.817 to 1594843.517 ns)

15 of 240 single-reset and 2 of 144 two-reset trials failed at 8.70 ns (75
and 9 at 7.50 ns). They need the address-phase edge in the last 2.4 ns
before a ``clk_core`` edge and the release before that edge. The core came
out of reset, read its request synchronizer low once and went online. The
hclk side then raised the request on its copy of the online level from
before the reset, the core took it, and one ``hclk`` edge later the hclk
side saw the core offline and answered ERROR. The START ran in the
automatic clear, was refused there and set START_IGNORED.

Fix
---

The hclk side keeps an offline acknowledge flag, cleared through a reset
synchronizer on ``hclk`` as ``rst_core_n`` falls and loaded at each edge
with "online copy low and no request raised". The core goes online only
when its synchronized copy of the flag reads high and its request reads low
(specification, section 16.10). A reviewer with no part in the change
worked it through with late synchronizer resolution modelled and found no
fault with ``test_mode`` low (review rows H2 to H4 hold the findings on the
documents and on ``test_mode`` high). The AHB-reset direction was checked
and left unchanged.

.. list-table::
   :header-rows: 1

   * - Measure (simulation, 8.70 ns)
     - As delivered
     - Mended
   * - START trials answered ERROR that ran (of 384)
     - 17 (84 at 7.50 ns)
     - 0 (0 at 7.50 ns)
   * - First transfer answered normally, ``hclk`` edges after the release
     - 3 to 5
     - 5 or 6; 6 or 7 after a reset that spans no edge and cuts a raised
       request

Layout
------

Synthesis gave 32,594 cells (32,659 before). The flow ran with every setting
of variant ``deep`` unchanged. Detailed routing again started with one
track over the adjusted capacity and finished with 0 violations:

.. code-block:: text

   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 1 tracks.
   eco: before  setup 0.944 ns, hold 0.061 ns, antenna nets 0, slew and load slack 6%, fanout misses 0
   eco: after   setup 0.944 ns, hold 0.061 ns, antenna nets 0, slew and load slack 44%, fanout misses 0

The repairs inserted 198 hold buffers. The placement moved enough that the
SRAM input paths changed: bank 3's address now sets the lowest upper edge
of the lead window (2.26 ns) and bank 7's edge rose from 1.44 to 2.87 ns
(specification, section 16.2). Two builds of the layout gave the same final
DEF and filled GDS digests.

Sign-off
--------

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 133 s
   PASS  slack        63 of 63 items passed, 174 s
   PASS  lvs          11 of 11 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  drc          3 of 3 items passed, 3067 s
   SIGNOFF PASS barbel_rfc-deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup endpoint is again the log read, ``A_DOUT[14]`` into
``u_log.host_data_q[14]`` (+0.983 ns). The worst hold is a scan input at
fast (+0.043 ns). The new flag's reset from the ``hclk`` reset synchronizer
has 0.599 ns of removal margin, the least of the block. The mutant check
left mutant 11 alive, the flag loaded without its "no request raised" term.
The testbench case of commit c8250cd, which times the first answer after a
reset that cut a raised read, catches it in 16 trials at 8.70 ns, and the
release run (run 040) runs the mutants with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - Run 039
   * - Cells after synthesis, flip-flops
     - 32,659, 5,899
     - 32,594, 5,904
   * - Setup, hold at sign-off (ns)
     - +0.937, +0.066
     - +0.983, +0.043
   * - Flow's setup on extracted wires (ns)
     - +0.893
     - +0.944
   * - Overflow at the start of detailed routing (tracks)
     - 1
     - 1
   * - Routed SRAM clock leads at slow (ns)
     - 1.157 to 1.461
     - 1.180 to 1.467, each inside its window
   * - Peak, March program 2 (mW, drop)
     - 124.09, 1.016%
     - 124.64, 1.045%
   * - Capture window (mW, drop)
     - 54.62, 0.466%
     - 54.72, 0.505%
   * - Dense capture window (mW, drop)
     - 99.39, 0.826%
     - 99.52, 0.857%
   * - Idle (mW, drop)
     - 5.53, 0.103%
     - 5.74, 0.108%
   * - Energy of one region (nJ)
     - 976.6
     - 978.4
   * - Cell area (um2)
     - 725,112
     - 715,750
   * - Spare groups, scan
     - 87, 5,899 flops in 16 chains
     - 88, 5,904 flops in 16 chains
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS, antenna
     - clean
     - clean

Power figures are estimates of the power check at the typical corner, with
the SRAMs priced from their Liberty and without glitch power.

Own checks
----------

The first pass of the chain failed one step. ``make deep-leads`` passed on
the layout (10 SRAMs inside their windows), but its selftest set bank 7's
lead to a fixed 1.60 ns, which lies inside bank 7's new window, so the bad
input passed. The selftest now puts bank 7 0.05 ns beyond its own bound as
read from the placement (commit 7369ed1) and rejects 2.917 ns; the step run
again on this layout with that selftest passed. The other
steps passed: floorplan (57.4% placed, 833 um of the north edge open, 88
spare groups, 16 chains holding 5,904 flops), SRAM paths, scan shift,
four-state reset (1,024 verdicts), netlist March, power windows (March
program 2 is the peak), density, reports, spare map, views with their
read-back (10 sessions) and the stricter antenna deck (0 markers in 31
rules).

Not run here: the sign-off mutants with the testbench of commit c8250cd,
which the release run covers, and releases 1.0 to 3.1, whose sources and
layouts this run does not touch.
