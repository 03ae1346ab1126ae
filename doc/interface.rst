.. ---------------------------------------------------------------------------
.. interface.rst    Barbel-RFC ports, registers and ordering rules
.. ---------------------------------------------------------------------------

==========================
Barbel-RFC interface
==========================

1 Overview
==========

Barbel-RFC takes 544-bit fail words on its capture port, accumulates them in a
bitmap of 512 burst locations, and on a start classifies each location into
four on-die ECC codewords of 136 bits. One verdict per location leaves on the
verdict port in a fixed slot, and every location with an uncorrectable
codeword is logged for the host. The host reaches the configuration, the log
and the March controller through an AHB-Lite slave on ``hclk``. The data
organization, the gather and the classification rules are given in the
Barbel-RFC specification. This document gives what is seen at
the ports and registers, including the outcome wherever two requests meet on
one address or resource.

The lane count ``LANES`` is 4 in the delivered configuration. ``LANES = 3``
is a half-rate build option, described in section 7.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the block.
All inputs of one interface are sampled on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock (115 MHz): capture, classification, registers, BIST
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserts asynchronously, released through a
       two-flop reset synchronizer on ``clk_core``
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock (50 MHz), asynchronous to ``clk_core``
   * - ``cap_valid``
     - in
     - 1
     - clk_core
     - A fail word is offered
   * - ``cap_ready``
     - out
     - 1
     - clk_core
     - The bitmap accepts a fail word in this cycle
   * - ``cap_addr``
     - in
     - 9
     - clk_core
     - Burst location of the fail word (0 to 511)
   * - ``cap_fail``
     - in
     - 544
     - clk_core
     - Fail bits in tester order, bit ``16*dq + beat``
   * - ``vd_start``
     - in
     - 1
     - clk_core
     - Start a classification of the bitmap
   * - ``vd_ready``
     - out
     - 1
     - clk_core
     - A start would be accepted in this cycle
   * - ``vd_valid``
     - out
     - 1
     - clk_core
     - A verdict is on ``vd_addr`` and ``vd_class``
   * - ``vd_addr``
     - out
     - 9
     - clk_core
     - Burst location of the verdict
   * - ``vd_class``
     - out
     - 2*LANES
     - clk_core
     - Verdict of codeword ``c`` in bits ``[2c+1:2c]``: 00 clean,
       01 correctable, 10 uncorrectable
   * - ``vd_last``
     - out
     - 1
     - clk_core
     - High only with the verdict of location 511
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low. Released on an ``hclk`` edge by the fabric
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size; only 32-bit transfers (2) are supported
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - This slave's data phase completes in this cycle
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data, valid when ``ahb_hreadyout`` is high and the response
       is OKAY
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: clock gates open, reset synchronizers bypassed, SRAM
       enables held off
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs (chains 0 to 14 on ``clk_core``, 15 on ``hclk``)
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs; driven low by the RTL, connected by scan
       stitching in the layout

2.2 Capture port
----------------

A fail word is accepted at a ``clk_core`` edge where ``cap_valid`` and
``cap_ready`` are both high. ``cap_ready`` is a register output. It equals
``vd_ready`` in every cycle and is high exactly while the bitmap owner is
idle, the bitmap is valid (section 5.3) and the core is out of reset, so an
accepted word is never lost. An accepted word is written one cycle later into
all nine banks with the SRAM bit mask equal to ``cap_fail`` and all data
inputs at 1, so a bit once set stays set until the next clear. Words may be
accepted in every cycle, and any order of addresses, repeats included, is
allowed.

2.3 Verdict port
----------------

A classification starts at the edge ``T`` that samples ``vd_start`` high
while ``vd_ready`` is high, or at the edge that takes the host's START
command. The first bitmap read request is sampled by the banks at ``T+2``.
Location ``a`` leaves on the port in the cycle after edge ``T+7+a``, with
``vd_valid`` high, so the 512 verdicts occupy 512 consecutive cycles and
location 511 (with ``vd_last``) follows edge ``T+518``. The latency from the
read request to the verdict port is 5 cycles. The port has no back pressure.

