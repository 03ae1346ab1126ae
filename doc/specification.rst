.. ---------------------------------------------------------------------------
.. specification.rst    Barbel-RFC specification, floorplan and clocking
.. ---------------------------------------------------------------------------

=============================
Barbel-RFC specification
=============================

1 Design
========

Barbel-RFC is the post-repair ECC residual fail classifier of a DRAM tester's
per-site capture ASIC. Redundancy analysis has already chosen the row and
column substitutions. The classifier decides which of the remaining fails the
device's on-die ECC will correct, so that only uncorrectable codewords fail
the die.

Fail words of 544 bits arrive from the tester's compare pipeline, one per
cycle, and are accumulated in a bitmap of nine SRAM banks holding 512 burst
locations. On a start the bitmap is read one location per cycle. Repaired
bits are cleared, each location is reordered into four codewords of 136 bits
(128 data bits and 8 check bits), and each codeword is counted and judged
clean, correctable or uncorrectable. Verdicts leave on the east edge in fixed
slots, and every location with an uncorrectable codeword is logged in a tenth
SRAM for the host. A programmable March controller tests all ten SRAMs in
parallel through their BIST ports.

The block is one flat level, ``barbel_rfc``, in IHP SG13G2. It contains nine
bitmap banks (eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_512x32_c2_bm_bist``) and one log SRAM
(``RM_IHPSG13_1P_512x64_c2_bm_bist``). ``clk_core`` runs at 115 MHz
(8.70 ns). The ports and registers are given in the Barbel-RFC interface
document. The lane count ``LANES`` is 4.

2 Data organization
===================

2.1 Fail word and banks
-----------------------

A fail word has 544 bits in tester order. Bit ``16*dq + beat`` belongs to DQ
``dq`` (0 to 33) and burst beat ``beat`` (0 to 15). Row byte ``j`` (0 to 67)
is bits ``8j+7`` to ``8j`` and holds DQ ``j/2``, beats ``8*(j mod 2)`` to
``8*(j mod 2)+7``. The word is sliced over the banks as follows.

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Word bits
     - DQs
     - Row bytes
   * - ``b`` = 0 to 7
     - 512x64
     - ``64b+63`` to ``64b``
     - ``4b`` to ``4b+3``
     - ``8b`` to ``8b+7``
   * - 8
     - 512x32
     - 543 to 512
     - 32, 33
     - 64 to 67
   * - log
     - 512x64
     - records
     -
     -

All nine banks share one address, the burst location (0 to 511).

2.2 Capture and clear
---------------------

Capture accumulates fails. An accepted word is written into every bank with
the SRAM bit mask equal to the fail bits and every data input at 1, so fails
from earlier passes stay set. A clear writes zeros with a full mask over all
512 locations in 512 cycles.

2.3 Region geometry and repair
------------------------------

The geometry register gives the number of column bits ``C`` (0 to 9). The low
``C`` bits of a location are its column, and the remaining bits are its row.
The repair mask has 32 row entries and 32 column entries. A row entry holds a
valid bit and a row. A column entry holds a valid bit, a column and a DQ. A
row hit clears all 544 bits of the location. A column hit clears the 16 bits
of its DQ. The fields and match rules are given in the interface document,
section 3.7.

3 Gather
========

3.1 Codeword order
------------------

Output byte ``p = 17c + g`` is byte group ``g`` (0 to 16, where 16 is the
check byte) of codeword ``c`` (0 to 3). Each output byte selects one of 16
candidate row bytes with a 4-bit select, so the block holds 68 selects.
Select 0 gives the identity order (output byte ``p`` is row byte ``p``).
Within a codeword the byte order does not change a count, so a scramble only
needs each codeword's 17 row bytes to reach its 17 output bytes. The 4-bit
symbols are the nibbles of the codeword bytes, and the 8-bit symbols are the
bytes.

3.2 Supported scrambles
-----------------------

The supported scrambles are listed below. Each takes 16 data bytes per
codeword from DQ 0 to 31 and one check byte from row bytes 64 to 67 (DQ 32
and 33), and the check bytes may be assigned to the codewords in any order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scramble
     - Data bytes of codeword ``c``
   * - Identity
     - Row bytes ``17c`` to ``17c+16`` (select 0)
   * - DQ-interleaved
     - DQs with ``dq mod 4 = c``, both burst halves
   * - DQ block
     - DQs ``8c`` to ``8c+7``, both burst halves
   * - Burst half
     - DQs ``16(c/2)`` to ``16(c/2)+15``, beats ``8(c mod 2)`` to
       ``8(c mod 2)+7``
   * - Half-burst byte lane
     - DQs ``8(c/2)`` to ``8(c/2)+7`` and ``16+8(c/2)`` to ``23+8(c/2)``,
       beats ``8(c mod 2)`` to ``8(c mod 2)+7``
   * - Half-burst byte lane, octet first
     - DQs ``8(c mod 2)`` to ``8(c mod 2)+7`` and ``16+8(c mod 2)`` to
       ``23+8(c mod 2)``, beats ``8(c/2)`` to ``8(c/2)+7``

3.3 Candidate table
-------------------

The candidate table is derived from the scrambles as follows. Candidate 0 of
output byte ``p`` is row byte ``p``. For the data groups (``g`` 0 to 15) the
next candidates are the ``g``-th smallest data byte of codeword ``c`` under
each scramble, so every scramble is reached by placing its data bytes in
ascending order. For the check group (``g = 16``) they are row bytes 64 to
67, so any check byte order is reached. The remaining candidates are filled
from banks that the list does not yet touch, then spread over all banks, so
that every output byte's 16 candidates span all nine banks. The table is
generated by scripts/gen_candidates.py, which checks both properties, and is
listed in the Barbel-RFC candidate table. The reference model
of the testbench checks both properties again.

4 Classification
================

4.1 Counting and verdicts
-------------------------

Each lane counts the fails of one codeword in the mode of the CLASSIFY
register. The counts per mode are listed below. Every count saturates at 4.

.. list-table::
   :header-rows: 1

   * - Mode
     - Count
   * - 0 (bits)
     - Set bits among the 136 bits
   * - 1 (4-bit symbols)
     - Nibbles with at least one set bit, among 34
   * - 2 and 3 (8-bit symbols)
     - Bytes with at least one set bit, among 17

A count of 0 is clean (00). A count from 1 to the limit (0 to 3) is
correctable (01). A larger count is uncorrectable (10). With a limit of 0
every fail is uncorrectable.

4.2 Log
-------

The log receives one 64-bit record for every location with at least one
uncorrectable codeword, holding the location, the four verdicts and the four
counts. At most one record is written per cycle and 512 entries hold a whole
region, so the log cannot overflow within one pass. A 10-bit record count (0
to 512) is kept beside the 9-bit write address. After a classification that
wrote records the log is held until the host releases it. A classification
started while the log is held drives the verdict port as usual, writes no
records and sets a sticky overrun bit. The write address and count restart
at the first classification after a release. The record format and the
ordering rules are given in the interface document, sections 3.10 and 5.4.

5 Pipeline and latency
======================

5.1 Stages
----------

The stages are listed below against ``clk_core`` edges. ``T`` is the edge
that takes the start.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Edge
     - Stage
     - Place
   * - T
     - Start taken, ``cap_ready`` and ``vd_ready`` fall
     - center
   * - T+1
     - Last accepted capture word written
     - banks
   * - E0 = T+2
     - First read request sampled by the nine banks, repair address
       registered
     - center
   * - E1
     - ``rd_q`` beside the DOUT pins, repair hits registered per bank
     - channels
   * - E2
     - ``clr_q``, read data with repaired bits cleared
     - channel mouths
   * - E3
     - ``lane_q``, gathered codewords
     - center
   * - E4
     - ``count_q``, saturating counts
     - center
   * - E5
     - ``vd_*`` port registers, log record formed
     - east side of center
   * - E6
     - Log SRAM write
     - log SRAM

The latency from read request to the verdict port is 5 cycles, against a
bound of 7. Reads are issued every cycle, so verdicts leave in 512
consecutive cycles. A region takes 519 cycles from the start edge to the last
verdict, inclusive. The specification bounds the slowest region at
``2048 / LANES + 8`` cycles (520 with four lanes), so the latency may grow to
6 but not to 7.

5.2 Busy rule
-------------

The block is busy from the start edge until the last log write of the region
(``T+519``), not only while reads are issued, because records of the last
locations are still in flight. One busy signal guards configuration writes,
starts, the log restart and the lane clock gate. The same signal covers a
clear and a March program.

5.3 Three-lane option
---------------------

With ``LANES = 3`` lane 0 classifies codeword 3 of each location in a second
cycle, so a location takes two cycles and a region about 1,031. Three
codewords every cycle would need every lane to hold the candidates of all
four codewords, which is larger than the lane it saves. The option therefore
misses the throughput bound of its lane count and is kept only for sizing.

6 March controller
==================

The March controller follows the programmable RAM BIST of the reference
document "Memory Built-In Self-Test" (sections "Programmable RAM BIST" and
"Processor-Programmable BIST"). A test command there holds an address
direction, the operations and a data background. Here a program holds up to
8 March elements, each with an address direction and up to 4 read or write
operations with a data polarity, over one data background chosen from solid,
checkerboard, row stripe and column stripe. March C- fits in six elements.

One controller drives all ten macros in parallel through their BIST ports.
A collar per macro expands the background to its width, compares every read
with the expected word and keeps a sticky fail flag and the first failing
address and data. ``A_BIST_EN`` changes only with one idle cycle before and
after it. A March program leaves the banks and the log SRAM with test data,
so the bitmap is cleared after it and the log count is set to 0. The program
format and results are given in the interface document, sections 3.8 and 3.9.

7 Clocks, modes and resets
==========================

7.1 Clocks
----------

The two clocks are asynchronous. ``clk_core`` runs capture, classification,
the register file and BIST. ``hclk`` runs the AHB-Lite slave. The timing
modes are listed below with their clocks and case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``hclk``
     - Held by case analysis
   * - ``func``
     - 8.70 ns
     - 20.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
   * - ``mbist``
     - 8.70 ns
     - 20.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
   * - ``shift``
     - 40.0 ns
     - 40.0 ns
     - ``test_mode`` 1, ``scan_en`` 1

Setup uncertainty is 260 ps on ``clk_core`` and 600 ps on ``hclk``, hold
uncertainty 50 ps on both, with 5% on-chip variation early and late.

7.2 Clock domain crossing
-------------------------

The register file lives on ``clk_core``. The AHB slave holds each transfer
and crosses it with a four-phase request and acknowledge through two-flop
synchronizers, so its address and data are qualified crossings. The core
copies the held address, direction and write data into its own registers when
it takes a request, and uses only the copies until the access completes, so
a new transfer loaded on the hclk side after an ``ahb_hresetn`` cannot change
an access in progress. The core returns a busy level from the cycle it takes
a request until its acknowledge has fallen again. The hclk side raises a
request only when that level reads low, and its synchronizer resets to busy,
so a late acknowledge of an access from before an ``ahb_hresetn`` is absorbed
and never completes a new transfer. The core's request synchronizer resets to
high, so a request raised before a core reset is never taken again after it.
After a core reset the core goes online only once an offline acknowledge
flag from the hclk side, through a two-flop synchronizer of its own, shows
that the hclk side has seen the reset and holds no request (section 16.10,
in releases 1.0 to 3.1 by ECO 2, section 12.2).

7.3 Resets
----------

``rst_core_n`` asserts asynchronously and releases through a reset
synchronizer. ``ahb_hresetn`` is the hclk domain's reset directly, because
the fabric releases it on an hclk edge and the master may start a transfer in
the first cycle after. It is timed as an AHB input with recovery and removal.
A second reset synchronizer, on ``hclk``, releases ``rst_core_n`` to the
offline acknowledge flag, and ``ahb_hresetn`` resets neither. What each
reset alone does is given in the interface document, section 4.

