.. ---------------------------------------------------------------------------
.. integration.rst    Barbel-RFC datasheet for the chip's top level
.. ---------------------------------------------------------------------------

============================
Barbel-RFC integration
============================

1 Design
========

Barbel-RFC is a hard block of 2,385 by 1,590 um in IHP SG13G2, one flat
level named ``barbel_rfc`` with ten SRAMs and about 32,000 cells
(Barbel-RFC specification, section 8.1). It is delivered as a filled GDS, a
DEF, a netlist and one SDC for each timing mode. The block runs ``clk_core``
at 115 MHz and ``hclk`` at 50 MHz, and the slow corner is 1.08 V and 125 C,
the fast one 1.32 V and -40 C. The clock arrivals of section 3.2 and the
power figures of section 7.2 are those of the signed run of release 1.0 (run
012). The pin stretches and the scan chains were measured in run 008, and
neither has changed since but for one flip-flop of release 1.1. Release 1.1
is release 1.0 with ECO 1, a metal-only change from the spare cells that
adds ``STATUS.REGION_FAIL``. Its base layers, pins and outline are those of
1.0, and section 11 gives what it changed. Release 2.0 carries the function
of release 1.1 on a die of 2,185 by 1,457 um, and section 12 gives what
differs at its boundary.

2 Pins
======

2.1 Placement
-------------

Every signal pin lies on the die edge as a shape of 0.2 by 0.72 um on the
layers listed below. The pins are placed by flow/pins.tcl, which spreads each
group evenly over its stretch, so they keep their places in every layout. The
stretches were measured on the final database of run 008, from the
south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 22 24

   * - Pins
     - Edge
     - Layers
     - Stretch (um)
     - Note
   * - ``cap_fail[255:0]`` (banks 0 to 3)
     - west
     - Metal3, Metal5
     - y 226.38 to 425.88
     - channel A
   * - ``cap_fail[511:256]`` (banks 4 to 7), ``cap_valid``, ``cap_ready``,
       ``cap_addr[8:0]``
     - west
     - Metal3, Metal5
     - y 850.08 to 1053.78
     - channel B, control at y 946.26 to 957.18
   * - ``cap_fail[543:512]`` (bank 8)
     - west
     - Metal3, Metal5
     - y 1270.92 to 1362.48
     - channel C
   * - ``vd_*`` (21 pins)
     - east
     - Metal3, Metal5
     - y 932.82 to 971.04
     - channel B
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - Metal2, Metal4
     - x 837.12 to 1010.88
     -
   * - ``hclk``, ``clk_core``, ``rst_core_n``
     - north
     - Metal4
     - x 1022.88 to 1061.28
     -
   * - ``ahb_*`` (91 pins)
     - north
     - Metal2, Metal4
     - x 1073.28 to 1547.52
     -

The south edge has no pins. Adjacent pins alternate between the two layers
of their group.

2.2 Budgets
-----------

The port budgets of the specification are locked in
signoff/barbel_rfc.limits.toml and set in constraints/barbel_rfc.sdc. They
are listed below for ``func`` and ``mbist``. Input budgets are the time that
the top may take from the clock edge to the block's pin, output budgets the
time that the top needs after the pin. Both count from the clock edge at the
mean register arrival of the block's own tree (section 3.2), not from the
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 17 17

   * - Ports
     - Clock
     - Direction
     - Max (ns)
     - Min (ns)
   * - ``cap_valid``, ``cap_addr``, ``cap_fail``
     - clk_core
     - input
     - 3.50
     - 0.10
   * - ``vd_start``
     - clk_core
     - input
     - 4.35
     - 0.10
   * - ``cap_ready``, ``vd_ready``, ``vd_valid``, ``vd_addr``, ``vd_class``,
       ``vd_last``
     - clk_core
     - output
     - 4.35
     - 0.00
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - hclk
     - input
     - 9.0
     - 0.10
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - hclk
     - output
     - 9.0
     - 0.00
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk_core (chain 15 hclk)
     - both
     - 40% of period
     - 0.00

In ``shift`` every port has 40% of its clock's period. ``rst_core_n`` is
asynchronous and bounded to one ``clk_core`` period with no hold check.
Inputs are timed with an ``sg13g2_buf_4`` as driver and outputs with a load
of 20 fF. The top must drive no weaker and load no more.

3 Clocks
========

3.1 Clocks and uncertainty
--------------------------

The two clocks are asynchronous to each other, and every crossing between
them lies inside the block (Barbel-RFC specification, section 7.2). Their
periods by mode are given in section 5. Setup uncertainty is 260 ps on
``clk_core`` and 600 ps on ``hclk``, and hold uncertainty is 50 ps on both,
with 5% on-chip variation early and late.

3.2 Insertion delay
-------------------

The top must balance each clock to the mean arrival at the block's registers,
measured from the clock pin. The arrivals of the signed run on the extracted
routed layout, as ``make timing-report`` gives them, are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 5,801
     - 1.799
     - 1.874
     - 1.912
     - 0.113
   * - ``clk_core``
     - fast
     - 5,801
     - 0.841
     - 0.907
     - 0.966
     - 0.124
   * - ``hclk``
     - slow
     - 97
     - 0.377
     - 0.378
     - 0.380
     - 0.003
   * - ``hclk``
     - fast
     - 97
     - 0.164
     - 0.166
     - 0.169
     - 0.005