``vd_ready`` is a register output. It is high when a start would be accepted:
the bitmap owner is idle, the bitmap is valid and the core is out of reset.
It falls after the start edge and rises again after the busy period ends
(section 5.1).

A ``vd_start`` sampled while ``vd_ready`` is low is ignored and sets
``STATUS.START_IGNORED``, except while the core is in reset, where it has no
effect at all.

2.4 AHB-Lite slave
------------------

The slave supports 32-bit, word-aligned single and burst transfers. A
transfer with ``ahb_hsize`` other than 2, an unaligned address, or an address
that no register decodes is answered with a two-cycle ERROR response and has
no effect. IDLE and BUSY transfers get a zero-wait OKAY response. Every
register access is carried to ``clk_core`` by a four-phase handshake, so an
OKAY response completes 6 to 7 ``hclk`` cycles after the address phase (a log
read 6 to 8), 1 cycle later when one idle cycle separates it from the previous
transfer, and up to 2 cycles later when it directly follows another.
Write data is taken in the data phase as usual, and the address phase of the
next transfer is accepted only after ``ahb_hreadyout`` has been high.
``ahb_hreadyout`` is high whenever the slave has no data phase in progress.

3 Register map
==============

3.1 Summary
-----------

Registers are 32 bits wide. Bits not listed read 0 and are ignored on write.
The register map is listed below. Access types are RW (read and write), RO
(read only), WO (write only, reads 0), W1C (write 1 to clear) and W1S (write 1
to issue a command, reads 0).

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Offset
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x5246_4301
   * - 0x0004
     - ``COMMAND``
     - W1S
     - Commands: START, CLEAR, BIST_START, LOG_RELEASE
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - Owner state, bitmap and log state, sticky events
   * - 0x000C
     - ``GEOMETRY``
     - RW
     - Column bits of the region
   * - 0x0010
     - ``CLASSIFY``
     - RW
     - Counting mode and limit
   * - 0x0014
     - ``LOG_COUNT``
     - RO
     - Number of log records
   * - 0x0018
     - ``LANES``
     - RO
     - Lane count of this build
   * - 0x0040 to 0x0060
     - ``SELECT0`` to ``SELECT8``
     - RW
     - Gather selects, 4 bits per output byte
   * - 0x0100 to 0x017C
     - ``ROW_REPAIR0`` to ``ROW_REPAIR31``
     - RW
     - Row repair entries
   * - 0x0180 to 0x01FC
     - ``COL_REPAIR0`` to ``COL_REPAIR31``
     - RW
     - Column repair entries
   * - 0x0200
     - ``BIST_CONFIG``
     - RW
     - Element count and data background
   * - 0x0220 to 0x023C
     - ``BIST_ELEMENT0`` to ``BIST_ELEMENT7``
     - RW
     - March elements
   * - 0x0240 to 0x0264
     - ``BIST_RESULT0`` to ``BIST_RESULT9``
     - RO
     - Fail flag and first failing address per macro
   * - 0x0280 to 0x02CC
     - ``BIST_DATA0`` to ``BIST_DATA9``
     - RO
     - First failing read data per macro, two words each
   * - 0x1000 to 0x1FFC
     - ``LOG``
     - RO
     - Log records, two words each

Configuration registers are GEOMETRY, CLASSIFY, SELECT and the repair entries.
BIST program registers are BIST_CONFIG and BIST_ELEMENT. A write to either
group while the bitmap owner is busy is answered with ERROR and has no effect.
Every register but the log and the BIST results returns to its reset value
on a core reset. Writes to read-only registers are ignored and answered with
OKAY.

3.2 COMMAND (0x0004)
--------------------