7.4 Clock gating and scan
-------------------------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``rfc_clock_gate``, with the
test enable driven by ``test_mode``. They gate the repair table, the select
and BIST program registers (by write enable), the lane pipeline (by
classification busy) and the collars (by BIST busy). Release 3.1 adds
fourteen gates, which section 15.4 lists. Every functional flip-flop is
scanned. Unused spare flip-flops (section 10) are on no chain,
because their inputs are tied, and a spare that a metal change puts to use
is stitched into a chain by the same change (section 12.1). There are 16
chains, 15 on ``clk_core`` and one on ``hclk``,
stitched by location after global placement, and no chain ends on a
synchronizer's first stage. In test mode the reset synchronizers are bypassed
and all SRAM enables are held off.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of about 3:2, long side horizontal, fixed at RTL
freeze from a starting utilization of 56%. The macros take 1.43 mm2
(nine at 784.48 by 191.34 um and one at 416.64 by 191.34 um). They stand in
a west and an east column of five rows, with the lanes in a center region
about 700 um wide between the columns. The width follows from two macro
columns, the center and a 20 um halo on each side of each column:
``2 * (784.48 + 40) + 700 = 2349`` um. The height follows from five macro
rows (957 um), two channels of 190 um, one of 120 um and the margins, about
1,570 um. The first estimate is therefore 2,350 by 1,570 um (3.69 mm2), and
at 56% utilization it leaves about 0.64 mm2 for standard cells.

The outline was fixed at RTL freeze from the synthesized netlist, as listed
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after synthesis (31,938 cells)
     - 522,633
   * - Scan flip-flops (5,745 at 14.5 um2 more each)
     - 83,389
   * - SRAMs
     - 1,430,642
   * - Total
     - 2,036,664
   * - Core at 56%
     - 3,636,900

The core is 2,345 by 1,550 um (3,634,750 um2) and the die, with a 20 um
margin for the supply ring, 2,385 by 1,590 um (3,792,150 um2), exactly 3:2
with the long side horizontal. The core width also holds two 784.48 um
SRAM columns with 776 um between them.

8.2 Macro placement
-------------------

Rows face each other in pairs across horizontal channels, which hold each
bank's read, clear, write and collar logic and carry its data to the center.
The placement is listed below, rows counted from the south.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - East column
     - Orientation
     - Pins face
   * - 0
     - bank 0
     - bank 1
     - MX
     - channel A (north)
   * - 1
     - bank 2
     - bank 3
     - R0
     - channel A (south)
   * - 2
     - bank 4
     - bank 5
     - MX
     - channel B (north)
   * - 3
     - bank 6
     - bank 7
     - R0
     - channel B (south)
   * - 4
     - bank 8 (beside the center)
     - log
     - R0
     - channel C (south)

Channels A and B are about 190 um tall and channel C about 120 um. The
longest gather path runs from a bank's far end through its channel to the
center (about 800 um) and then up to 1,000 um vertically. It is split by
``clr_q`` at the channel mouth, so no signal has to cross a macro. Verdict
registers sit at the east side of the center and reach the east edge through
the channels. The AHB slave, register file, March controller and crossing
sit at the north of the center.

8.3 Pins
--------

Capture pins are grouped by bank and placed on the west edge beside the
channel of that bank. Channel A faces banks 0 to 3 and so takes 256 capture
pins in about 190 um. One layer holds only about 200 pins there, so the pins
use Metal3 and Metal5, and Metal5 power straps stay off the west 50 um of
each channel. Verdict pins are on the east edge, and the clock, reset,
AHB-Lite and test pins on the north edge.

9 Timing budgets
================

The main budgets are derived below at the slow corner (1.08 V, 125 C), where
the usable period is 8.70 ns less 0.26 ns of uncertainty and 5% of
on-chip variation, about 8.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - SRAM read (E0 to E1)
     - The SRAM's clock-to-output is 6.48 ns, which leaves about 1.5 ns for
       wire and setup. ``rd_q`` sits within about 100 um of the DOUT pins with
       no logic between
   * - SRAM inputs (hold)
     - The SRAM input hold is about 1.0 ns. The SRAM clock pins are clocked
       about 0.8 ns ahead of the register tree (useful skew), in place of
       thousands of hold buffers. The same skew adds 0.8 ns to the read path
   * - Capture input
     - 3.5 ns of input delay leaves about 4.9 ns from the west pins to the
       capture registers beside them
   * - Verdict output
     - 4.35 ns of output delay leaves about 4.1 ns from the verdict
       registers to the east pins
   * - Gather (E2 to E3)
     - A 16:1 byte multiplexer (about 2 ns) and up to 1,000 um of buffered
       wire (about 1 ns)
   * - Count (E3 to E4)
     - Symbol reduction and a saturating tree of counts to 4
   * - AHB-Lite ports
     - 9.0 ns of input and output delay in the 20.0 ns ``hclk`` period

10 Power, fill and spare cells
==============================

Signals route on Metal1 to Metal5. The core grid uses Metal1 followpins,
TopMetal1 straps (2.2 um wide at a 75.6 um pitch) and TopMetal2 straps at the
same pitch, inside a TopMetal1 and TopMetal2 ring. The followpins reach the
TopMetal1 straps through via stacks, so the core grid holds no Metal2 to
Metal5 strap. The channels and the center keep every signal layer for the
gather's buses, which leave the channels towards the lanes, and the capture
pins use Metal5 at the west mouths of the channels. Metal5 straps (2.2 um
wide at a 19 um pitch) are built only over the SRAMs, where they cross the
macros' Metal4 supply pins and stop at the macro edge, and they reach
TopMetal1 there. The drop is checked on both peak workloads, because the
March current lies mostly in the macros and the capture current in the
center, farthest from the taps.

Each rail is fed at five taps on the block's top grid layer along the north
and south edges, three on one edge and two on the other, interleaved with the
other rail. Peak power is the larger of two windowed bench workloads, the
March program of the highest power on all ten macros and full-rate capture
followed by the classification of that region (section 15.2). The
specification's limit of 2% static drop at 1.25 times peak power is checked
as 1.6% (2% / 1.25) on both windows and on idle, each at its own power.

Decap is placed before detailed routing and filler after it, and metal and
active fill are added to the GDS. The deck asks for 35 to 60% of every
Metal1 to Metal5 layer over the die and for 25 to 75% in each 800 um window
(stepped by 400 um). Over the lanes the routing and the via stacks leave the
free Metal2 in narrow, irregular pieces between pin stubs, which rectangular
tiles fill poorly (19.9% in the worst window), so Metal1 to Metal5 are
filled with the free area itself. It is kept 0.45 um from drawn metal, cut by
0.5 um gaps into cells of at most 4.5 um, and only parts at least 1 um wide
are kept. Open areas would fill to about 80%, so drawn metal and fill
together are held to 60% in every 100 um square. Activ and the top metals are
filled with tiles. Spare groups (two NAND2, two NOR2, two
inverters, a MUX2, a buffer and two scan flip-flops, inputs tied) are placed
so that every logic instance lies within 200 um (Manhattan) of a group.

11 Sign-off limits
==================

The specification's limits are kept in signoff/barbel_rfc.limits.toml. They
set the clocks and uncertainties of section 7.1 and these port budgets for
``func`` and ``mbist``: capture inputs 3.5 ns and ``cap_ready`` 4.35 ns,
verdict outputs and ``vd_start`` 4.35 ns, AHB-Lite 9.0 ns. In ``shift``
every port has 40% of the period. Input minimum delays are at most 0.1 ns
and output minimum delays at most 0 ns, with ``sg13g2_buf_4`` as driver and
20 fF as load. The cells ceiling is 64,000, twice the planned 32,000, which
is an estimate that synthesis settings alone move by half. The drop limit is
1.6%, the top signal layer Metal5, fill density is checked, and the slowest
region may exceed ``2048 / LANES`` cycles by at most 8. The die area joins
them at RTL freeze. The block has a single level, so flat timing across a
hierarchy does not apply.

12 Engineering changes
======================

Release 1.0 is signed off and its base layers are final. A change after it
is made in metal alone, from the spare cells of section 10, and gets a
number. Release 1.1 is release 1.0 with ECO 1. ECO 2 is made on releases
1.0, 1.1, 2.0, 3.0 and 3.1 alike, each on its own final database.

12.1 ECO 1, region fail flag
----------------------------

The tester's host software can summarize a region by one bit, read from STATUS
before the next classification starts. Under a held log a classification
writes no records and LOG_COUNT keeps the earlier figure, so the 1.0 registers
cannot tell whether such a region had an uncorrectable location. ECO 1 adds
that bit as ``STATUS.REGION_FAIL`` (bit 9, read-only).

``REGION_FAIL`` is set at edge E5 of every location with at least one
uncorrectable codeword, which is the edge that forms its log record, whether
the log is held or not. For a start at edge ``T`` the setting edges lie from
``T+7`` (location 0) to ``T+518`` (location 511). The flag is cleared at the
start edge ``T`` of every classification, from ``vd_start`` or from the
START command, and by a core reset. A write to STATUS, CLEAR, a March
program, LOG_RELEASE and an ``ahb_hresetn`` alone leave it as it is. Nothing
else changes: no port, no other register bit, no verdict slot and no log
behaviour.

A register read takes its data at its access edge, the ``clk_core`` edge at
which the core executes it, and returns what the register held in the cycle
before that edge. A STATUS read during a classification therefore returns
the verdicts of the locations whose E5 edge came before its access edge. The
outcomes where a read meets an edge of the flag are given in the interface
document, section 8.1.

The change is a metal-only ECO on the release 1.0 database. Two
registers of the log already split the start of a classification by the
hold state (``restart_q`` and ``skip_q``), so the OR of their inputs is the
start, and the input of the record's valid register (``rec_valid_q``) is the
location's mark. All cells of the flag and of the read come from one spare
group, the one nearest the registers that the change reads and loads, and
they are listed below. The mark's driver lies on the east side of the
center, about 600 um from that group, so a spare buffer of the group nearest
the driver carries the mark west, and the record's valid register keeps its
short net.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Cell
     - Inputs
     - Function
   * - BUF mark
     - input of ``rec_valid_q``
     - The mark, beside its driver
   * - NOR2 ``start_n``
     - inputs of ``restart_q`` and ``skip_q``
     - Low at the start edge
   * - NOR2 ``hold_n``
     - mark, the flag
     - Low where the location is marked or the flag set
   * - INV, NAND2, INV
     - ``hold_n``, ``start_n``
     - Next state (mark or flag) and ``start_n``
   * - Scan flip-flop ``region_fail_q``
     - next state, core reset, scan input and enable
     - The flag, cleared by a core reset
   * - NAND2 ``status_read_n``
     - ``execute_q``, STATUS decode
     - Low at the access edge of a STATUS read
   * - MUX2 bit 9
     - select ``status_read_n``, flag, release 1.0 input
     - Input of read data bit 9

The flag's flip-flop is stitched into the ``clk_core`` chain link that it
lengthens least. It takes the scan input and scan enable of the link's
second flip-flop, which then shifts from the flag, so one chain is one
flip-flop longer and the block stays full scan. The flag's faults are then
controlled and observed through the chain like those of every other
flip-flop. The project runs no ATPG, so no fault coverage figure is given
for either release. The reset leaf and the scan
enable are chosen among nets that can take one more load under the
library's fanout limit of 8.

12.2 ECO 2, register handshake after a core reset
-------------------------------------------------

ECO 2 gives releases 1.0 to 3.1 the order of section 16.10: after a core
reset the core takes no register request until the hclk side has confirmed
that it has seen the reset and holds no request, so a transfer answered
ERROR never runs. Its RTL change is release 4.0's, in ``rfc_ahb``,
``rfc_cdc_bridge`` and the top level, and nothing else changes. The AHB-reset
direction of section 16.10 needs two ``clk_core`` periods under 31 ns, which
leaves 16.0 ns at 7.50 ns before the clock insertion and the wires of the
two crossings take their share.

The change is a metal-only ECO on the final database of each release, that
of release 1.1 after ECO 1. One script makes all five: it finds every
register by the RTL name of its output net and every other net by query,
and takes free cells from three spare groups. The AHB side's reset
synchronizer goes into the group nearest the middle of the slave's request
and online copy registers that still holds two flip-flops, a MUX2 and an
inverter, the flag into the nearest group with a flip-flop and a NOR2, and
the core's copy of the flag into the group nearest the online register. The
two stages of a synchronizer share a group. The cells are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Cell
     - Inputs
     - Function
   * - INV
     - the group's tie
     - High level for the first stage
   * - Scan flip-flops ``u_ahb.u_core_reset_sync.stage1_q``, ``stage2_q``
     - high level, raw core reset, an ``hclk`` leaf
     - Reset synchronizer of ``rst_core_n`` on ``hclk``
   * - MUX2 bypass
     - second stage, raw core reset, ``test_mode``
     - Reset of the flag, ``rst_core_n`` in test mode
   * - NOR2
     - slave's online copy, request
     - Next state of the flag
   * - Scan flip-flop ``u_ahb.offline_ack_q``
     - NOR2, the bypass, an ``hclk`` leaf
     - Offline acknowledge flag
   * - Scan flip-flops ``u_cdc.u_offline_ack_sync.stage1_q``, ``stage2_q``
     - flag, a core reset leaf
     - The core's copy of the flag, reset low
   * - MUX2 online
     - select the copy, ``u_cdc.online_q``, its old next state
     - Next state of ``online_q``: the old one once the copy reads high,
       held before