The SRAM clock branch of section 3.3 in the same run is listed below. The
lead is the time by which each SRAM clock pin comes before the mean register
arrival of ``clk_core`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - Arrival at the twenty SRAM clock pins
     - 0.848
     - 0.875
     - 0.918
   * - Lead of the SRAM clock pins
     - 0.956
     - 0.999
     - 1.027

3.3 SRAM clock branch
---------------------

The twenty SRAM clock pins hang on a branch of their own from the
``clk_core`` pin, because the SRAM inputs need about 1.0 ns of hold
(Barbel-RFC specification, section 9). Each group of SRAM clock pins is fed
by its own chain of buffers, which aims at a lead of 0.8 ns on the routed
layout at the slow corner. The lead counts from the mean register arrival,
or from the earliest register that drives the group's SRAM inputs where that
register comes earlier than the mean. Once routed, the register tree arrives
about 0.09 ns earlier than its placement estimate while the chains keep
theirs, so each chain is tuned at placement to a lead of 0.8 + 0.09 ns. For
the lead reached in the signed run, see section 3.2. The lead is set inside
the block. The top sees one clock pin and balances it to the register mean
alone.

4 Resets
========

Each reset acts alone, and neither needs the other first. What each does is
given in the interface document (Barbel-RFC interface, section 4), and the
summary for the top is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Assertion and release
     - After release
   * - ``rst_core_n``
     - Asserts asynchronously, releases through a two-flop synchronizer on
       ``clk_core``, and through a second one on ``hclk`` to the offline
       acknowledge flag of the register handshake
     - The core clears the bitmap by itself (512 cycles), then raises
       ``cap_ready`` and ``vd_ready``. Host transfers to the core are
       answered with ERROR until the core is online again, 5 to 7 ``hclk``
       edges after the release (Barbel-RFC interface, section 4.1)
   * - ``ahb_hresetn``
     - Low across at least one rising edge of ``hclk``, released on an
       ``hclk`` edge
     - A transfer in the first cycle after the release is taken. It has no
       effect on the core domain

Both resets reach their flip-flops through balanced buffer trees built
after placement, in groups of six sinks, and the core reset's tree reaches
its 1,529 reset pins in five levels. The BIST results have no reset and are
undefined until the first March program. With ``test_mode`` high the reset
synchronizers are bypassed, and ``rst_core_n`` acts directly during scan.

5 Modes and constraints
=======================

The block is timed in three modes, listed below with the committed SDC of
each (Barbel-RFC specification, section 7.1). The hand-off SDC of each mode
will be ``build/views/barbel_rfc_<mode>.sdc``, written by ``make views``.
``constraints/layout.sdc`` is the merged mode that synthesis and the layout
flow repair against, and is not handed off.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 36 26

   * - Mode
     - ``clk_core``
     - ``hclk``
     - Held by case analysis
     - SDC
   * - ``func``
     - 8.70 ns
     - 20.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
     - ``constraints/func.sdc``
   * - ``mbist``
     - 8.70 ns
     - 20.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
     - ``constraints/mbist.sdc``
   * - ``shift``
     - 40.0 ns
     - 40.0 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - ``constraints/shift.sdc``

Each mode file sets its periods and case analysis and then sources
``constraints/barbel_rfc.sdc``, which holds the clocks, the port budgets of
section 2.2 and the exceptions.

6 Test
======

6.1 Scan
--------

Every functional flip-flop is scanned. Chain ``n`` runs from ``scan_in[n]``
to ``scan_out[n]``. Chains 0 to 14 shift on ``clk_core`` and hold 376 or 377
flip-flops each, and chain 15 shifts on ``hclk`` and holds 97, which makes
5,748 in all on the final netlist of run 008, as
``make check-scan SCAN_STAGE=final`` reports them. In release 1.1 chain 6
holds 378 flip-flops, the flag of ECO 1 among them, and the chains hold
5,749. ECO 2 adds its three ``hclk`` flip-flops to chain 15, which then
holds 100, and its two ``clk_core`` flip-flops to one other chain: chain 9
in releases 1.0, 1.1 and 2.0, chain 2 in 3.0 and chain 8 in 3.1 (section
11.2). Shift needs
``test_mode`` and ``scan_en`` high, which open the clock gates, bypass the
reset synchronizers and hold every SRAM enable off. The chains are stitched
by location after global placement, and their order changes with every
layout. The list must therefore be taken from the delivered netlist, and the
same target writes it to ``build/checks/scan/chains.txt``. No chain ends on
a synchronizer's first stage, and the unused spare flip-flops are on no
chain.

6.2 Memory BIST
---------------

The March controller tests all ten SRAMs in parallel and is run from the
host over AHB-Lite, with the registers of the interface document
(Barbel-RFC interface, sections 3.2, 3.3, 3.8 and 3.9). The sequence is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Step
     - Register
     - Action
   * - 1
     - ``STATUS`` (0x0008)
     - Wait for BUSY (bit 0) low. If LOG_HELD (bit 4) is set, write
       LOG_RELEASE (0x8) to ``COMMAND`` first, because BIST_START is refused
       while the log is held
   * - 2
     - ``BIST_CONFIG`` (0x0200)
     - Element count in bits 3:0, background in bits 5:4
   * - 3
     - ``BIST_ELEMENT0`` to ``n-1`` (0x0220 + 4n)
     - Direction in bit 0, operation count minus 1 in bits 2:1, operation
       ``k`` in bits ``2k+9:2k+8`` (invert, write)
   * - 4
     - ``COMMAND`` (0x0004)
     - Write BIST_START (0x4)
   * - 5
     - ``STATUS`` (0x0008)
     - Poll until BIST_DONE (bit 7) is high and BUSY is low. BIST_FAIL
       (bit 8) is the OR of the ten fail flags
   * - 6
     - ``BIST_RESULT0`` to ``9`` (0x0240 + 4m), ``BIST_DATA`` (0x0280 + 8m)
     - Fail flag (bit 31) and first failing address (bits 8:0) of macro
       ``m``, then the first failing read data

March C- on a solid background, for example, is ``BIST_CONFIG`` 0x06 and
``BIST_ELEMENT0`` to ``5`` 0x100 (up w0), 0xC02 (up r0 w1), 0x602 (up r1 w0),
0xC03 (down r0 w1), 0x603 (down r1 w0) and 0x000 (up r0). A March program
leaves test data in every SRAM, so the block clears the bitmap by itself
afterwards (512 cycles) and sets ``LOG_COUNT`` to 0. Writes to the BIST
registers while the block is busy are answered with ERROR. The ``mbist``
SDC times this mode.

7 Power
=======

7.1 Supply taps
---------------

Each rail is fed at five points on the TopMetal2 ring, listed below. The
top feeds the block at these points, which the drop analysis of section 7.2
takes as its sources. The ring runs on TopMetal1 and TopMetal2, 5.0 um wide,
2.0 um apart and 4.5 um outside the core.

.. list-table::
   :header-rows: 1

   * - Rail
     - Side
     - y (um)
     - x (um)
   * - VDD
     - north
     - 1582.70
     - 122.55, 1073.67, 2024.79
   * - VDD
     - south
     - 8.68
     - 598.11, 1549.23
   * - VSS
     - north
     - 1575.70
     - 837.99, 1783.51
   * - VSS
     - south
     - 15.68
     - 365.23, 1310.75, 2256.27

7.2 Peak power and static drop
------------------------------

Peak power is the largest of the block's full-rate windows (Barbel-RFC
specification, section 15.2): the capture of a region with its
classification, the same with a fail in every bank slice (dense), and each
March program on all ten SRAMs, without the host's set-up and reprogramming
around them. ``make power-workloads`` runs the power and static drop checks
of the sign-off command on each window, with the routed netlist and its
extracted parasitics. The figures of every release are listed below (runs
030 and 033). They are estimates, because the SRAMs are priced from their
Liberty, and glitch power is not counted.

.. list-table::
   :header-rows: 1

   * - Window
     - 1.0 and 1.1
     - 2.0
     - 3.0
     - 3.1
   * - March C- on row stripes (peak)
     - 132.74 mW, 1.177%
     - 135.03 mW, 1.189%
     - 158.56 mW, 1.371%
     - 118.98 mW, 0.986%
   * - Capture and classification
     - 80.30 mW, 0.702%
     - 80.55 mW, 0.711%
     - 94.48 mW, 0.837%
     - 50.69 mW, 0.460%
   * - Dense capture and classification
     - 82.78 mW, 0.714%
     - 83.01 mW, 0.717%
     - 97.36 mW, 0.844%
     - 90.08 mW, 0.744%
   * - Idle, programmed, clock running
     - 17.96 mW, 0.216%
     - 17.99 mW, 0.230%
     - 21.87 mW, 0.269%
     - 5.99 mW, 0.114%

The drop is the larger of VDD and VSS. The block's static drop limit is 2%
at 1.25 times peak power, held as 1.6% at the power of each judged window.
The March current lies mostly in the SRAMs and the capture current in the
center, farthest from the taps. The drop was computed with the ten taps
alone as sources, so it covers the block's grid from the taps inward and
none of the top's. The top should budget the supply for the peak window,
not for the averages of whole bench runs given before (90.6 mW for 1.0 and
108.1 mW for 3.0).

8 Layers and regions
====================

With its wiring, its grid and its fill, the block covers every layer from
Activ to TopMetal2 over its whole outline. The use of each metal is listed
below (Barbel-RFC specification, section 10). The top therefore
neither routes nor fills anywhere inside the die area, and connects only at
the pins of section 2 and the taps of section 7.1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use in the block
   * - Metal1
     - Signals and the cell rails
   * - Metal2 to Metal4
     - Signals, and the SRAMs' own supply pins on Metal4
   * - Metal5
     - Signals, and supply straps over the SRAMs only
   * - TopMetal1
     - Supply straps over the whole core (pitch 75.6 um) and the ring
   * - TopMetal2
     - Supply straps over the whole core (pitch 75.6 um) and the ring,
       which carries the taps

The block's own metal and active fill lies in its GDS on the kit's filler
datatype (22), on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2. Metal1
to Metal5 are filled with pieces of the free area itself. The free area is
taken 0.45 um from drawn metal and cut by 0.5 um gaps into cells of at most
4.5 um, and a piece is kept where it is at least 1 um wide. Drawn metal and
fill together are held to 60% in every 100 um square. Activ and the top
metals are filled with tiles. The filled GDS meets every density window of
the deck, which ``make density`` checks with the kit's density rules.

9 Spare cells
=============

9.1 Map
-------

Spare groups are placed so that every logic instance lies within 200 um
(Manhattan) of one (Barbel-RFC specification, section 10). Each group holds
two NAND2, two NOR2, two inverters, a MUX2, a buffer and two scan
flip-flops. Every
input but a clock is tied low by the group's own ``sg13g2_tielo``. The
flip-flops are clocked by the ``clk_core`` tree, and an unused one is held
in reset by its tied ``RESET_B`` and kept off the scan chains. ECO 1 uses
nine spare cells in release 1.1, and ECO 2 nine in each of releases 1.0 to
3.1, three of them flip-flops moved to the ``hclk`` tree (section 11). ``make spare-map`` reads the final
database and writes ``build/spare_map.csv``, with one row for each input pin
of a spare cell and one for each tie cell. A row gives the group, the cell
(``spare_<group>_<index>`` or ``spare_<group>_tie``) and its master, the
lower-left corner in um and the orientation, the output net (empty while
the cell is unused), the input pin and its net (``spare_<group>_low`` while
tied), and the cell that drives that net with its master.

The target fails, and writes no map, where no group is found, a group lacks
a cell or its tie cell, or a spare input has no net or an undriven one. The
block holds 75 groups (150 NAND2, 150 NOR2, 150 inverters, 75 MUX2, 75
buffers, 150 flip-flops and 75 tie cells), with 1,800 inputs in all.

9.2 Metal-only change
---------------------

A metal-only change uses the spares as they are placed, and keeps every
base layer. The steps are listed below.

#. Pick the group nearest the logic to be changed that holds every cell
   of the change, and take free cells (empty ``output_net``) from it. A
   long net gets a spare buffer from the group nearest its driver.
#. In the routed database, clear the cell's do-not-touch flag (set on the
   combinational spares, which the database then refuses to disconnect),
   take the inputs to be used off the tie net, and connect them and the
   output to the nets of the change. Unused inputs stay tied. A spare
   flip-flop also needs ``RESET_B`` moved from the tie to a reset leaf, and
   it is stitched into the nearest link of a chain of its clock, with that
   link's scan enable. A net that gains a load must stay within the
   library's fanout limit of 8.
#. Remove the wires of every touched net, and route those nets again with
   incremental global routing followed by detailed routing.
#. Rebuild the final views and fill, run the sign-off again, and write the
   map again, which then shows the used cells with their nets.

10 Rebuilding the block
=======================

The block is rebuilt from a checkout with the targets listed below. The
flow writes its final DEF, netlist, parasitics and filled GDS to
``build/flow/results/ihp-sg13g2/barbel_rfc/base`` as ``6_final.def``,
``6_final.v``, ``6_final.spef`` and ``6_final_filled.gds``. The installed
tools and their versions are listed in the tools' notes (Tools of the
Barbel-RFC flow, section 1).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``make place``
     - Synthesis, scan, floorplan, power grid, placement and the reset
       trees (about a minute)
   * - ``make fill``
     - Clock trees, routing and its repair, finishing and the filled GDS
       (about 25 minutes)
   * - ``make clock-report``, ``make timing-report``
     - Insertion delay, SRAM lead and timing of each stage
   * - ``make signoff``
     - Every release to its filled GDS, ECO 2 on releases 1.0 to 3.1, and
       for each release as handed off the whole sign-off run and every own
       check
   * - ``make density``
     - The kit's density rules on the filled GDS
   * - ``make power-workloads``
     - Power and static drop of both peak workloads
   * - ``make check-scan SCAN_STAGE=final``
     - Chain list and shift simulation of the final netlist
   * - ``make spare-map``
     - The spare-cell map of section 9
   * - ``make views``
     - The hand-off views of release 1.0 in ``build/views``
   * - ``make eco1``
     - Release 1.1: the patched sources, their synthesis, ECO 1 on the
       final 1.0 database and the filled GDS in
       ``build/flow/results/ihp-sg13g2/barbel_rfc/eco1``
   * - ``make eco1-views``, ``make eco1-spare-map``
     - The hand-off views of release 1.1 in ``build/eco1/views``, and its
       spare-cell map in ``build/eco1/spare_map.csv``
   * - ``make compact``
     - Release 2.0: the patched sources, their synthesis and the whole
       flow on the compact outline, with the filled GDS in
       ``build/flow/results/ihp-sg13g2/barbel_rfc/compact``
   * - ``make compact-views``, ``make compact-spare-map``
     - The hand-off views of release 2.0 in ``build/compact/views``, and
       its spare-cell map in ``build/compact/spare_map.csv``
   * - ``make fast``
     - Release 3.0: the sources of release 2.0, their synthesis at 7.50 ns
       and the whole flow on the compact outline, with the filled GDS in
       ``build/flow/results/ihp-sg13g2/barbel_rfc/fast``
   * - ``make fast-views``, ``make fast-spare-map``
     - The hand-off views of release 3.0 in ``build/fast/views``, and its
       spare-cell map in ``build/fast/spare_map.csv``
   * - ``make eco2``
     - ECO 2 on the final databases of releases 1.0, 1.1, 2.0, 3.0 and 3.1,
       each with its filled GDS in
       ``build/flow/results/ihp-sg13g2/barbel_rfc/RELEASE_eco2``, where
       ``RELEASE`` is ``base``, ``eco1``, ``compact``, ``fast`` or
       ``lowpower``
   * - ``make eco2-views-RELEASE``, ``make eco2-spare-map-RELEASE``
     - The hand-off views of that release with ECO 2 in
       ``build/eco2/RELEASE/views``, and its spare-cell map in
       ``build/eco2/RELEASE/spare_map.csv``

11 Engineering changes
======================

11.1 ECO 1, region fail flag
----------------------------

Release 1.1 adds ``STATUS.REGION_FAIL`` (bit 9), set by every location with
an uncorrectable codeword, held log or not, and cleared by each start and by
a core reset (Barbel-RFC interface, section 8.1). Nothing else at the ports
or registers changes. The change was made in metal alone on the final
database of release 1.0: no cell was added, removed, moved or resized, the
base layers, pins and outline are those of 1.0, and only Metal1 to Metal5
and their vias changed (sign-off ``frozen`` check, run 014). The spare cells
that it uses are listed below. The flip-flop is stitched into chain 6
between ``u_log_collar.fail_data_q[38]`` and ``u_sequencer.lane_enable_q``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - Cell
     - Master
     - Place (um)
     - Output net
   * - ``spare_41_7``
     - ``sg13g2_buf_1``
     - 1641.6, 1287.1
     - ``eco1_mark``
   * - ``spare_26_2``
     - ``sg13g2_nor2_1``
     - 1102.1, 1105.7
     - ``eco1_start_n``
   * - ``spare_26_3``
     - ``sg13g2_nor2_1``
     - 1095.8, 1105.7
     - ``eco1_hold_n``
   * - ``spare_26_4``
     - ``sg13g2_inv_1``
     - 1093.7, 1101.9
     - ``eco1_mark_or_flag``
   * - ``spare_26_0``
     - ``sg13g2_nand2_1``
     - 1095.4, 1101.9
     - ``eco1_region_fail_next_n``
   * - ``spare_26_5``
     - ``sg13g2_inv_1``
     - 1105.7, 1105.7
     - ``eco1_region_fail_next``
   * - ``spare_26_8``
     - ``sg13g2_sdfrbpq_1``
     - 1104.7, 1101.9
     - ``u_regs.region_fail_q``
   * - ``spare_26_1``
     - ``sg13g2_nand2_1``
     - 1104.0, 1105.7
     - ``eco1_status_read_n``
   * - ``spare_26_6``
     - ``sg13g2_mux2_1``
     - 1092.5, 1105.7
     - ``eco1_read_data_9_next``

Group 26 is now left with its buffer and one flip-flop, and group 41 with
every cell but its buffer. The figures at the ports and the power of release
1.1 are compared with those of release 1.0 below. Sign-off slack is the
worst over all modes, setup at slow and hold at fast. The clock tree's
cells and sinks are unchanged. ``vd_start`` now also reaches the flag's
flip-flop through the start logic of the log, and that path is the worst
setup path of ``func`` at the typical corner (+2.699 ns), while the block's
worst at slow lies elsewhere.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 (run 014)
   * - Setup slack (ns)
     - +1.498
     - +1.460
   * - Hold slack (ns)
     - +0.056
     - +0.056
   * - March power (mW)
     - 90.6
     - 90.6
   * - Capture and classification power (mW)
     - 21.4
     - 21.4
   * - Static drop at March power, VDD and VSS (%)
     - 0.805, 0.757
     - 0.805, 0.757
   * - DRC, LVS and antenna on the filled GDS
     - clean
     - clean

Setup is 38 ps lower because the STATUS decode register
(``u_regs.decode_q[20]``) now also drives the read select's NAND2 in group
26, about 100 um away, and its worst path to read data bit 7 carries the
longer net. The kit's stricter antenna deck found no marker on the filled GDS
of release 1.1 (run 014).

11.2 ECO 2, register handshake after a core reset
-------------------------------------------------

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 carry ECO 2, which gives them release
4.0's register handshake after a core reset (Barbel-RFC interface, section
8.2). A transfer answered ERROR after a core reset never runs, and the
first transfer answered normally comes 5 to 7 ``hclk`` edges after
``rst_core_n`` rises, and from the eighth edge on every transfer is taken,
so a host that polls after a core reset retries ERROR answers until then.
Release 4.0 behaves alike. Nothing else at the ports or registers changes. Each
release's ECO was made in metal alone on its final database, that of 1.1
after ECO 1: no cell was added, removed, moved or resized, and only Metal1
to Metal5 and their vias changed (sign-off ``frozen`` check, run 041).

The nine spare cells of each release come from three groups (Barbel-RFC
specification, section 12.2). In every release they are members 8 and 9
(flip-flops), 6 (MUX2) and 4 (INV) of the reset synchronizer's group,
members 8 and 2 (NOR2) of the flag's group, and members 8, 9 and 6 of the
group of the core's copy. The groups, clock leaves and chain links of each
release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 16 30 46

   * - Release
     - Groups
     - Clock leaves
     - Chain links lengthened
   * - 1.0, 1.1
     - 27, 22, 67
     - ``clknet_leaf_4_hclk`` and ``clknet_leaf_1_hclk`` (reset
       synchronizer), ``clknet_leaf_5_hclk`` (flag),
       ``clknet_leaf_75_clk_core``
     - ``u_ahb.u_ack_sync.stage2_q`` to ``u_ahb.u_online_sync.stage1_q``,
       ``u_repair.row_addr_q[4]`` to ``u_cdc.access_wdata_q[17]``
   * - 2.0
     - 18, 9, 22
     - ``clknet_leaf_1_hclk`` (reset synchronizer), ``clknet_leaf_0_hclk``
       (flag), ``clknet_leaf_164_clk_core``
     - ``u_ahb.u_online_sync.stage1_q`` to ``u_ahb.u_ack_sync.stage1_q``,
       ``u_regs.read_data_q[4]`` to ``g_bank[7].u_read.dq_q[0]``
   * - 3.0
     - 18, 9, 13
     - ``clknet_leaf_4_hclk`` (reset synchronizer), ``clknet_leaf_0_hclk``
       (flag), ``clknet_leaf_191_clk_core``
     - ``u_ahb.held_index_q[7]`` to ``u_ahb.held_index_q[9]``,
       ``u_sequencer.bank_addr_q[79]`` to ``u_sequencer.step_q[8]``
   * - 3.1
     - 36, 31, 27
     - ``clknet_leaf_12_hclk`` (reset synchronizer), ``clknet_leaf_11_hclk``
       (flag), ``clknet_leaf_42_clk_core``
     - ``u_ahb.hrdata[28]`` to ``u_ahb.hrdata[10]``,
       ``u_cdc.access_index_q[6]`` to ``u_cdc.access_index_q[5]``

In releases 1.0 and 1.1 no ``hclk`` leaf could take both stages of the reset
synchronizer, so they sit on two leaves. In release 3.1 the second stage of
the core's copy was moved to the first stage's ``clk_core`` leaf. The
``make eco2-spare-map-RELEASE`` map of each release shows the cells in use
with their nets.

The figures of each release before ECO 2 (run 034) and after it (run 041)
are listed below. Slack is the worst over all modes, setup at slow and hold
at fast, at each release's own period. Power and drop are those of the
sign-off power check on the March window of the highest power.

.. list-table::
   :header-rows: 1

   * - Release
     - Setup slack (ns)
     - Hold slack (ns)
     - March window (mW, drop)
     - Nets routed again
     - Scan flip-flops
   * - 1.0
     - +1.498, +1.497
     - +0.056, +0.056
     - 132.7, 1.177%
     - 29
     - 5,753
   * - 1.1
     - +1.460, +1.460
     - +0.056, +0.056
     - 132.7, 1.177%
     - 29
     - 5,754
   * - 2.0
     - +0.313, +0.313
     - +0.064, +0.064
     - 135.0, 1.188%
     - 32
     - 5,754
   * - 3.0
     - +0.607, +0.607
     - +0.080, +0.083
     - 158.5, 1.371%
     - 31
     - 5,754
   * - 3.1
     - +0.152, +0.152
     - +0.085, +0.085
     - 119.0, 0.986%
     - 34
     - 5,772

12 Release 2.0, compact outline
===============================

Release 2.0 has the ports, registers, clocks, modes, port budgets and
constraints of release 1.1 on a smaller die, laid out afresh (Barbel-RFC
specification, section 13). The figures below come from its recording
sign-off run (run 020), which its release run (run 021) repeated exactly.
What differs at the boundary from release 1.0 is listed below.

* The die is 2,185 by 1,457 um (3,183,545 um2) in place of 2,385 by
  1,590 um, and the core 2,144.64 by 1,413.72 um from (20.16, 22.68) um.
* Every pin keeps its edge, layer and order, but the stretches move with the
  channels, as listed in section 12.1.
* The ten supply taps move with the ring, as listed in section 12.2.
* The clock arrivals at the registers differ slightly, as listed in section
  12.3.
* Bank 8 stands at the west core edge of row 4, and the north stretch of pins
  starts 30 um east of it.

12.1 Pins
---------

The pin stretches of release 2.0 are listed below, measured on the placed
database from the south-west corner of the die. Each pin is a shape of 0.2
by 0.72 um, and adjacent pins alternate between the two layers of their
group as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 36 8 16 22 18

   * - Pins
     - Edge
     - Layers
     - Stretch (um)
     - Note
   * - ``cap_fail[255:0]`` (banks 0 to 3)
     - west
     - Metal3, Metal5
     - y 226.38 to 358.26
     - channel A
   * - ``cap_fail[511:256]`` (banks 4 to 7), ``cap_valid``, ``cap_ready``,
       ``cap_addr[8:0]``
     - west
     - Metal3, Metal5
     - y 785.82 to 921.48
     - channel B, control at y 847.98 to 858.90
   * - ``cap_fail[543:512]`` (bank 8)
     - west
     - Metal3, Metal5
     - y 1138.62 to 1230.18
     - channel C
   * - ``vd_*`` (21 pins)
     - east
     - Metal3, Metal5
     - y 834.54 to 872.76
     - channel B
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - Metal2, Metal4
     - x 469.92 to 684.48
     -
   * - ``hclk``, ``clk_core``, ``rst_core_n``
     - north
     - Metal4
     - x 699.36 to 746.40
     -
   * - ``ahb_*`` (91 pins)
     - north
     - Metal2, Metal4
     - x 761.28 to 1346.88
     -

12.2 Supply taps
----------------

Each rail is fed at five points on the TopMetal2 ring, listed below, which
the drop analysis takes as its sources. The ring is built as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Rail
     - Side
     - y (um)
     - x (um)
   * - VDD
     - north
     - 1450.40
     - 112.54, 983.60, 1854.65
   * - VDD
     - south
     - 8.68
     - 548.07, 1419.13
   * - VSS
     - north
     - 1443.40
     - 767.93, 1633.39
   * - VSS
     - south
     - 15.68
     - 335.21, 1200.66, 2066.12

12.3 Clocks, timing and power
-----------------------------

The arrivals at the registers on the extracted routed layout, as
``make timing-report`` gives them, are listed below. The SRAM clock pins
lead the mean register arrival of ``clk_core`` at slow by 0.834 to 1.116 ns
(mean 0.954 ns).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 5,786
     - 1.825
     - 1.885
     - 2.005
     - 0.180
   * - ``clk_core``
     - fast
     - 5,786
     - 0.794
     - 0.845
     - 0.940
     - 0.146
   * - ``hclk``
     - slow
     - 97
     - 0.511
     - 0.515
     - 0.518
     - 0.007
   * - ``hclk``
     - fast
     - 97
     - 0.226
     - 0.231
     - 0.233
     - 0.007

The main figures of release 2.0 are compared with those of release 1.0
below. Sign-off slack is the worst over all modes, setup at slow and hold at
fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 012)
     - Release 2.0 (run 020)
   * - Die (um2)
     - 3,792,150
     - 3,183,545
   * - Setup slack (ns)
     - +1.498
     - +0.313
   * - Hold slack (ns)
     - +0.056
     - +0.064
   * - March power (mW), static drop (%)
     - 90.6, 0.805
     - 91.9, 0.803
   * - Capture and classification power (mW), static drop (%)
     - 21.4, 0.238
     - 21.4, 0.258
   * - DRC, LVS and antenna on the filled GDS
     - clean
     - clean

The worst setup path of release 2.0 runs from the capture valid register,
north of the center, through the address select in channel B to the
address pins (``A_ADDR``) of bank 3's SRAM in channel A, over about 2 mm of
wire. Its wires carry 1.12 times the nominal
capacitance at the slow corner, and sign-off's slack on it (+0.313 ns) lies
0.52 ns below the flow's figure on nominal wires (+0.830 ns). The
hand-off views of release 2.0 are written by ``make compact-views`` into
``build/compact/views``, and its spare-cell map by ``make compact-spare-map``
into ``build/compact/spare_map.csv``.

13 Release 3.0, 133 MHz grade
=============================

Release 3.0 has the ports, registers, modes, port budgets and outline of
release 2.0 with ``clk_core`` at 7.50 ns (Barbel-RFC specification,
section 14). The figures below come from its recording sign-off run (run
028). What differs at the boundary from release 2.0 is listed below.

* ``clk_core`` has a period of 7.50 ns in func and mbist. Scan shift stays
  at 40 ns and ``hclk`` at 20 ns.
* The port delays stay in ns (section 3), so the block keeps 4.0 ns after
  the capture inputs, 3.15 ns after ``vd_start`` and 3.15 ns before
  ``cap_ready`` and the verdict outputs.
* ``vd_start`` enters a fixed ``sg13g2_buf_16`` at its pin, whose input
  presents 15.9 fF at slow.
* Every pin keeps the edge, layer and position of release 2.0, and the ten
  supply taps are those of section 12.2. The PINS sections of the two final
  DEFs are equal line for line apart from net names, and the tap lists are
  equal (runs 026 and 028).

The arrivals at the registers on the extracted routed layout of run 028, as
``make clock-report`` gives them, are listed below. The SRAM clock pins
lead the mean register arrival of ``clk_core`` at slow by 0.899 to
1.267 ns (mean 1.004 ns).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 5,790
     - 1.776
     - 1.834
     - 1.922
     - 0.146
   * - ``clk_core``
     - fast
     - 5,790
     - 0.806
     - 0.858
     - 0.942
     - 0.136
   * - ``hclk``
     - slow
     - 97
     - 0.462
     - 0.465
     - 0.468
     - 0.006
   * - ``hclk``
     - fast
     - 97
     - 0.202
     - 0.207
     - 0.211
     - 0.009

Sign-off gives setup +0.607 ns at slow and hold +0.080 ns at fast over
every mode. March on all ten SRAMs draws 108.1 mW at 7.50 ns with a static
drop of 0.949%, and capture with classification 25.6 mW with 0.299%. The
spare-cell map holds 69 groups, none in use.

The main figures of release 3.0 are compared with those of release 2.0 in
the specification's grade section (section 14.8). The hand-off views of
release 3.0 are written by ``make fast-views`` into ``build/fast/views``,
and its spare-cell map by ``make fast-spare-map`` into
``build/fast/spare_map.csv``.

14 Release 3.1, power recovery
==============================

Release 3.1 has the ports, registers, modes, port budgets, outline, pins
and taps of release 3.0, with ``clk_core`` at 7.50 ns (Barbel-RFC
specification, section 15). The figures below come from its recording
sign-off run (run 033). What differs at the boundary from release 3.0 is
listed below.

* Every port behaves cycle by cycle as in release 3.0. The capture inputs
  ``cap_valid`` and ``cap_ready`` now also drive the enable of the capture
  registers' clock gate, whose clock leads the registers, and the input
  budget of 4.0 ns after the capture inputs holds with sign-off's slack.
* The peak power falls from 158.56 to 118.98 mW (March window), the
  capture window from 94.48 to 50.69 mW, and idle from 21.87 to 5.99 mW
  (section 7.2). A capture region whose words fail in every bank slice
  draws 90.08 mW, because every bank is then written.
* The register clock tree starts after two delay buffers, so the mean
  arrival of ``clk_core`` at slow is 1.929 ns against 1.909 ns, and the
  SRAM clock pins lead it by 1.151 to 1.447 ns.
* Pins, taps and outline are those of release 3.0.

Sign-off gives setup +0.152 ns at slow and hold +0.085 ns at fast over
every mode. The hand-off views of release 3.1 are written by ``make
lowpower-views`` into ``build/lowpower/views``, and its spare-cell map by
``make lowpower-spare-map`` into ``build/lowpower/spare_map.csv``.

15 Release 4.0, 1,024 locations
===============================

Release 4.0 holds regions of 1,024 burst locations in the kit's 1024x64 and
1024x32 macros, with ``clk_core`` at 8.70 ns and an outline of its own
(Barbel-RFC specification, section 16). The figures below come from its
recording sign-off run (run 039). What differs at the boundary from release
3.1 is listed below.

* ``cap_addr`` and ``vd_addr`` are 10 bits wide. A region's 1,024 verdicts
  leave in 1,024 consecutive cycles, and the block is busy until ``T+1031``,
  so a start is accepted again at ``T+1032`` (interface, section 9).
* The log window moves to 0x2000 to 0x3FFC, 0x1000 to 0x1FFC answers ERROR,
  ``LOG_COUNT`` counts to 1,024, and the ID reads 0x5246_4401. A host that
  reads the ID can tell the derivative from the 512-location releases.
* Every clear takes 1,024 cycles, and ``BIST_RESULTm`` holds the first
  failing address in bits 9:0.
* ``clk_core`` runs at 8.70 ns, as in releases 1.0 to 2.0, with the same
  port budgets in ns.
* The die is 2,940 by 1,973 um (5,800,620 um2), a core of 2,900 by 1,933 um
  with the 20 um ring margin. Capture pins stand on the west edge at the
  mouths of channels A (banks 0 to 3, y 371 to 627 um) and B (banks 4 to 8
  and the capture control, y 1,343 to 1,598 um), verdict pins on the east
  edge at the middle of channel B (y 1,452 to 1,490 um), and clocks,
  resets, AHB-Lite and test pins on the north edge between x 838 and
  1,645 um.
* The ten supply taps stand on TopMetal2 along the north and south edges at
  the places listed below, which are sign-off's power sources.

.. list-table::
   :header-rows: 1

   * - Rail
     - North edge, x (um), y 1,964.48 or 1,957.48 um
     - South edge, x (um), y 8.68 or 15.68 um
   * - VDD
     - 150.29, 1,323.37, 2,496.44
     - 736.83, 1,909.90
   * - VSS
     - 1,032.20, 2,199.67
     - 448.46, 1,615.93, 2,783.41

Sign-off gives setup +0.937 ns at slow and hold +0.066 ns at fast over
every mode. The peak is March program 2 at 124.09 mW, with 1.016% of static
drop, and a capture region draws 54.62 mW (dense 99.39 mW). The mean
arrival of ``clk_core`` at the registers is 2.022 ns at slow, and the port
budgets count from it. The hand-off views of release 4.0 are written by
``make deep-views`` into ``build/deep/views``, and its spare-cell map by
``make deep-spare-map`` into ``build/deep/spare_map.csv``.