A write issues each command whose bit is 1. Only one command bit may be set
in one write. A write with more than one command bit set is answered with
ERROR and has no effect. A write of 0 is an OKAY no-op.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Effect
   * - 0
     - START
     - Start a classification, as ``vd_start`` does. Refused with ERROR
       while ``vd_ready`` would be low (owner busy, bitmap invalid); a
       refused START also sets ``STATUS.START_IGNORED``
   * - 1
     - CLEAR
     - Write zeros over all 512 locations of the nine banks (512 cycles).
       Refused with ERROR while the owner is busy
   * - 2
     - BIST_START
     - Run the March program on all ten macros. Refused with ERROR while
       the owner is busy or the log is held
   * - 3
     - LOG_RELEASE
     - Release a held log. Refused with ERROR while the owner is busy

3.3 STATUS (0x0008)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - BUSY
     - RO
     - The bitmap owner is not idle
   * - 2:1
     - OWNER
     - RO
     - 0 idle, 1 clear, 2 classify, 3 BIST
   * - 3
     - BITMAP_VALID
     - RO
     - The bitmap holds only captured fails since the last clear
   * - 4
     - LOG_HELD
     - RO
     - The log holds records that the host has not released
   * - 5
     - LOG_OVERRUN
     - W1C
     - A classification started while the log was held
   * - 6
     - START_IGNORED
     - W1C
     - A start arrived while it could not be accepted
   * - 7
     - BIST_DONE
     - RO
     - The last March program has finished. Cleared by a core reset
   * - 8
     - BIST_FAIL
     - RO
     - OR of the ten fail flags
   * - 9
     - REGION_FAIL
     - RO
     - The running classification, or the last one, has had a location with
       an uncorrectable codeword. Set at that location's E5 edge, held log
       or not, and cleared by a start and by a core reset (ECO 1, section
       8.1). Reads 0 in release 1.0

START_IGNORED is set at the edge that samples the refused start, which for a
host START is its access edge (section 8.1), and LOG_RELEASE clears LOG_HELD
at its access edge. For a start accepted at edge ``T``, LOG_OVERRUN is set, or
LOG_COUNT returns to 0 in a restart, at ``T+1``, and the record of location
``a`` is written at ``T+8+a``, which adds one to LOG_COUNT and sets LOG_HELD.
BIST_DONE is cleared at the edge that takes BIST_START and set at the edge
that ends the program, and LOG_COUNT is 0 from the edge after BIST_START.

3.4 GEOMETRY (0x000C) and CLASSIFY (0x0010)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Register
     - Bits
     - Reset
     - Field
   * - GEOMETRY
     - 3:0
     - 0
     - ``COLUMN_BITS`` C, 0 to 9. A write of 10 to 15 is answered with
       ERROR and has no effect
   * - CLASSIFY
     - 1:0
     - 0
     - ``MODE``: 0 bits, 1 4-bit symbols, 2 8-bit symbols, 3 same as 2
   * - CLASSIFY
     - 5:4
     - 0
     - ``LIMIT``: largest correctable count, 0 to 3

3.5 LOG_COUNT (0x0014) and LANES (0x0018)
-----------------------------------------

LOG_COUNT bits 9:0 hold the number of records written by the last
classification that started with the log released (0 to 512). LANES bits 2:0
hold the build's lane count.

3.6 SELECT0 to SELECT8 (0x0040 to 0x0060)
-----------------------------------------

Register ``k`` holds the selects of output bytes ``8k`` to ``8k+7``, the
select of output byte ``p`` in bits ``[4(p mod 8)+3 : 4(p mod 8)]``. SELECT8
holds output bytes 64 to 67 in bits 15:0. Output byte ``p`` takes row byte
``CAND[p][select]`` from the candidate table of the specification. The reset
value 0 selects the identity order.

3.7 Repair entries (0x0100 to 0x01FC)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Field
   * - ROW_REPAIRn
     - 31
     - ``VALID``
   * - ROW_REPAIRn
     - 8:0
     - ``ROW``. Matches location ``a`` when ``ROW`` equals ``a >> C``
   * - COL_REPAIRn
     - 31
     - ``VALID``
   * - COL_REPAIRn
     - 21:16
     - ``DQ``, 0 to 33. Values 34 to 63 never match
   * - COL_REPAIRn
     - 8:0
     - ``COLUMN``. Matches location ``a`` when ``COLUMN`` equals the low C
       bits of ``a``, zero-extended