The spare flip-flops hang on the ungated ``clk_core`` tree. The three on
``hclk`` have their clock pin moved to the ``hclk`` tree. Both stages of a
synchronizer go to one clock leaf, the one nearest the first stage that can
take them under the library's fanout limit of 8, and where no leaf can, each
stage goes to the nearest leaf that can take one more load, and sign-off's
hold check covers the skew between them. The raw core reset and ``test_mode``
are taken from the buffer trees behind their ports, at the net nearest the
cell that can take the loads. The raw core reset then comes from the input of
the core's reset synchronizer, and ``test_mode`` from its port net, because an
inverter follows the port. The scan enable comes from the nearest net that
drives the scan enable of a functional scan flip-flop. The three ``hclk``
flip-flops join chain 15, the ``hclk`` chain, in the link that they lengthen
least, in the order of the synchronizer, and the two ``clk_core`` flip-flops
join a ``clk_core`` chain in the same way, so chain 15 gains three flip-flops,
one other chain two, and the block stays full scan. Every touched net is
routed again, with incremental global routing and detailed routing. The
places, nets and figures of each release are given in the integration notes,
section 11.2.

13 Derivative: compact outline (release 2.0)
=============================================

Release 2.0 carries the function of release 1.1 on a smaller die, laid out
afresh from the netlist. The block is priced per test site, so its die area
is its cost. Ports, pin sides, clocks, modes, port budgets, macros, scan,
the grid's layers and taps, fill, the spare-cell rule and every limit of
section 11 are those of release 1.0, and only the outline and the floorplan
that follows from it change. Releases 1.0 and 1.1 stay as they are.

13.1 Sources
------------

The sources are those of release 1.1: the release 1.0 RTL, model and
testbench with ECO 1's patches applied to a copy, with ``LANES = 4``,
synthesized afresh by the release's synthesis script. The region fail flag
of section 12.1 is then ordinary logic on a scan chain, and every spare group
starts unused. No other RTL change is made.

13.2 Outline
------------

The outline is derived from the derivative's own first synthesis, as listed
below, at a starting utilization of 64% in place of 56%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after synthesis (31,733 cells)
     - 521,400
   * - Scan flip-flops (5,749 at 14.5 um2 more each)
     - 83,361
   * - SRAMs
     - 1,430,642
   * - Total
     - 2,035,403
   * - Core at 64%
     - 3,180,317

At 3:2 with the 20 um ring margin this gives a die of 2,235 by 1,490 um
(3,330,150 um2, 12.2% below release 1.0) around a core of 2,195 by
1,450 um. That outline placed at 66.3% utilization, routed with no router
violation and met timing with 1.49 ns to spare after routing (run 017), so a
smaller one was tried. Its height is set by channels A and B at about the
least that holds channel B's 267 capture pins on two layers (158 um macro to
macro, at about 1 um a pin on each layer and 12 um of margin at each end),
and its width by 3:2. It placed at 69.3%, routed with no router violation
and met timing with 0.78 ns to spare on the flow's nominal wires (run 018),
and 0.31 ns at sign-off, which reads the slow corner at 1.12 times the
nominal capacitance (run 020). It is the outline of release 2.0:

* die 2,185 by 1,457 um (3,183,545 um2, 3:2 with the long side horizontal,
  16.0% below release 1.0);
* core 2,145 by 1,417 um (3,039,465 um2) inside the 20 um ring margin;
* starting utilization 67.0%.

A smaller die again would need channels below the height that holds their
capture pins, or a center narrower than 3:2 allows at this height.

13.3 Floorplan
--------------

The two macro columns of five rows and their channels stay, since the macros
are 784.48 um wide and set the width of both columns and of every channel.
The center and the height of channels A and B shrink. All widths and heights
below are macro to macro, and a 20 um keep-out stands at each side of each
column and 10 um above and below each macro.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Release 1.0 (um)
     - Release 2.0 (um)
   * - Center width (between keep-outs)
     - 775.5 (735.5)
     - 575.4 (535.4)
   * - Channel A height
     - 224.5
     - 156.4
   * - Channel B height
     - 228.2
     - 160.2
   * - Channel C height
     - 118.6
     - 118.6
   * - Rows 1 and 2, back to back
     - 16.6
     - 20.3
   * - Center at row 4
     - 775.7
     - 943.2

Bank 8 moves from beside the center to the west core edge of row 4. The
367.8 um that it leaves open the north end of the center under the north
pins, where the register file, the AHB slave and
the crossing stay beside their pins. The March controller stays in the
center, and the center is not widened. Bank 8 keeps its orientation, and
its pins face channel C. The read registers of every SRAM stay in a 40 um
strip along its pin edge.

The center holds the lanes, so the placement density of the flow is 0.62 in
place of 0.55. At 0.55 the lanes' densest rows would spill into the channel
mouths (review row D4).

Two places carry the most routing. Over the center between the mouths of
channels A and B, the gather's buses climb on Metal2 and Metal4 to the
lanes, and about 1,490 nets cross the center's worst horizontal cut, about
104% of its derated vertical tracks (99% in release 1.0). At the west die
edge beside bank 6, the 20 um between the edge and the macro is the only
vertical path west of the center. About 90 nets climb it there, among them
the capture pins of bank 6 whose registers were placed north of the bank in
channel C, so its tightest gcell reaches 131% of what detailed routing can
fill (104% in release 1.0, in the center). Every overflowed edge still has
free tracks, and the router finishes with no violation (run 018).

13.4 Pins
---------

The pins keep their edges, groups and layers, and each group keeps its
place at its channel mouth with 12 um of margin at each end. The counts per
mouth and layer are listed below.

.. list-table::
   :header-rows: 1

   * - Edge and stretch
     - Ports
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - West, channel A (y 226 to 359 um)
     - ``cap_fail`` of banks 0 to 3
     -
     - 128
     -
     - 128
   * - West, channel B (y 785 to 922 um)
     - ``cap_fail`` of banks 4 to 7, ``cap_valid``, ``cap_ready``,
       ``cap_addr``
     -
     - 134
     -
     - 133
   * - West, channel C (y 1,138 to 1,231 um)
     - ``cap_fail`` of bank 8
     -
     - 16
     -
     - 16
   * - East, channel B (y 834 to 873 um)
     - verdict port
     -
     - 11
     -
     - 10
   * - North (x 470 to 1,347 um)
     - test, clocks and resets, AHB-Lite
     - 63
     -
     - 65
     -

The north stretch runs from 30 um east of bank 8 to 30 um west of the log
SRAM, so moving bank 8 widens it from 716 um (release 1.0) to 883 um.

13.5 Power
----------

The grid is that of section 10. Each rail has five taps on the TopMetal2
ring, at the centers of ten equal slots along the ring's north and south
sides, interleaved as in release 1.0. The taps follow from the outline as
listed below.

.. list-table::
   :header-rows: 1

   * - Rail
     - North side (y 1,450.40 um for VDD, 1,443.40 um for VSS)
     - South side (y 8.68 um for VDD, 15.68 um for VSS)
   * - VDD
     - x 112.54, 983.60, 1,854.65 um
     - x 548.07, 1,419.13 um
   * - VSS
     - x 767.93, 1,633.39 um
     - x 335.21, 1,200.66, 2,066.12 um

13.6 Spares, scan and floorplan check
-------------------------------------

Spare groups are placed as in section 10 on a checkerboard of 180 um, from
the new outline. A site that falls on a macro or its keep-out is moved 12 um
beyond the macro's nearer edge, because the keep-out holds no rows. Release
2.0 has 67 groups. Scan has 16 chains stitched by location, 5,749
flip-flops in release 2.0.

The floorplan check holds the placed design to the utilization range of the
variant, 63% to 73% (four points below to six above the starting
utilization, as for release 1.0), and to every other target of release 1.0.

13.7 Settings by variant
------------------------

The outline, bank 8's place in row 4, the height of channel C, the
placement density and the floorplan check's utilization range are settings
of the flow variant ``compact``, with the values of release 1.0 as defaults.
The scripts are shared and find every object by query, so releases 1.0 and
1.1 rebuild byte for byte. The derivative was asked for at a die area of at
most 3,337,000 um2 (12% below release 1.0). Its sign-off configuration holds
the outline taken, 3,183,545 um2, as a goal, so that no other outline passes
with the pin and tap positions of sections 13.4 and 13.5.

14 Speed grade: 133 MHz (release 3.0)
======================================

Release 3.0 is a speed grade of release 2.0. It carries the function of
release 1.1 on the compact outline of section 13 with ``clk_core`` at
7.50 ns (133 MHz) at the slow corner (1.08 V, 125 C) in place of 8.70 ns.
The sources are those of section 13.1, synthesized and laid out at the new
period. Releases 1.0, 1.1 and 2.0 stay as they are. The figures below that
are read from the release databases of releases 1.0, 2.0 and 3.0 were
measured in run 035, which times one corner in each session, on the sign-off
corner's parasitics unless the flow's extraction is named.

14.1 Grade and what stays
-------------------------

Every port behaves as in release 1.1, cycle by cycle. A verdict leaves 5
cycles after its read request, a region takes 519 cycles, ``vd_start`` is
sampled in its cycle, and the ready, busy and reset rules of sections 5 and
7 are unchanged. The timing modes of the grade are listed below, with the
case analysis of section 7.1.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``hclk``
   * - ``func``
     - 7.50 ns
     - 20.0 ns
   * - ``mbist``
     - 7.50 ns
     - 20.0 ns
   * - ``shift``
     - 40.0 ns
     - 40.0 ns

The uncertainties (260 ps for setup and 50 ps for hold on ``clk_core``,
600 ps and 50 ps on ``hclk``), the 5% on-chip variation, the port budgets
in ns, the 1.6% drop limit, the 16 scan chains, the 200 um spare rule, fill,
the grid and the taps are those of release 2.0. The clock-domain crossings
keep their bound of the faster period, which becomes 7.50 ns. The testbench
runs unchanged with ``+period_ns=7.50``, where the common period of the two
clocks is 60 ns (1.74 us at 8.70 ns). A region then takes
``519 x 7.50 ns = 3.89 us`` in place of 4.52 us.

14.2 SRAM read and input budgets
--------------------------------

The SRAM read sets the grade. In the routed release 1.0, on the flow's
extraction (run 035), the clock pin of the log SRAM is reached at 0.89 ns at
slow and its output changes at 7.71 ns, which is 6.82 ns of clock-to-output
with on-chip variation. The host data register that takes the read is
clocked at 1.60 ns and has 0.34 ns of setup. Logic and wire after the SRAM
output therefore get ``7.50 + 1.60 - 0.26 - 0.34 - 7.71 = 0.79`` ns at
7.50 ns, of which the release 1.0 path uses 0.57 ns, and -0.04 ns at 6.67 ns
(150 MHz). At 150 MHz the log read cannot be met with that lead of the SRAM
clock, and section 14.3 shows that no other lead meets both the reads and
the enables, which is why the grade is 133 MHz.

The checks of the SRAM Liberty files of the kit are listed below against
``A_CLK``, with their signs. Setup is given at slow and hold at fast, over
the whole range of data slews and for clock slews up to 0.11 ns at slow and
0.03 ns at fast, as at the SRAM clock pins of release 2.0. The BIST pins
have the same checks against ``A_BIST_CLK``, and the 512x32 macro has those
of the 512x64 macro except for data and mask.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - ``A_ADDR``
     - -0.83 to -0.07
     - -0.01 to +0.35
   * - ``A_DIN``, ``A_BM`` (512x64)
     - -0.97 to -0.31
     - +0.07 to +0.41
   * - ``A_DIN``, ``A_BM`` (512x32)
     - -0.82 to -0.22
     - +0.04 to +0.36
   * - ``A_MEN``
     - +0.23 to +0.97
     - -0.14 to +0.19
   * - ``A_WEN``
     - +0.22 to +0.97
     - -0.14 to +0.18
   * - ``A_REN``
     - -0.16 to +0.65
     - -0.12 to +0.20