All entries reset to 0 (not valid). A valid row entry that matches clears all
544 bits of the location. A valid column entry that matches clears the 16
bits of its DQ (``16*DQ`` to ``16*DQ+15``). Entries may overlap, and their
effects add.

3.8 BIST program (0x0200 to 0x023C)
-----------------------------------

The March program follows the programmable RAM BIST of the reference document
"Memory Built-In Self-Test" (sections "Programmable RAM BIST" and
"Processor-Programmable BIST"): each element gives an address order and a
short list of operations, and a data background is chosen once.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - BIST_CONFIG
     - 3:0
     - ``ELEMENTS``, 0 to 8. Values above 8 act as 8 and read back as
       written. With 0, BIST_START finishes at once with no fail, and still
       counts as a March program for the bitmap and the log (section 5.3)
   * - BIST_CONFIG
     - 5:4
     - ``BACKGROUND``: 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe
   * - BIST_ELEMENTn
     - 0
     - ``DOWN``: 0 addresses 0 to 511, 1 addresses 511 to 0
   * - BIST_ELEMENTn
     - 2:1
     - ``OPS``: number of operations minus 1 (1 to 4)
   * - BIST_ELEMENTn
     - 2k+9:2k+8
     - Operation ``k`` (0 to 3): bit ``2k+8`` is 1 for write, 0 for read;
       bit ``2k+9`` is 1 for the inverted background

The background word ``D(a)`` of address ``a`` has bit ``i`` equal to 0
(solid), ``a[0] xor i[0]`` (checkerboard), ``a[0]`` (row stripe) or ``i[0]``
(column stripe). The 32-bit bank uses bits 31:0. A write stores ``D(a)`` or
its inverse into every bit. A read compares the whole word with ``D(a)`` or
its inverse. The operations of an element run on one address in consecutive
cycles before the address moves on, one operation per cycle. BIST_CONFIG and
BIST_ELEMENT0 to 7 reset to 0.

3.9 BIST results (0x0240 to 0x02CC)
-----------------------------------

Macro ``m`` is bank ``m`` for ``m`` from 0 to 8 and the log SRAM for
``m = 9``. BIST_RESULTm bit 31 is the sticky fail flag and bits 8:0 the first
failing address. BIST_DATAm is two words at ``0x0280 + 8m`` (bits 31:0) and
``0x0284 + 8m`` (bits 63:32) holding the read data of the first failing read,
as read. For bank 8 the upper word (0x02C4) reads 0. All of them are cleared
by BIST_START and keep their values over a core reset. They have no reset of
their own, so they and STATUS.BIST_FAIL are not defined until the first March
program after power-up.

3.10 Log (0x1000 to 0x1FFC)
---------------------------

Record ``i`` is read at ``0x1000 + 8i`` (bits 31:0) and ``0x1004 + 8i``
(bits 63:32). Records ``0`` to ``LOG_COUNT - 1`` are valid; the content of
other entries is not defined. Each read of either word reads the log SRAM.
The record fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 8:0
     - Burst location
   * - 23:16
     - Verdict of codeword ``c`` in bits ``[17+2c:16+2c]``
   * - 34:32, 38:36, 42:40, 46:44
     - Count of codewords 0, 1, 2 and 3 (0 to 4, saturated)

Other bits are 0.

4 Resets
========

4.1 Core reset
--------------

While ``rst_core_n`` is low, or until its synchronizer releases, the core
domain is in reset. ``cap_ready``, ``vd_ready`` and ``vd_valid`` are low,
``vd_start`` and ``cap_valid`` are ignored, and every core register returns
to its reset value. The bitmap is marked invalid and the log is emptied
(LOG_COUNT 0, not held, no overrun), because a write cut by the reset may
have left fails at a wrong location. The core leaves reset at edge ``R+1``,
where ``R`` is the first ``clk_core`` edge after ``rst_core_n`` rises, starts
a clear of its own at ``R+2`` (owner state clear, section 5.1) and then
raises ``cap_ready`` and ``vd_ready``, which are high in the cycle after edge
``R+515``.

The hclk side learns of a core reset through a synchronizer. A transfer to
the core that was not acknowledged before the reset is answered with ERROR,
and so is every new transfer until the core is online again. The core goes
online only after the hclk side has seen the reset and holds no request, and
its request synchronizer reads low, so a transfer answered ERROR never runs
after the reset, and a request that was still raised when the reset began is
never taken again after it. The first transfer answered normally has its
address phase 5 or 6 ``hclk`` edges after ``rst_core_n`` rises, or 6 or 7
where a reset that spans no ``hclk`` edge cut a transfer whose request was
raised. A synchronizer that
resolves a cycle late can add one edge, and a transfer from the eighth edge
on is always taken. A transfer whose
acknowledge is cut by a core reset is answered with ERROR, even where its
write has already taken effect.
A transfer whose acknowledge the core raised before the reset can still
complete with OKAY, at most three ``hclk`` cycles after ``rst_core_n`` falls,
with the data of its access.

4.2 AHB reset
-------------

``ahb_hresetn`` must be low across at least one rising edge of ``hclk``. It
resets the hclk domain directly: the slave returns to idle
with ``ahb_hreadyout`` high, and a transfer in its first cycle after the
release is taken normally. A core access that the core has taken before
the reset still completes (a write takes effect) and its result is
discarded, while one whose request the core had not yet sampled is dropped,
so a write cut by ``ahb_hresetn`` in its data phase may or may not take
effect. The next transfer to the core waits until that access has
finished, so a late acknowledge never completes a new transfer. ``ahb_hresetn``
has no effect on the core domain.

5 Ordering and shared resources
================================

5.1 Busy period
---------------

The bitmap owner is busy from the edge that starts a clear, a classification
or a March program until its last action. For a classification that is the
last log write at ``T+519``, so ``vd_ready`` is high again in the cycle after
edge ``T+519`` and a start at ``T+520`` is accepted. A clear taken at edge
``T`` writes location ``a`` at edge ``T+2+a`` and ends at ``T+513``, so
``vd_ready`` is high again in the cycle after edge ``T+513``. One busy signal
guards configuration writes, BIST program writes, starts, CLEAR, BIST_START,
LOG_RELEASE and the log restart.

5.2 Requests in one cycle
-------------------------

The outcomes where requests meet are listed below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - ``cap_valid`` and a start at the same edge ``T``
     - The word is accepted (``cap_ready`` was high), written at ``T+1`` and
       included in the classification
   * - ``vd_start`` and a host START, CLEAR or BIST_START taken at the same
       edge
     - ``vd_start`` wins when ``vd_ready`` is high. The host command has no
       effect and is answered with ERROR. A START refused so also sets
       START_IGNORED
   * - Two starts (``vd_start`` in consecutive cycles, or port and host)
     - The first is accepted; each later one while busy is ignored and sets
       START_IGNORED
   * - ``vd_start`` while a March program or a clear runs
     - Ignored, sets START_IGNORED
   * - Configuration or BIST program write while busy
     - ERROR, no effect
   * - Host log read while a classification runs
     - The read waits (``ahb_hreadyout`` low) until the busy period ends,
       then returns the record
   * - Host log read while a March program runs
     - ERROR
   * - Host log read while a clear runs
     - Answered normally, because a clear does not use the log SRAM
   * - BIST_START while the log is held
     - ERROR, no effect
   * - Any transfer to the core while the core is in reset
     - ERROR, no effect
   * - Configuration write taken at the start edge
     - Takes effect before the first read and applies to that
       classification
   * - LOG_RELEASE taken at the start edge
     - The release comes first, so the classification restarts the log
   * - ``cap_valid`` at the edge that takes a host CLEAR
     - The word is accepted, written and then cleared
   * - Host CLEAR or BIST_START at the edge where an automatic clear would
       start
     - The host command is taken in place of the automatic clear
   * - ``cap_valid`` at the edge ``T`` that takes BIST_START
     - A word accepted there (``cap_ready`` high) is written at ``T+1``,
       before the program's first operation
   * - STATUS write clearing LOG_OVERRUN or START_IGNORED at the edge that
       sets it
     - The bit stays set