Clock-to-output at slow is 6.27 to 6.73 ns, and 6.49 ns at the load of the
log read above. Address, data and mask may therefore arrive after the SRAM
clock edge, while the write and memory enables must arrive ahead of it.

An input path runs from its register's clock pin to the SRAM pin. With the
SRAM clock a lead ``L`` ahead of the registers (section 14.3) and 0.16 ns of
on-chip variation on the clock branches that the register and the SRAM do
not share (section 14.5), it gets ``7.50 - L - 0.26 - 0.16 - setup``. The
budgets at the lead's aim of 1.0 ns are listed below.

.. list-table::
   :header-rows: 1

   * - Pins
     - Register clock pin to SRAM pin (ns)
   * - ``A_ADDR``
     - 6.15 to 6.91
   * - ``A_DIN``, ``A_BM``
     - 6.30 to 7.05
   * - ``A_MEN``, ``A_WEN``
     - 5.11 to 5.86
   * - ``A_REN``
     - 5.43 to 6.24

The longest enable path of release 2.0 takes 4.76 ns. Its longest address
path, from the capture valid register north of the center to bank 3, takes
7.71 ns over about 2 mm of wire, and its longest mask path, from the bank
write enable register to bank 3, 7.08 ns (run 035). Timed at 7.50 ns
on the layout and sign-off parasitics of run 021, the paths from these two
registers to the SRAMs miss by 0.887 ns and 0.136 ns at worst (run 022).
Both are wire with little logic, so they are closed by buffering in the layout
of the grade and not by a shorter lead.

14.3 SRAM clock lead
--------------------

The SRAM clock pins are clocked ahead of the register tree's mean arrival,
so that the functional inputs meet hold at fast with few delay cells, and
the reads gain the same time. The BIST inputs have the same hold checks on
shorter paths, and a few hold buffers on them are expected (7 in release
3.0, run 035). The lead is counted at slow on the routed layout, from the
register tree's mean arrival to each SRAM clock pin. Releases 1.0 and 2.0
aim at 0.8 ns, and on the flow's extraction their routed leads lie between
0.88 and 1.00 ns and between 0.92 and 1.07 ns (run 035). The flow's own
clock report of release 2.0 gives 0.83 to 1.12 ns (run 028, beside release
3.0). Below, ``R`` and ``S`` are the clock arrivals of a register and of an
SRAM, ``t_cq + d`` is an input path from the register's clock pin to the
SRAM pin, and ``d + su`` is the wire, logic and register setup of a read
after the SRAM output. The three checks that bound the lead are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Check
     - Corner
     - Lead at slow (ns)
     - Set by
   * - Input hold
     - fast
     - at least 0.86
     - Data and mask pins on their shortest paths (0.18 ns)
   * - Read setup
     - slow
     - at least ``d + su - 0.27``
     - 0.64 to 1.05 for the reads of releases 1.0 and 2.0
   * - Enable setup
     - slow
     - at most 1.35
     - Longest enable path (4.76 ns) at the largest enable setup (0.97 ns)

An input meets hold when ``0.95 R + t_cq + d >= 1.05 S + 0.05 + hold``, so
the lead at fast must be at least ``hold + 0.05 + 0.05 (R + S) - (t_cq +
d)``. The shortest input paths of release 2.0 at fast take 0.18 to 0.20 ns.
Most are a clock-to-Q of 0.12 to 0.14 ns (``sg13g2_sdfrbpq_1``) and one
gate, for example from ``u_verdict.rec_count_q[8]`` to ``A_DIN[42]`` of the
log SRAM and from ``u_capture.wr_mask_q[262]`` to ``A_BM[6]`` of bank 4.
The shortest runs from ``u_verdict.rec_count_q[1]``, a ``sg13g2_sdfrbpq_2``,
straight to ``A_DIN[33]`` of the log SRAM (run 035). The register tree is
reached at 0.83 ns at fast and the SRAM clock pins at 0.39 to 0.60 ns (run
035), so the variation term is 0.06 to 0.07 ns.
Data and mask, with up to 0.39 ns of hold at those slews, then need
``0.39 + 0.05 + 0.07 - 0.18 = 0.33`` ns of lead at fast, the addresses
0.29 ns and the enables 0.14 ns.

The lead shrinks more than the tree from slow to fast. On release 2.0 the
register tree's mean arrival falls from 2.035 ns at slow to 0.834 ns at fast
(0.41 of it). An SRAM clock pin keeps 0.42 to 0.44 of its slow arrival on
branches of three or four buffer stages, and 0.49 to 0.54 on branches of one
or two stages, whose delay is mostly wire (run 035). A lead ``L`` at slow is
then ``0.43 L - 0.04`` ns at fast on the first kind, and 0.33 ns at fast
needs 0.86 ns at slow. A branch of one stage needs 1.10 ns. Banks 0 to 3, 5
and 7 of release 2.0 sit on branches of one or two stages with 0.24 to
0.27 ns of lead at fast, and 603 of the 969 hold buffers of that layout lie
on paths into them, against 8 for the other four SRAMs (run 035). The lower
bound is therefore 0.86 ns on branches of at least three stages.

A read meets setup when ``1.05 S + 6.82 + d + su <= 7.50 + 0.95 R -
0.26``, with the SRAM's clock-to-output of 6.82 ns including its variation.
With 0.15 ns of variation on the two branches (5% of about 2.0 and 1.0 ns),
a read gets ``L + 0.27`` ns for wire, logic and register setup. The log
read of release 1.0 (0.57 ns and 0.34 ns of setup) needs a lead of 0.64 ns,
the log read of release 2.0 (0.80 ns and 0.34 ns) 0.88 ns, and the worst
read of release 2.0, from bank 6 to its ``rd_q`` through two
``sg13g2_buf_1`` (0.87 ns and 0.45 ns), 1.05 ns (run 035).

An enable meets setup when ``1.05 R + t_cq + d + su <= 7.50 + 0.95 S -
0.26``. With 0.16 ns of variation the lead may be at most ``7.50 - 0.26 -
0.16 - su - (t_cq + d)``. The longest enable path of release 2.0 runs from
``u_sequencer.bank_wen_q[1]`` to ``A_WEN`` of bank 1 in 4.76 ns (run
035).
At the Liberty's largest enable setup of 0.97 ns the lead may be at most
``7.50 - 0.26 - 0.16 - 0.97 - 4.76 = 1.35`` ns, and 1.69 ns at the 0.63 ns
of setup at the slews of that path.

The lower edge is the larger of the hold and read bounds for the branch
kind. On branches of one or two stages the hold bound is about 1.0 to
1.10 ns, and the worst read of release 2.0 needs 1.05 ns, so the routed lead
at every SRAM clock pin should lie within 1.10 to 1.35 ns. The branch script
aims at 1.0 ns on the tree's estimate. In release 3.0 the register tree
arrives at 1.898 ns on that estimate, the branch reaches at most 0.94 to
1.06 ns on five of its six groups (runs 027 and 028 hold four of them), and
the routed leads are 0.899 to 1.267 ns (run 028). Banks 0 to 3, 5 and 7
then lie below the window, and their inputs' hold at fast is met by hold
buffers (427 in all). At the aim a read has 1.27 ns for wire, logic and
setup, hold at fast keeps 0.06 ns on the shortest paths, and the enable
bound lies 0.35 ns above, about two stages of a branch. At the window's
upper edge of 1.35 ns every input budget of section 14.2 falls by 0.35 ns,
to 4.76 ns for the enables, which the grade meets with 1.58 ns to spare.
Only the SRAM inputs gain from a shorter lead, and they are not the tight
side, since an address has at least 6.15 ns and an enable 5.11 ns from its
register's clock pin, against 1.27 ns for a read after a 6.82 ns access. At
6.67 ns (150 MHz) the log read of release 1.0 alone would need a lead of
1.47 ns, while the enable bound falls to 0.52 ns, so no lead meets both.

14.4 Port budgets
-----------------

The port budgets stay in ns, because the delays of the tester's compare
pipeline and result sequencer do not change with the grade. What each
budget leaves inside the block at 7.50 ns is listed below, with the slack
of the release 2.0 database timed at 7.50 ns on the sign-off corner's
parasitics (run 035).

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay (ns)
     - Left of the period (ns)
     - Left after uncertainty (ns)
     - Slack of release 2.0 at 7.50 ns, run 035 (ns)
   * - Capture inputs (``cap_valid``, ``cap_addr``, ``cap_fail``)
     - 3.5
     - 4.0
     - 3.74
     - +1.448
   * - ``vd_start``
     - 4.35
     - 3.15
     - 2.89
     - +0.317
   * - ``cap_ready``
     - 4.35
     - 3.15
     - 2.89
     - +0.471
   * - Verdict outputs
     - 4.35
     - 3.15
     - 2.89
     - +1.255
   * - AHB-Lite inputs and outputs (``hclk``)
     - 9.0
     - 11.0
     - 10.4
     - +9.525

Port delays count from the register tree's mean arrival, and on-chip
variation on the tree takes about 0.2 ns more from each ``clk_core`` port
path at the insertion delay of release 2.0. On the ``vd_start`` path the
reference register is late by 0.10 ns and the capturing register early by
0.10 ns (run 035). ``vd_start`` is sampled in its cycle (edge ``T`` of
section 5.1), so no register can be added on it. On release 2.0 it passes a
buffer and eight gates to the sequencer.

14.5 Clock tree
---------------

In release 2.0 the register tree reaches the 5,786 registers at 1.894 ns on
average at slow (1.810 to 2.016 ns) on the flow's extraction, and at
2.035 ns on the sign-off parasitics. A register sits behind seven to nine
buffers, nine for 2,430 of them, and 3,450 registers sit behind a clock gate
as well. The fourth level of the trunk holds three ``sg13g2_buf_2`` among
its eight buffers, and 2,167 registers have a size-2 buffer on their path
(run 035). The flow's own clock report, which section 14.8 compares with
release 3.0, gives a mean of 1.885 ns (run 028).

On-chip variation (5% late on the launch and 5% early on the capture)
applies to the part of the tree that two registers do not share, so a long
path loses about 10% of that unshared latency. At the insertion delay of
release 2.0 this is about 0.20 ns between registers that share only the
root, 2.7% of the 7.50 ns period, and about 0.15 ns between a register and
an SRAM. The grade builds the register tree from buffers of size 4 and up
(``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``), which takes the
size-2 buffers out of the trunk. In release 3.0 no register has a size-2
buffer on its path, a register sits behind 9 or 10 buffers, and the mean
arrival at slow on the sign-off corner's parasitics is 1.909 ns, against
2.035 ns for release 2.0 (run 035).

14.6 Power
----------

Dynamic power scales with the clock, and of the 91.9 mW of March in release
2.0 (run 021) only 0.05 mW is leakage (run 035). The peak workloads
at 7.50 ns were first estimated from run 020 by the ratio ``8.70 / 7.50``,
and then simulated and judged at 7.50 ns on the grade's routed layout (run
028), against the specification's drop limit of 1.6%. The figures rest on the
typical corner, as sign-off's power check does.

.. list-table::
   :header-rows: 1

   * - Workload
     - 8.70 ns, run 020 (mW, drop)
     - 7.50 ns, estimate (mW, drop)
     - 7.50 ns, run 028 (mW, drop)
   * - March on all ten SRAMs
     - 91.9, 0.803%
     - 107, 0.93%
     - 108.1, 0.949%
   * - Capture and classification
     - 21.4, 0.258%
     - 24.9, 0.30%
     - 25.6, 0.299%

March stays the peak workload.

14.7 Settings by variant
------------------------