5.3 Bitmap validity
-------------------

The bitmap is valid after a completed clear. A core reset and a March program
make it invalid, because both leave unknown data in the banks. BITMAP_VALID
falls at the edge that starts a clear or takes BIST_START or the core reset,
and rises at the edge that ends a clear. Whenever the bitmap is invalid and
the owner is idle, the core starts a clear by itself, so the block always
returns to capture after a reset or a March program without a host command. A
March program also sets LOG_COUNT to 0, because it overwrites the log SRAM.

5.4 Log hold
------------

A classification that starts with the log released restarts the log: the
write address and LOG_COUNT return to 0. Each location with at least one
uncorrectable codeword writes one record, so at most 512 are written and the
log cannot overflow. The log is held from the first record written until
LOG_RELEASE. A classification that starts while the log is held drives the
verdict port as usual, writes no record and sets LOG_OVERRUN.

6 Test modes
============

With ``test_mode`` high the clock gates pass the clock, the reset
synchronizers pass ``rst_core_n`` directly and every SRAM enable is held off.
``scan_en`` selects the scan path of every flip-flop. There are 16 chains,
15 on ``clk_core`` and one on ``hclk``. Captures, classifications and
register transfers are defined only with ``test_mode`` low.

7 Three-lane option
===================

With ``LANES = 3`` lane 0 classifies codeword 3 of each location in a second
cycle. A location then takes two cycles, ``vd_class`` is 6 bits wide and
carries codewords 0 to 2 in the first beat and codeword 3 in bits 1:0 of the
second beat (``vd_valid`` high in both, ``vd_last`` on the second beat of
location 511). A region takes about 1,031 cycles, which misses the throughput
bound of four lanes. The option exists to size the block and is not
delivered.

8 Engineering changes
=====================

8.1 ECO 1, region fail flag
---------------------------

Release 1.1 adds ``STATUS.REGION_FAIL`` (bit 9) to release 1.0 and changes
nothing else that is seen at the ports or registers. Release 2.0 has the
same ports and registers as release 1.1, the flag included. The flag is set at edge
E5 of every location with at least one uncorrectable codeword, the edge that
forms the location's log record, also while the log is held. For a start at
edge ``T`` these edges lie from ``T+7`` to ``T+518``. It is cleared at the
start edge ``T`` of every classification, from ``vd_start`` or from the
START command, and while ``rst_core_n`` is low. A write to STATUS (bit 9 is
read-only), CLEAR, BIST_START, LOG_RELEASE and ``ahb_hresetn`` leave it as
it is.

A core register read executes at one ``clk_core`` edge, its access edge, and
returns the value that the register held in the cycle before that edge. The
outcomes where a STATUS read meets a change of the flag are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - STATUS read whose access edge is the E5 edge of the first
       uncorrectable location
     - Returns 0. A read at any later edge of that classification returns 1
   * - STATUS read whose access edge is a start edge ``T``
     - Returns the flag of the previous classification. A read after ``T``
       returns 0 until the first setting edge, at ``T+7`` or later
   * - STATUS read during a classification
     - Returns 1 exactly when some location whose E5 edge came before the
       access edge had an uncorrectable codeword
   * - Classification while the log is held
     - The flag is set as without the hold, next to LOG_OVERRUN, while LOG
       and LOG_COUNT keep the earlier records
   * - Write to STATUS with bit 9 set, CLEAR, BIST_START, LOG_RELEASE
     - The flag is unchanged
   * - Start refused while busy (START_IGNORED)
     - The flag is unchanged, since no classification starts
   * - ``rst_core_n`` during a classification
     - The flag is 0 from the reset on. A STATUS read in the first cycle
       after the reset ends gets ERROR while the core is not yet online
       (section 4.1), and every read answered with OKAY returns bit 9 as 0
       until the next classification sets it
   * - ``ahb_hresetn`` alone
     - The flag is unchanged

The flag of a classification can be read until the next start edge, so a
host that reads the flag of every region lets the next start in only after
it has read STATUS.

8.2 ECO 2, register handshake after a core reset
------------------------------------------------

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 carry ECO 2, which gives them the
register handshake after a core reset of section 4.1 with its figures, at
``clk_core`` of 8.70 ns and of 7.50 ns alike. Nothing else changes at the
ports or registers. Release 4.0 has the same handshake in its RTL.

9 Release 4.0, 1,024 locations
==============================

Release 4.0 holds a region of 1,024 burst locations in deeper SRAMs and
classifies it with four lanes, one location per cycle, at ``clk_core`` of
8.70 ns. Every port, register and ordering rule is that of release 3.1
(release 1.1's function with ``STATUS.REGION_FAIL``) apart from the
differences listed below. Every rule of sections 2 to 8 that names location
511, 512 locations or a 9-bit field reads with the release 4.0 value.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - Item
     - Releases 1.1 to 3.1
     - Release 4.0
   * - ``cap_addr``, ``vd_addr``
     - 9 bits, locations 0 to 511
     - 10 bits, locations 0 to 1,023
   * - Verdicts of a region
     - 512 in consecutive cycles, ``vd_last`` with location 511 after edge
       ``T+518``
     - 1,024 in consecutive cycles, location ``a`` after edge ``T+7+a``,
       ``vd_last`` with location 1,023 after edge ``T+1030``
   * - Last log write and end of busy (section 5.1)
     - ``T+519``, a start at ``T+520`` is accepted
     - ``T+1031``, a start at ``T+1032`` is accepted
   * - Region, start edge to last verdict inclusive
     - 519 cycles
     - 1,031 cycles, against the specification's bound of
       ``4096 / LANES + 8`` = 1,032
   * - ``STATUS.REGION_FAIL`` setting edges (section 8.1)
     - ``T+7`` to ``T+518``
     - ``T+7`` to ``T+1030``
   * - Clear (section 5.1)
     - 512 write cycles, ends at ``T+513``
     - 1,024 write cycles, ends at ``T+1025``
   * - ``cap_ready`` and ``vd_ready`` after a core reset (section 4.1)
     - High in the cycle after edge ``R+515``
     - High in the cycle after edge ``R+1027``
   * - ``ID`` (0x0000)
     - 0x5246_4301
     - 0x5246_4401
   * - ``GEOMETRY.COLUMN_BITS``
     - 0 to 9, a write of 10 to 15 gets ERROR
     - 0 to 10, a write of 11 to 15 gets ERROR
   * - ``ROW_REPAIRn.ROW``
     - bits 8:0
     - bits 9:0
   * - ``COL_REPAIRn.COLUMN``
     - bits 8:0
     - bits 9:0. ``DQ`` stays in bits 21:16
   * - ``LOG_COUNT``
     - bits 9:0, 0 to 512
     - bits 10:0, 0 to 1,024
   * - ``LOG``
     - 0x1000 to 0x1FFC, 512 records, record ``i`` at ``0x1000 + 8i``
     - 0x2000 to 0x3FFC, 1,024 records, record ``i`` at ``0x2000 + 8i``.
       0x1000 to 0x1FFC is not decoded and gets ERROR
   * - Log record, burst location
     - bits 8:0
     - bits 9:0. Verdicts and counts keep their bits
   * - ``BIST_RESULTm``, first failing address
     - bits 8:0
     - bits 9:0
   * - ``BIST_ELEMENTn.DOWN``
     - 0: addresses 0 to 511, 1: 511 to 0
     - 0: addresses 0 to 1,023, 1: 1,023 to 0

A 1,024-record log holds a whole region, so the log still cannot overflow
within one classification. The background word ``D(a)`` of section 3.8 uses
the 10-bit address, so checkerboard and row stripe follow ``a[0]`` as
before. The three-lane option of section 7 is not offered in release 4.0.