The grade is flow variant ``fast``. Its settings differ from those of
release 2.0 as listed below, and every other setting of the compact outline
is shared. The defaults are those of releases 1.0, 1.1 and 2.0.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Release 3.0
   * - ``clk_core`` period in func, mbist and layout constraints
     - 8.70 ns
     - 7.50 ns
   * - Repair and report parasitics
     - nominal
     - 1.12 of the capacitance at slow, 0.88 at fast
   * - Setup margin of repair, ECO stage
     - 0, 0
     - 0.2 ns, 0.1 ns
   * - Slew and load margin of repair
     - none
     - 20%
   * - Register clock tree buffers
     - every size
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
   * - ``vd_start`` port buffer
     - none
     - ``sg13g2_buf_16`` at the pin, fixed
   * - SRAM clock lead aim, branch repeater
     - 0.8 ns, ``sg13g2_buf_8``
     - 1.0 ns, ``sg13g2_buf_16``
   * - SRAM clock branch stage count of each group
     - stepped by whole stages from the measured lead
     - the count with the least lead at or above the aim, from a trial of every count

Long-net buffering by wire length was tried and left out, because below
the kit's critical length it added 3,677 buffers and delay (run 024). The
grade's branch chains of size-16 buffers run 1 to 1.5 mm and are bound by
their wire, so a further stage makes a chain faster, not slower. Stepping
the count from the measured lead then ran down to one stage, with leads of
0.74 ns and 1,833 hold buffers (run 027). The grade therefore builds every
count from one stage up and takes the best for each group.

14.8 Measured figures
---------------------

The figures of the routed grade come from its recording run (run 028) and
are listed below against release 2.0. The figures of release 2.0 come from
its recording and release runs (runs 020 and 021), except those marked as
held only by the comparison in run 028.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 020 and 021)
     - Release 3.0 (run 028)
   * - ``clk_core`` period
     - 8.70 ns
     - 7.50 ns
   * - Setup, hold at sign-off
     - +0.313, +0.064 ns
     - +0.607, +0.080 ns
   * - Flow's setup against sign-off's
     - +0.830 against +0.313 ns
     - +0.553 against +0.607 ns
   * - Cell area without the SRAMs
     - 701,478 um2
     - 696,679 um2
   * - Hold buffers in the final netlist
     - 969 (run 028)
     - 427
   * - Routed wire
     - 5,245,260 um
     - 5,261,220 um
   * - Register tree mean arrival at slow, flow's extraction
     - 1.885 ns (run 028)
     - 1.834 ns
   * - Routed SRAM clock lead at slow
     - 0.834 to 1.116 ns (run 028)
     - 0.899 to 1.267 ns
   * - Peak power (March), static drop
     - 91.9 mW, 0.803%
     - 108.1 mW, 0.949%
   * - Density, DRC, LVS, antenna on the filled GDS
     - passed, clean
     - passed, clean

The grade's flow repairs at the sign-off corner's parasitics and to a
margin, so its setup figure lies within 0.06 ns of sign-off's, against
0.52 ns in release 2.0.

15 Power recovery at 133 MHz (release 3.1)
==========================================

Release 3.1 is release 3.0 with its power recovered. One capture ASIC
serves each test site, and the sites of a tester card share its supply and
cooling, so the power of a site is a cost like its area. Release 3.1 gates
the clock of every register group that holds its value for most cycles of a
workload, and leaves a bank's SRAM disabled for a capture word that would
write nothing into it. Both changes are made in the RTL as a patch applied
after ECO 1's, and the block is laid out afresh at 7.50 ns on the compact
outline.

15.1 Release and what stays
---------------------------

Release 3.1 carries the function of release 1.1 with ``LANES = 4``. Every
port behaves as in release 1.1, cycle by cycle. A verdict leaves 5 cycles
after its read request, a region takes 519 cycles, ``vd_start`` is sampled
in its cycle, and the ready, busy and reset rules of sections 5 and 7 are
unchanged. ``clk_core`` runs at 7.50 ns with the modes, uncertainties and
port budgets of sections 14.1 and 14.4. The compact outline of section 13
(die 2,185 by 1,457 um) and its ten taps, the 16 scan chains, the spare
cells, fill and every other limit of release 3.0 stay. Releases 1.0, 1.1,
2.0 and 3.0 keep their layouts byte for byte, and every ``make signoff``
compares them with the release digests.

The sources are those of release 3.0 with two more patches after ECO 1's.
The RTL patch adds the clock gates of section 15.4 and the SRAM rule of
section 15.5. The testbench patch adds the window figures and two runs
(section 15.8) and removes nothing.

15.2 Peak power windows
-----------------------

Releases 1.0 to 3.0 took the power of each workload as its average over
the whole bench run. That run also holds the host's set-up and read-out at
50 MHz, and the March run holds the host's reprogramming between programs,
so the average lies far below the draw at full rate (section 15.3). The
power of every release is therefore taken over windows of full-rate work:

* The capture window of ``+test=workload`` runs from the ``clk_core`` edge
  that takes the first of the 512 capture words to one period after the
  edge that samples the last verdict of that region. With four lanes it
  spans 1,031 periods.
* A March window of ``+test=march`` covers one program that runs
  operations, from the March controller's start to its end, so the host's
  reprogramming between programs lies outside it. The program of the
  highest power is the March window of the release.
* The dense capture window of ``+test=dense`` is marked like the capture
  window, over a region in which every location is captured once with one
  or two failing bits in each of the nine bank slices, so that every word
  writes every bank. Release 3.1 leaves a bank with an all-zero slice
  disabled (section 15.5), so its workload window no longer shows the
  capture power of a dense region (review row Q1).
* The idle window of ``+test=idle`` follows a set-up by register writes
  alone, with the configuration of the workload run, after which 4,000
  ``clk_core`` cycles pass with no capture word, start or AHB transfer. It
  runs from cycle 100 to cycle 3,999, after the crossing of the last write
  has settled.

The peak is defined once, as the largest of the two capture windows and the
March window. The windows are listed below at both periods, with the capture words
or March operations that each holds. Program 10 of the March run has no
elements and is left out.

.. list-table::
   :header-rows: 1

   * - Window
     - Words or operations
     - 8.70 ns, releases 1.0, 1.1 and 2.0 (ns)
     - 7.50 ns, releases 3.0 and 3.1 (ns)
   * - Capture
     - 512
     - 6,938.250 to 15,907.950
     - 6,033.750 to 13,766.250
   * - March program 1
     - 1,536
     - 17,239.050 to 30,654.450
     - 15,176.250 to 26,741.250
   * - March program 2
     - 6,144
     - 57,920.250 to 111,425.250
     - 50,253.750 to 96,378.750
   * - March program 3
     - 3,072
     - 122,143.650 to 148,922.250
     - 105,933.750 to 129,018.750
   * - March program 4
     - 2,048
     - 159,579.750 to 177,449.550
     - 138,356.250 to 153,761.250
   * - March program 5
     - 11,776
     - 189,481.650 to 291,985.050
     - 164,013.750 to 252,378.750
   * - March program 6
     - 11,776
     - 303,964.950 to 406,468.350
     - 262,593.750 to 350,958.750
   * - March program 7
     - 11,776
     - 418,439.550 to 520,942.950
     - 361,173.750 to 449,538.750
   * - March program 8
     - 11,776
     - 532,940.250 to 635,443.650
     - 459,753.750 to 548,118.750
   * - March program 9
     - 11,776
     - 647,440.950 to 749,944.350
     - 558,333.750 to 646,698.750
   * - Dense capture
     - 512
     - 6,416.250 to 15,385.950
     - 5,576.250 to 13,308.750
   * - Idle
     - cycles 100 to 3,999
     - 7,799.550 to 41,720.850
     - 6,776.250 to 36,018.750

``make power-workloads`` judges the windows of every release on its routed
layout. A probe bound into the testbench prints the times of the capture
and March windows from a run on the RTL, at the configuration's period and
the bench's seed. The netlist's run repeats these times exactly, because it
gives the same stimulus at the same seed and period. Sign-off's power check
then runs once for each window, with the window's times as its ``from_ns``
and ``to_ns``, and for the dense and idle runs with the ``FIGURE`` lines
that the run prints (``dense_from_ns``, ``dense_to_ns``, ``idle_from_ns``
and ``idle_to_ns``). Every March program is judged for
power, and the capture window, the March window and idle for power and for
static drop against 1.6%. The run fails unless every check passes and the
power window of the release's sign-off configuration is its peak window.
``+test=idle`` writes registers and reads none, so the testbench of release
3.1 gives the idle window of the earlier releases as well.

15.3 Power of every release by window
-------------------------------------

Every release was measured on its routed layout by sign-off's power check on
each window, at the typical corner, with the activity of the netlist's run
without cell delays, so glitch power is not counted. The SRAMs are priced
from their Liberty, which the check applies to the duty cycles of their
enables as if these were independent, so every figure in this section is an
estimate (review row Q2). Releases 1.0 to 3.0 are those of run 030 and
release 3.1 that of run 033. The power and static drop of the judged
windows are listed below.

.. list-table::
   :header-rows: 1

   * - Window
     - 1.0 and 1.1
     - 2.0
     - 3.0
     - 3.1
   * - March program 2 (peak)
     - 132.74 mW, 1.177%
     - 135.03 mW, 1.189%
     - 158.56 mW, 1.371%
     - 118.98 mW, 0.986%
   * - Capture window
     - 80.30 mW, 0.702%
     - 80.55 mW, 0.711%
     - 94.48 mW, 0.837%
     - 50.69 mW, 0.460%
   * - Dense capture window
     - 82.78 mW, 0.714%
     - 83.01 mW, 0.717%
     - 97.36 mW, 0.844%
     - 90.08 mW, 0.744%
   * - Idle
     - 17.96 mW, 0.216%
     - 17.99 mW, 0.230%
     - 21.87 mW, 0.269%
     - 5.99 mW, 0.114%
   * - Whole March run, as recorded before
     - 90.6 mW
     - 91.9 mW
     - 108.1 mW
     - not used

Program 2 (March C- on row stripes) is the highest March program and the
peak of every release. The other programs of releases 3.0 and 3.1 draw
112.93 and 96.61 mW (program 1), 145.26 and 116.20 mW (3), 113.58 and
97.21 mW (4), 147.07 and 113.75 mW (5), 138.73 and 110.94 mW (6), 138.69 and
110.89 mW (7), 138.81 and 111.02 mW (8), and 147.14 and 113.81 mW (9). The
energy of one region in the capture window is 730.6 nJ in release 3.0 and
391.9 nJ in release 3.1.

The power of each window of releases 3.0 and 3.1 splits by kind as listed
below, in mW.

.. list-table::
   :header-rows: 1

   * - Window
     - SRAM macros
     - Registers
     - Clock network
     - Combinational
   * - March window, 3.0
     - 84.57
     - 41.45
     - 13.49
     - 19.05
   * - March window, 3.1
     - 84.58
     - 20.99
     - 8.75
     - 4.66
   * - Capture, 3.0
     - 67.98
     - 15.82
     - 9.01
     - 1.67
   * - Capture, 3.1
     - 31.66
     - 9.88
     - 7.49
     - 1.66
   * - Idle, 3.0
     - 0.00
     - 13.62
     - 8.19
     - 0.05
   * - Idle, 3.1
     - 0.00
     - 2.04
     - 3.90
     - 0.04

Registers and macros keep their unit's name in the flat netlist, while
logic and buffers do not, so only registers and macros can be split by
unit. The register groups on which the levers act draw the power listed
below, in mW.

.. list-table::
   :header-rows: 1

   * - Registers
     - March, 3.0
     - March, 3.1
     - Capture, 3.0
     - Capture, 3.1
     - Idle, 3.0
     - Idle, 3.1
   * - Read registers of the banks (``g_bank[*].u_read``)
     - 15.31
     - 2.23
     - 6.72
     - 3.56
     - 6.49
     - 0.10
   * - Collars (``g_bank[*].u_collar``)
     - 15.54
     - 15.08
     - 0.07
     - 0.07
     - 0.00
     - 0.00
   * - Capture registers (``u_capture``)
     - 3.28
     - 0.05
     - 3.32
     - 1.76
     - 3.18
     - 0.01

In program 2 of release 3.0 the read registers, which only classification
uses, drew about as much as the collars that run the test, and the buffers
of the gather behind them another 14.61 mW, which fall to 3.17 mW in
release 3.1. The saving of each lever is given by runs 031 and 033: the
RTL's gates and SRAM rule alone take the peak to 119.46 mW, the capture
window to 50.66 mW and idle to 5.99 mW, and the flow's levers take a
further 0.5 mW off the peak and nothing measurable at idle.

15.4 Clock gates
----------------

Every clock gate is an ``sg13g2_slgcp_1`` behind ``rfc_clock_gate``, with
its test enable on ``test_mode``, so scan shift and the 16 chains do not
change. Every enable also holds its gate open while the core reset is
asserted (``in_reset``), as in release 1.0. Release 3.1 has 19 gates, the
five of release 1.0 and fourteen new ones. They are listed below with the
registers behind each, the enable without its reset term and the edges that
the enable must cover. The register counts are those of the synthesized
netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 28

   * - Gate
     - Registers
     - Enable
     - Covers
   * - ``u_gate_repair``
     - Repair table, 832
     - ``table_we``
     - Every repair table write
   * - ``u_gate_select``
     - Selects, 272
     - ``select_write``
     - Every select write
   * - ``u_gate_program``
     - BIST program, 94
     - ``program_write``
     - Every program write
   * - ``u_gate_lane``
     - Lanes, 556
     - ``lane_enable_q``
     - Classification busy
   * - ``u_gate_collar``
     - Collars, 1,696
     - ``bist_active_q``
     - BIST busy
   * - ``u_capture.u_gate_word``
     - ``wr_mask_q`` and ``wr_addr_q``, 553
     - ``cap_valid & cap_ready``
     - The edge that accepts a word
   * - ``g_bank[b].u_read.u_gate_read``, nine
     - ``rd_q``, ``row_q``, ``dq_q`` and ``clr_q``, 133 each (67 in bank 8)
     - ``dout_valid_q | rd_valid_q``
     - E1 and E2 of every read, the last read's E2 included
   * - ``u_sequencer.u_gate_access``
     - ``bank_men_q``, ``bank_wen_q``, ``bank_ren_q``, ``bank_addr_q``,
       ``read_valid_q``, ``read_addr_q`` and ``read_last_q``, 119
     - Owner is CLEAR or CLASSIFY
     - Every edge of a clear or a classification, the edge that ends its
       last access included
   * - ``u_verdict.u_gate_verdict``
     - Tag pipeline, ``vd_*`` port registers and ``rec_*``, 104
     - ``rd_valid | (|valid_q) | vd_valid``
     - A tag entering and in flight, and the edge after the last verdict,
       at which ``vd_valid``, ``vd_last`` and ``rec_valid_q`` fall
   * - ``u_log.u_gate_log``
     - ``write_addr_q``, ``count_q``, ``read_index_q``, ``read_upper_q``
       and ``host_data_q``, 61
     - ``restart_q | zero_q | write | host_read | read_capture_q``
     - A restart, a count set to 0, every record write, every host read and
       its data capture
   * - ``u_regs.u_gate_access``
     - ``decode_q``, ``table_index_q``, ``read_data_q`` and ``error_q``, 62
     - ``access_start | execute_q | (state_q != ACCESS_IDLE)``
     - The take of an access, its access edge and the log read states

Each bank carries its read valid in two ungated flip-flops. ``dout_valid_q``
loads the bank's read enable at E0, the edge at which the macro samples it,
and ``rd_valid_q`` follows at E1, so the gate opens for the edges that load
``rd_q`` (E1) and ``clr_q`` (E2).

Registers that change in the same cycle as a port event stay on the ungated
clock (review row P1). These hold busy, ``cap_ready``, ``vd_ready``, the
start, and the log's overrun and restart. In the sequencer ``owner_q``,
``valid_q``, ``ready_q``, ``lane_enable_q`` and ``step_q`` stay ungated, so
``vd_start`` is sampled at ``T``. In the log ``restart_q``, ``skip_q``,
``zero_q``, ``held_q``, ``overrun_q``, ``logging_q``, ``read_q`` and
``read_capture_q`` stay ungated, and in capture ``wr_valid_q``, which alone
qualifies the write in the cycle after the accept. No enable depends on
``vd_start``.

The enable of ``u_capture.u_gate_word`` comes from the input port
``cap_valid``. Its path ends at the gate's enable pin, whose clock arrives
ahead of the registers' clock by the delay of the gate and of the tree
behind it. The capture input budget of section 14.4 (3.5 ns of input
delay, 4.0 ns left at 7.50 ns) must therefore be met at the gate's enable
pin as well as at the registers, and sign-off's port-budget slack on
``cap_valid`` verifies it.

Synthesis of release 3.1 gives 5,767 registers, the 5,749 of release 3.0
and the 18 read-valid flip-flops. Of these, 5,480 sit behind a gate,
against 3,450 in release 3.0, and 287 are ungated, 97 of them on ``hclk``.

15.5 SRAM access rules
----------------------

Capture accumulates (section 2.2), so a bank whose slice of the capture
word is all zero gains nothing from the write. Such a bank is not enabled.
For a capture write its memory and write enables come from ``wr_valid_q``
and the OR of its slice of ``wr_mask_q``. The address multiplexer still
selects the capture address on ``wr_valid_q`` alone, so the address paths
of release 3.0 do not change. In the workload run the capture writes fall
from 512 per bank to 108 to 168, and in the dense run, where every word
holds a fail in every bank slice, they stay at 512 (section 15.2).

No read enable is raised in a write cycle, and no read is issued whose data
nothing uses. Both rules already held in release 3.0, where a probe saw no
such cycle in its 12 bench runs, and they are unchanged.

15.6 Clock tree for the gated design
------------------------------------

The clock tree is built again for the gated design and judged by its own
figures: the power of the clock network in each window (sign-off's
``clock_power_mw``, section 15.3), its insertion delay and its levels, and
not by buffer sizes alone. Each gate is placed beside the registers that it
drives, at their centroid, so that the ungated trunk ends at the gate and
the gated branch stays short. The SRAM clock lead aims inside the window of
section 14.3 (1.10 to 1.35 ns, routed, at slow) at every SRAM clock pin,
because every pin below the window costs hold buffers on its inputs. The
figures of the tree are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 028)
     - Release 3.1
   * - Register tree mean arrival at slow, sign-off
     - 1.909 ns
     - 1.929 ns
   * - Buffer levels from ``clk_core`` to an ungated register
     - 10
     - 12, two of them the register tree's delay buffers
   * - Clock network power, March window and idle
     - 13.49 and 8.19 mW
     - 8.75 and 3.90 mW
   * - Largest distance of a gate from the centroid of its registers, after the tree
     - 126.6 um (``u_gate_collar``)
     - 344.6 um (``u_capture.u_gate_word``)
   * - Routed SRAM clock lead at slow
     - 0.899 to 1.267 ns
     - 1.151 to 1.447 ns
   * - SRAM clock pins inside 1.10 to 1.35 ns
     - 4 of 10
     - 8 of 10, banks 1 and 3 above it
   * - Hold buffers in the final netlist
     - 427
     - 300

Release 3.0's figures are those of runs 028 and 032, and release 3.1's
those of run 033. The capture gate drives 553 registers spread along the
whole west edge, so no place lies near all of them, and its tree of 108
buffers takes the spread. Banks 1 and 3 lead by 0.097 ns more than the
window allows, because the placement estimate reads their two-stage chains
0.17 ns slower than they route. Sign-off's setup into their enables is met,
and the miss stands in ``signoff/pending``.

15.7 Targets
------------

Release 3.1 is compared with release 3.0 on the same windows, testbench and
corner at 7.50 ns, and the figures of release 3.0 are those of section 15.3.
The targets are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Peak, sign-off goal ``power_mw``
     - At least 10% lower, at most 142.70 mW (90% of 158.56 mW)
   * - March window
     - At least 15% lower, at most 134.78 mW (85% of 158.56 mW, program 2)
   * - Idle
     - At least 50% lower
   * - Capture window
     - Lower than 94.48 mW
   * - Setup and hold at sign-off
     - Met in every mode at 7.50 ns
   * - Flow's setup against sign-off's
     - Within about 0.1 ns

Every other limit is that of release 3.0: the outline and die area
(3,183,545 um2), the port budgets, the static drop of 1.6% in each judged
window, spares, fill, the 16 chains and the limits of section 11. The saving
of each lever in each window and the energy of one region are recorded for
both releases. A target that three different, well-founded attempts miss
stays in ``signoff/pending`` with its best figure and cause, and the release
goes on.

15.8 Verification
-----------------

The locked testbench, with ECO 1's patch, runs unchanged with
``+period_ns=7.50`` on the RTL and the netlists of release 3.1, and each
netlist is proven equal to its own RTL. The testbench patch of release 3.1
adds the following:

* ``FIGURE capture_from_ns`` and ``FIGURE capture_to_ns`` in
  ``+test=workload``, which give its window, and the run fails unless the
  last verdict is sampled where the monitor ends the region;
* ``+test=idle``, which sets the block up by register writes and checks for
  4,000 cycles that ``cap_ready``, ``vd_ready`` and ``ahb_hreadyout`` stay
  high and ``vd_valid`` low, and prints ``FIGURE idle_from_ns`` and
  ``FIGURE idle_to_ns``;
* ``+test=edges``, with port cases for the cycles around the first and last
  work of each gated group: ``vd_valid`` and ``vd_last`` low for 60 cycles
  after the last verdict of a port start and of a host start, ``vd_start``
  at ``T+520`` and START while the log is held and a restart after the
  release, capture words with all-zero bank slices over earlier fails at the
  same locations, a capture word and ``vd_start`` in the first cycle of
  ``vd_ready``, and each reset alone in mid-traffic followed by an access in
  the first cycle after it.

* ``+test=dense``, which captures every location once at full rate with a
  fail in every bank slice, checks every verdict and record, and prints
  ``FIGURE dense_from_ns`` and ``FIGURE dense_to_ns``.

The sign-off command takes at most twelve runs, so ``+test=idle`` runs
after ``+test=collisions``, ``+test=edges`` after ``+test=resets`` and
``+test=dense`` after ``+test=registers``, each through ``+then=`` from a
reset of both domains. The power check runs ``+test=idle`` and
``+test=dense`` alone.

Mutants are drawn on the patched RTL, and 29 of the 30 mutants and 17 of
the 20 control mutants are caught. A mutant that holds a gate open
changes no output, and the sign-off command sets it aside when its proof
shows that. The survivors and the mutants set aside are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - 26
     - ``read_addr_q`` never reset, on the sequencer's gated clock
     - Survives. It is equivalent, because ``read_addr_q`` is used only
       where ``read_valid_q`` qualifies it, but the proof did not finish
   * - 103
     - ``wr_valid_q`` never reset
     - Survives, as in release 3.0
   * - 90
     - In the clock-domain bridge
     - Survives, as in release 3.0
   * - 108
     - In the AHB slave
     - Survives, as in release 3.0
   * - 16
     - In the capture gate's reset term
     - Set aside by the proof
   * - 110
     - The capture gate held open
     - Set aside by the proof (review row P5)

Two more mutants of the new logic would pass every run if drawn (review row
Q4): the OR of the verdict tags dropped from the verdict gate's enable,
whose other two terms already cover every edge from ``T+2`` to ``T+519``,
and a bank's slice OR stuck at 1, which only undoes the SRAM rule. Neither
changes a port. Coverage reaches 99.57% of lines and 99.14% of branches,
and the mutant figures are those of the recording run (run 033).

15.9 Settings by variant
------------------------

Release 3.1 is flow variant ``lowpower``. The settings that may differ from
those of release 3.0 are listed below, and every other setting is that of
section 14.7. Its sign-off configuration, ``barbel_rfc-lowpower``, holds
goals on the ``clk_core`` period (at most 7.50 ns), the die area
(3,183,545 um2) and ``power_mw`` on its peak window (at most 142.70 mW).

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 3.0
     - Release 3.1
   * - Sources
     - Section 13.1, synthesized at 7.50 ns
     - Release 3.0's, with the power recovery patches after ECO 1's
   * - Power window of the sign-off configuration
     - March program 2, 50,253.750 to 96,378.750 ns
     - The same, which is also release 3.1's peak
   * - Bank 6's mask registers (``PLACE_MASK_BANKS``)
     - where global placement puts them
     - moved below the bank's read strip (6)
   * - Clock gate placement (``CLOCK_GATE_PLACE``)
     - by global placement and the tree builder
     - at the centroid of each gate's registers (1)
   * - Register tree delay (``SRAM_CLOCK_TREE_DELAY``)
     - none
     - two ``sg13g2_buf_8`` between the port and the tree, 0.18 ns at slow
   * - SRAM clock branch (``SRAM_CLOCK_CHAIN_AT_ROOT``, ``SRAM_CLOCK_LEAD``)
     - one root buffer for every chain, 1.0 ns aim, ``sg13g2_buf_16``
     - each chain's first buffer at the root, at least two stages, 1.1 ns aim, ``sg13g2_buf_16``
   * - Power recovery (``POWER_RECOVERY``)
     - off
     - downsizing of every path with setup slack on the global routes (100)

15.10 Measured figures
----------------------

The figures of release 3.1 come from its recording sign-off run (run 033)
and are listed below against release 3.0 (runs 028 and 030). The power of
every window stands in section 15.3 and the clock tree in section 15.6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - ``clk_core`` period
     - 7.50 ns
     - 7.50 ns
   * - Setup, hold at sign-off
     - +0.607, +0.080 ns
     - +0.152, +0.085 ns
   * - Flow's setup against sign-off's
     - +0.553 against +0.607 ns
     - +0.124 against +0.152 ns
   * - Peak, March program 2 (estimate)
     - 158.56 mW
     - 118.98 mW, 25.0% lower (target at least 10%)
   * - March window (estimate)
     - 158.56 mW
     - 118.98 mW, 25.0% lower (target at least 15%)
   * - Capture window (estimate)
     - 94.48 mW
     - 50.69 mW, 46.3% lower (target lower)
   * - Idle (estimate)
     - 21.87 mW
     - 5.99 mW, 72.6% lower (target at least 50%)
   * - Static drop, March, capture, dense, idle
     - 1.371, 0.837, 0.844, 0.269%
     - 0.986, 0.460, 0.744, 0.114%
   * - Energy of one region (capture window)
     - 730.6 nJ
     - 391.9 nJ
   * - Registers behind a clock gate
     - 3,450 of 5,749
     - 5,480 of 5,767
   * - Hold buffers in the final netlist
     - 427
     - 300
   * - Cells after synthesis, cell area without the SRAMs
     - 31,815, 696,679 um2
     - 32,052, 703,256 um2
   * - Global-route overflow
     - 16,899 tracks, tightest 135% at the west edge
     - 15,418 tracks, tightest 113% in the center
   * - Density, DRC, LVS, antenna on the filled GDS
     - passed, clean
     - passed, clean

Every target of section 15.7 is met. Two figures of the flow stand in
``signoff/pending``: the global route starts detailed routing with overflow
(section 15.6 and run 032 give the cause, vertical traffic through the
center that no floorplan change within the outline removed), and two SRAM
clock pins lead by 0.097 ns more than the window of section 14.3.

16 Derivative with deeper memories (release 4.0)
================================================

Release 4.0 holds a region of 1,024 burst locations, twice the region of
every earlier release, so the host loads and reads out a region half as
often. The function is that of release 3.1 (release 1.1's classification
with ``STATUS.REGION_FAIL``, four lanes, the clock gates and SRAM access
rules of section 15) at ``clk_core`` of 8.70 ns, laid out afresh on an
outline of its own, with the register handshake after a core reset of
section 16.10. Releases 1.0 to 3.1 keep their layouts byte for byte.

16.1 Macros, region and busy period
-----------------------------------

The bitmap and the log use the kit's 1,024-word macros, listed below. Bank
``b`` stores the same row bytes as in section 2, and all ten macros share
one 10-bit address.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Banks 0 to 7, log
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 9
     - 784.48 x 336.46
   * - Bank 8
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 1
     - 416.64 x 336.46

A location has 10 bits. A classification issues 1,024 reads in consecutive
cycles, location ``a`` leaves the verdict port after edge ``T+7+a``, the
last log write is at ``T+1031`` and the block is busy until then, so a
region takes 1,031 cycles against the bound of ``4096 / LANES + 8`` =
1,032. A clear writes 1,024 locations in 1,024 cycles, and the log holds
1,024 records, a whole region. Every difference at the ports and registers
is listed in the interface document, section 9.

The RTL patch of release 4.0 applies after ECO 1's and release 3.1's. Its
changes are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change and reason
   * - Package
     - ``LOCATIONS`` 1,024 and ``ADDR_BITS`` 10, from which the clear
       length, the region end, the March addresses, the collars' address
       compare and capture, the log pointer and the 11-bit ``LOG_COUNT``
       follow. The log window moves to 0x2000 (``INDEX_BITS`` 12), so
       0x1000 to 0x1FFC no longer decodes. ``MAX_COLUMN_BITS`` is 10, and
       the ID is 0x5246_4401
   * - SRAM wrappers
     - ``rfc_sram_1024x64`` and ``rfc_sram_1024x32`` replace the 512-word
       wrappers under the same instance names, so that constraints and flow
       scripts find them
   * - Top, capture, verdict
     - ``cap_addr``, ``vd_addr``, the capture address register, the tag
       pipeline and the record location widen to 10 bits
   * - Repair
     - ``ROW`` and ``COLUMN`` are stored, read and compared in bits 9:0, and
       the column mask covers 10 bits for ``COLUMN_BITS`` of 10
   * - Registers
     - ``BIST_RESULTm`` returns the first failing address in bits 9:0 in
       place of a fixed 9-bit field
   * - Sequencer
     - The region's step counter is sized from the read count, so that a
       count sized for 512 locations cannot cut a region short

None of the 19 clock-gate enables depends on a count sized for 512
locations. Each follows the owner state, a valid pipeline or a single
event, so the gates cover every cycle to ``T+1031`` unchanged. Synthesis
gives 32,669 cells (3.1: 32,062), 5,899 flip-flops (5,767) and 536,448 um2
of standard cells (525,039 um2). The 132 added flip-flops are the wider
repair fields (66), collars (40), sequencer (10), verdict (7), log (3), AHB
(2), March controller (2), capture (1) and crossing (1).

16.2 Clock and SRAM budgets
---------------------------

``clk_core`` runs at 8.70 ns at slow (1.08 V, 125 C) with the uncertainties
of section 9, 5% on-chip variation, the port budgets in ns and 40 ns scan
shift. The setup and hold tables of the 1024x64 macro equal those of the
512x64 macro in section 14.2 to within 0.004 ns. Its clock-to-output at slow
is 7.16 to 7.58 ns over the table and 7.35 ns at the log's load, 7.71 ns
with the 5% late derate, against 6.82 ns for the 512x64 log of release 1.0
on the same basis (section 14.2), so a read loses 0.89 ns to the deeper
macro.

Every SRAM output goes first into a register beside its macro: the banks'
read registers, the collars' compare registers and, behind two gates, the
log's host data register. The worst setup path of every functional pin group
of every SRAM was listed from the first placement (``make sram-paths``, run
036) before the floorplan was fixed, as delay from the launching clock pin
and slack with ideal clocks. The worst of each kind in the placement of the
release (run 039) is listed below. The BIST pins and the hold paths are not
in the list. Sign-off covers them.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 11 37

   * - Path
     - Delay (ns)
     - Slack (ns)
     - Wire (um)
     - Logic
   * - Bank DOUT to read or compare register
     - 7.66 to 8.13
     - -0.091 to +0.44
     - 57 to 778
     - none, one buffer, or two inverters at bank 0
   * - Log DOUT to ``u_log.host_data_q``
     - 8.27
     - -0.198
     - 369
     - ``a22oi``, ``o21ai``
   * - Bank write enable to bank 7's ``A_DIN``
     - 5.54
     - +3.539
     - 1,113
     - 17 inverters of placement repair
   * - Capture valid to bank 3's ``A_ADDR``
     - 6.44
     - +2.421
     - 3,336
     - select ``nand2`` and repeaters
   * - Capture valid to bank 1's ``A_MEN``
     - 4.93
     - +2.997
     - 2,667
     - the enable terms, ``o21ai``, ``a21oi``
   * - Capture mask to bank 5's ``A_BM``
     - 2.65
     - +6.411
     - 2,106
     - ``or2`` and repeaters

The lead window is derived as in section 14.3, with the SRAM clock a lead
``L`` ahead of the registers and 0.16 ns of variation on the branches that a
register and an SRAM do not share. An input path to a macro meets setup when
``L`` is at most its slack with ideal clocks less 0.16 ns, so each macro has
an upper edge of its own, set by its worst input path. A read meets setup
when ``L`` is at least 0.15 ns above its negative slack with ideal clocks.
The bounds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 44

   * - Check
     - Corner
     - Lead at slow (ns)
     - Set by
   * - Input hold
     - fast
     - at least 1.10
     - Data and mask pins on branches of one or two stages, as in section
       14.3
   * - Read setup
     - slow
     - at least 0.35
     - The log read, -0.198 ns with ideal clocks
   * - Input setup
     - slow
     - at most 2.26 (bank 3) to 4.68 (log)
     - Each macro's worst input path: bank 3's address (2.26 ns), bank 5's
       address (2.66 ns), bank 1's enable (2.84 ns), bank 7's address
       (2.87 ns), and 3.47 ns or more for the rest

The routed lead at every SRAM clock pin must therefore lie between 1.10 ns
and its macro's own upper edge, 2.26 ns for bank 3. The branch aims at
1.2 ns. The leads are read on the routed database with sign-off's
extracted parasitics at slow, one corner a session (``make deep-leads``),
not from the placement estimate of the branch script nor from the flow's
clock report, which loads both corners in one session and reads the
arrivals up to 0.16 ns apart from sign-off's.

16.3 Outline
------------

The outline is fixed from the derivative's own synthesis at 56% as listed
below, at 3:2 with the 20 um ring margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after synthesis (32,669 cells)
     - 536,448
   * - Scan flip-flops, 5,899 x 14.5 um2
     - 85,536
   * - SRAMs, 9 x 263,946 + 140,184
     - 2,515,698
   * - Placed area
     - 3,137,682
   * - Core at 56%, 2,900 x 1,933 um
     - 5,605,700
   * - Die, 2,940 x 1,973 um
     - 5,800,620

The die lies 2.2% under the backstop of 5,930,000 um2. Four macro rows a
column and the 18.86 um gap between rows 1 and 2 stand 1,364.70 um tall,
which leaves channels A and B 279.68 um tall, and the columns leave a center
of 1,330.40 um between them. The smallest 3:2 outline that holds the
columns, 2,658 by 1,772 um with channels of 180 um (about 69% at the
start), was tried in run 036. It placed at 70.5%, left 4 cells beyond the
200 um spare reach and ended global routing with 795 tracks of overflow,
at a placement density of 0.66, against 360 tracks for the 56% outline at
0.45. Both trials ran before the placer's routability aim of section 16.5,
and the smaller outline was not tried with it. The 56% outline is taken,
the starting utilization that the specification fixes, and its die area is
the goal of the derivative's configuration.

16.4 Floorplan
--------------

Banks 0 to 7 stand in a west and an east column of four rows. Rows 0 and 1
face each other across channel A and rows 2 and 3 across channel B, which
hold each bank's read, clear, write and collar logic and carry its data to
the center. Bank 8 stands at the north end of the center against the east
column's keep-out, pins facing south, and the log at the south end of the
center, pins facing north, with the host data register and log pointer in
its read strip. The places are listed below (lower left corner, um).

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - Banks 0, 1
     - (20.16, 22.68), (2,135.04, 22.68)
     - MX
     - channel A (north)
   * - Banks 2, 3
     - (20.16, 638.82), (2,135.04, 638.82)
     - R0
     - channel A (south)
   * - Banks 4, 5
     - (20.16, 994.14), (2,135.04, 994.14)
     - MX
     - channel B (north)
   * - Banks 6, 7
     - (20.16, 1,610.28), (2,135.04, 1,610.28)
     - R0
     - channel B (south)
   * - Bank 8
     - (1,678.08, 1,610.28)
     - R0
     - the center (south)
   * - Log
     - (1,077.60, 22.68)
     - MX
     - the center (north)

The north edge is open over 834 um between the west column's keep-out and
bank 8's, above the 550 um that the AHB-Lite and test pins with the register
file, AHB slave, crossing and March controller need. The lanes, gather,
repair, sequencer and verdict stage take the middle of the center, and the
verdict registers its east side. Bank 8 against the west column was tried
as well (run 036). The gather's crossbar then moved under bank 8 at the
west side of the center, so bank 8 stays at the east, nearer the verdict
port.

Capture pins stand on the west edge at the mouths of channels A and B on
Metal3 and Metal5: banks 0 to 3 in channel A, and banks 4 and 5, the
capture control, banks 7 and 6 and bank 8's 32 bits (half a bank's share,
at the top, nearest bank 8) in channel B. Channel B thus holds 300 pins in
256 um. The verdict pins stand on the east edge at the mouth of channel B,
and clocks, resets, AHB-Lite and test pins on the north edge over the open
stretch. The grid is that of section 10 and keeps Metal5, TopMetal1 and
TopMetal2. Its Metal5 macro straps cross the Metal4 supply pins of all ten
macros, the two center macros included, and each rail is fed at five taps
along the north and south edges. The floorplan check holds every pin side,
keep-out, orientation, the center macros, the open north stretch, chains and
routing layers.

16.5 Placement and global routing
---------------------------------

The first placements on the 56% outline ended global routing with 360 to
416 tracks of overflow, all in one column of the center about 250 um wide
under bank 8. That column holds the gather's crossbar between the cleared
read data and the lane registers (4,688 logic cells and 927 repair buffers,
10 registers). The placer's routing estimate still read the top 1% of its
bins at 1.095 of its target when it ended, so its cells had swelled only up
to the full capacity. The placer's routability aim is set to 0.7 of the
routing capacity (``-routability_target_rc_metric``), which took the
overflow from 139 tracks at 0.9 to 1 track on one edge at 0.7 (run 036).
A lower placement density, bank 8 against the west column and more rounds
of the router's congestion passes did not remove it.

16.6 Clock tree and power
-------------------------

The clock tree is release 3.1's (section 15.6): clock gates at the
centroid of their registers, two delay buffers ahead of the register tree,
and the SRAM branch of size-16 repeaters with each chain's first buffer at
the root. The six chains serve the two center macros and the four channel
sides of the columns. The channels part the pins that face each other by
about 280 um, so a chain's group spans up to 320 um
(``SRAM_CLOCK_GROUP_SPAN``), and the root buffer drives six chains, inside
the fanout limit of 8 that ten groups of 250 um had broken. The repairs
after the tree hold the buffer beside every port (``KEEP_PORT_BUFFERS``),
because they had removed two of them as cells of their paths.

The power check prices the SRAMs at typical, where the 1024x64 macro takes
91.8 pJ a read and 110.9 pJ a write and the 1024x32 macro 48.3 and 58.9 pJ,
about 1.36 times the 512-location set. Release 3.1's March program 2 spends
84.6 mW in its SRAMs at 7.50 ns (run 033), so the estimate for the
derivative's March at 8.70 ns is about 99 mW in the SRAMs and 130 mW in all,
about 1.1% of static drop at release 3.1's 0.0083% per mW, against 1.6%.
A dense capture cycle writes about 109 mW into the banks. The windows of
section 15.2 are measured on the derivative's own bench at 8.70 ns (March
programs, capture, dense capture and idle), judged for power and drop, and
the configuration takes its peak window.

16.7 Verification
-----------------

The model and testbench patches apply after release 3.1's and change only
the region's size and the field widths, and they remove no check. The
added cases cover locations 512 to 1,023 in capture, repair, verdict and
log, ``COLUMN_BITS`` of 10 and 11, row and column entries that differ only
in bit 9, a full log of 1,024 records with ``LOG_COUNT`` 1,024 held over a
start, March fails captured only above address 511 with their first
failing address and data, a clear of 1,024 locations timed from its edge,
each reset alone in mid-traffic with an access in the first cycle after it,
the log window with ERROR at 0x1000 to 0x1FFC and 0x4000, the ID, and the
region measured from the sampled ``vd_last`` (1,031 cycles), and the
register transfers around short core resets of section 16.10: 384 STARTs
over one or two resets, 40 writes cut by a short AHB reset and 688 reads
placed at counted ``hclk`` edges after a reset. Each new check was seen to
fail on a mutated copy of the RTL, and the START sweeps on the handshake
of releases 1.0 to 3.1. The bench runs 12 runs, the slowest (resets, then
edges) in about 11 s. Coverage is 99.57% of lines and 99.14% of branches, as in
release 3.1. The surviving mutants are release 3.1's (``read_addr_q`` and
``wr_valid_q`` without reset, the crossing's write flag multiplexer and the
AHB write data register loaded in every cycle), and none lies in the new
logic.

16.8 Settings by variant
------------------------

Release 4.0 is flow variant ``deep``. Its settings that differ from those of
release 3.1 are listed below, and every other setting is that of section
15.9, at the default period of 8.70 ns. Each new setting keeps the earlier
releases' value by default, and their final DEFs and filled GDS files stay
equal to their release digests. Its sign-off configuration,
``barbel_rfc-deep``, includes the locked limits of the derivative and holds
goals on the ``clk_core`` period (at most 8.70 ns) and the die area of the
outline taken (5,800,620 um2, under the backstop of 5,930,000 um2).

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 3.1
     - Release 4.0
   * - Sources
     - Release 3.0's, with the power patches
     - Release 3.1's, with the RTL, model and testbench patches of 1,024
       locations
   * - SRAM views (``SRAM_MACROS`` and the flow's views)
     - 512x64, 512x32
     - 1024x64, 1024x32
   * - ``clk_core`` period
     - 7.50 ns
     - 8.70 ns
   * - Die and core
     - 2,185 x 1,457 um, core 2,145 x 1,417 um
     - 2,940 x 1,973 um, core 2,900 x 1,933 um
   * - Rows a column (``FLOORPLAN_ROWS``) and bank 8 (``FLOORPLAN_BANK8``)
     - 5, west
     - 4, ``north_east``
   * - Utilization accepted by the floorplan check
     - 63% to 73%
     - 50% to 62%
   * - Bank 6's mask registers (``PLACE_MASK_BANKS``)
     - moved below the bank's read strip (6)
     - where global placement puts them
   * - Placer's routability aim (``GLOBAL_PLACEMENT_ARGS``)
     - the placer's own (1.0)
     - 0.7 of the routing capacity
   * - SRAM clock lead aim (``SRAM_CLOCK_LEAD``)
     - 1.1 ns
     - 1.2 ns
   * - Height of an SRAM clock group (``SRAM_CLOCK_GROUP_SPAN``)
     - 250 um
     - 320 um
   * - Port buffers through the repairs (``KEEP_PORT_BUFFERS``)
     - 0
     - 1
   * - Power window of the sign-off configuration
     - March program 2 at 7.50 ns
     - March program 2 at 8.70 ns, 84,542.250 to 191,500.050 ns

16.9 Measured figures
---------------------

The figures of release 4.0 come from its recording sign-off run (run 039)
and are listed below against release 3.1 (run 033). Power figures are
estimates of the power check at the typical corner, with the SRAMs priced
from their Liberty and without glitch power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.0
   * - ``clk_core`` period
     - 7.50 ns
     - 8.70 ns
   * - Cells after synthesis (sign-off's count)
     - 32,052
     - 32,594
   * - Die
     - 2,185 x 1,457 um, 3,183,545 um2
     - 2,940 x 1,973 um, 5,800,620 um2
   * - Utilization routed
     - 70.4%
     - 57.8%
   * - Setup, hold at sign-off, every mode
     - +0.152, +0.085 ns
     - +0.983, +0.043 ns
   * - Flow's setup on extracted wires against sign-off's
     - +0.124 against +0.152 ns
     - +0.944 against +0.983 ns
   * - Global-route overflow after repair
     - 15,418 tracks on 9,529 edges
     - 1 track
   * - Routed SRAM clock leads at slow, sign-off's parasitics
     - 1.151 to 1.447 ns (flow's clock report)
     - 1.180 to 1.467 ns, each inside its window
   * - Register tree mean arrival at slow, sign-off
     - 1.929 ns
     - 2.037 ns
   * - Hold buffers in the final netlist
     - 300
     - 198 inserted by the repairs
   * - Peak, March program 2
     - 118.98 mW, drop 0.986%
     - 124.64 mW, drop 1.045%
   * - Capture window
     - 50.69 mW, drop 0.460%
     - 54.72 mW, drop 0.505%
   * - Dense capture window
     - 90.08 mW, drop 0.744%
     - 99.52 mW, drop 0.857%
   * - Idle (clock running, block programmed, no traffic)
     - 5.99 mW, drop 0.114%
     - 5.74 mW, drop 0.108%
   * - Energy of one region, capture window
     - 391.9 nJ (512 locations)
     - 978.4 nJ (1,024 locations)
   * - Spare groups, scan
     - 69 groups, 5,767 flops in 16 chains
     - 88 groups, 5,904 flops in 16 chains
   * - DRC, LVS, antenna on the filled GDS
     - clean
     - clean

The setup margin of release 4.0 at sign-off is 0.983 ns at 8.70 ns, on
the log read from ``A_DOUT[14]`` into ``u_log.host_data_q[14]``, the path
that section 16.2 names as the tight read. The log's clock leads the
register tree by 1.467 ns, which this path gains. The share that each
setting takes from the margin (the downsizing on the global routes, the
register tree's delay buffers, the placer's routability aim) was not
measured apart in this release. The peak of 124.64 mW lies 4% under the
estimate of about 130 mW (section 16.6), and its drop of 1.045% leaves
0.55% to the specification's limit of 1.6%.

16.10 Register handshake after a core reset
-------------------------------------------

In release 4.0, and in releases 1.0 to 3.1 with ECO 2 (section 12.2), the
core takes no register request after a reset until the hclk side has
confirmed that it has seen the core offline and holds no request. The hclk side keeps an offline acknowledge flag for this. A reset
synchronizer on ``hclk`` clears it asynchronously as ``rst_core_n`` falls,
and once that synchronizer releases, the flag is loaded at every ``hclk``
edge with the slave's synchronized copy of the core's online level low and
no request raised. The core synchronizes the flag in two flip-flops that
reset to low, and goes online only when that copy reads high and its
request synchronizer reads low.

The hclk side decides to raise a request from its copy of the online level,
which lags a core reset by two or three ``hclk`` edges. A request raised in
that window is refused with ERROR once the copy reads low, and the core
must never take it. The flag orders the two decisions as follows.

* The flag cannot be left over from before the reset. It is cleared when the
  reset asserts and is loaded again only two ``hclk`` edges after the
  release, from a sample of the online level taken after the reset began.
  A second reset at any time clears it again, so a confirmation from an
  earlier reset, or a short online period between two resets that the hclk
  side has not yet seen, is never used.
* When the flag rises, no request is raised, and none can be raised before
  the hclk side reads the core online, which happens only after the core
  has read the flag. A request raised on the older copy has been refused
  and lowered at least one ``hclk`` edge before the flag rises.
* The core reads the request low at or after it reads the flag, so it
  never takes a refused request. The request synchronizer still resets
  high, so a request raised before the reset is never taken after it.

Every path is a two-flop synchronizer, a reset synchronizer or a flip-flop
whose asynchronous clear reaches only a synchronizer in the other domain, so
no decision after a core reset depends on the ratio of the clocks. The flag
costs the reset synchronizer's two ``hclk`` edges, one of its own and three
``clk_core`` edges, so the first transfer answered normally after a core
reset has its address phase 5 or 6 ``hclk`` edges after ``rst_core_n``
rises. Where a reset that spans no ``hclk`` edge cut a transfer whose
request was raised, the refusal falls on the first edge at which the flag
could load, so the flag loads one edge later, which gives 6 or 7. A
synchronizer
that resolves a cycle late adds at most one edge, so a transfer from the
eighth edge on is always taken (interface document, section 4.1). With
``test_mode`` high the reset synchronizer is bypassed, and the flag can load
from a copy of the online level taken before the reset, so the order holds
only with ``test_mode`` low, the only mode in which transfers are defined.

After ``ahb_hresetn`` the slave raises a request only when its busy
synchronizer, which resets to busy, reads the core idle. A request raised
before the AHB reset can still be taken by the core if its synchronizer had
caught it. The take comes at most two ``clk_core`` periods after the core's
last sample of the raised request, which is before the reset asserts, and
the busy level is high from that edge. ``ahb_hresetn`` is timed as an AHB
input, so it asserts at most 9.0 ns after an ``hclk`` edge and spans the
next edge, and the slave's first sample after the release comes at least
40 ns after the edge before the assertion. The slave therefore reads the
busy level of such a take whenever two ``clk_core`` periods are shorter than
31 ns, which holds with 13.6 ns to spare at 8.70 ns. This direction is
unchanged from release 3.1.
