.. ---------------------------------------------------------------------------
.. design_review.rst    Plan review findings and their cover
.. ---------------------------------------------------------------------------

=========================
Barbel-RFC design review
=========================

1 Findings
==========

The plan was reviewed against the requirements by reading only, before any
design work, and a second reading later added the S rows. The G rows come
from a review of the power grid and fill section after the grid and the fill
were changed. The E rows come from a review of ECO 1 (specification,
section 12.1) and of its spare cells, made against the requirements by a
reader who had no part in the change. The D rows cover release 2.0 on the
compact outline (specification, section 13). D1 to D4 come from the review
of the plan's derivative, and D5 to D7 from a reading of section 13 by a
reader who had no part in it, who worked the area, pin, track, timing,
spare and scan cases through it on the trial layouts before the floorplan
was committed. The drop and the density windows could not be worked then,
since no sign-off run of the outline existed, and the sign-off run of
release 2.0 covers both. The T rows cover release 3.0, the 133 MHz grade
(specification, section 14), from the review of the plan's speed grade.
F1 to F6 come from a reading of section 14 by a reader who had no part in
it, who recomputed its budgets and timed the grade's routed layout and
release 2.0's database at 7.50 ns on the sign-off corner's parasitics.
Each finding is
listed below with its failing case, its severity, the fix now in the
specification and the testbench run or flow run that covers it. Bench runs are
named by their plusargs (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With candidates at a fixed rotation of the output byte, a half-burst
       byte-lane layout puts eight bytes on seven output bytes, so a
       codeword with two fail bits is reported correctable. Byte group 0 had
       no candidate in bank 8
     - high
     - The candidate table is derived from a listed set of scrambles, each
       reachable, with every output byte's 16 candidates spanning all nine
       banks
     - Generator check, model check at the start of every run,
       ``test=scrambles``
   * - R2
     - With three lanes a region took 1,031 cycles against a bound of 520
       for any lane count
     - medium
     - The bound follows the lane count (``2048 / LANES + 8``). Three lanes
       stay a half-rate sizing option
     - ``FIGURE region_cycles`` and ``FIGURE lanes`` of ``test=workload``,
       first-synthesis cell counts in runs/
   * - R3
     - A second region overwrote unread log records with nothing to mark it
     - medium
     - The log is held after a classification that wrote records, until
       released. A classification while held writes no records and sets
       LOG_OVERRUN
     - ``test=log``
   * - R4
     - A transfer in the first cycle after ``ahb_hresetn``, or a
       ``vd_start`` right after ``rst_core_n``, was lost behind a reset
       synchronizer
     - high
     - ``ahb_hresetn`` resets the hclk domain directly. ``vd_ready`` shows
       when a start is taken
     - ``test=resets``
   * - R5
     - A late acknowledge of an access from before ``ahb_hresetn``
       completed the next transfer with OKAY, and a core reset during an
       acknowledge returned reset data with OKAY
     - high
     - The core returns a busy level until its acknowledge falls, and the
       hclk side requests only when it reads low. After a core reset only
       unacknowledged transfers get ERROR
     - ``test=resets``
   * - R6
     - Busy ended at the last read, so a limit write or a start at
       ``T+514`` was taken while locations 508 to 511 were still judged
     - medium
     - Busy lasts to the last log write (``T+519``) and guards
       configuration, starts, the log restart and the lane clock gate
     - ``test=busy``
   * - R7
     - A region uncorrectable at all 512 locations wrapped a 9-bit count
       to 0
     - medium
     - A 10-bit record count (0 to 512)
     - ``test=log``
   * - R8
     - 256 capture pins did not fit on one layer beside a 190 um channel
     - medium
     - Capture pins use Metal3 and Metal5, and Metal5 straps stay off the
       west 50 um of each channel
     - Pin script and ``make check-floorplan`` in CI
   * - R9
     - The cells ceiling of 64,000 lets a netlist of up to 96,000 logic
       cells pass the size check
     - none
     - No change. 32,000 is an estimate that synthesis settings move by
       half. The planned size is held by the first-synthesis count and the
       die area at freeze
     - First-synthesis record in runs/
   * - S1
     - A port start and a host CLEAR or BIST_START taken in the same cycle
       had no defined winner, so either a start offered with ``vd_ready``
       high was lost or an OKAY host command never ran
     - high
     - ``vd_start`` wins whenever ``vd_ready`` is high. The host command
       taken in that cycle has no effect and is answered with ERROR
     - ``test=resets`` (collision cases)
   * - S2
     - A core reset close to a capture write can leave fails at a wrong
       location, and the bitmap was then used as valid
     - high
     - A core reset marks the bitmap invalid and empties the log. The core
       clears the bitmap by itself before ``cap_ready`` and ``vd_ready``
       rise
     - ``test=resets``
   * - S3
     - A March program overwrote held log records, and a log read during
       BIST returned test data with OKAY
     - high
     - BIST_START is refused while the log is held, a log read while BIST
       runs gets ERROR, and a March program sets the log count to 0
     - ``test=march``, ``test=log``
   * - S4
     - A two-cycle core reset just after the core took a host START found
       the request still raised and replayed it
     - high
     - The core's request synchronizer resets to high. The core takes no
       request and reports itself in reset until it reads low
     - ``test=resets``
   * - S5
     - After ``ahb_hresetn`` a new transfer changed the held address of a
       log read still waiting in the core
     - high
     - The core copies address, direction and write data into its own
       registers when it takes a request and uses only the copies
     - ``test=resets``
   * - G1
     - Free-area fill on an open 800 um window (Metal5 over a macro, or a
       sparsely routed channel) reaches about 80% (7.3 um gaps between 2.2 um
       straps at a 19 um pitch give (2.2 + 5.98 x 0.907) / 9.5), over the 75%
       window maximum and near the 60% global maximum
     - high
     - Drawn metal and fill together are held to 60% in every 100 um square
       of the fill, and the section states all three density rules
     - ``make density`` on the filled GDS, sign-off ``drc``
   * - G2
     - A 12 um free stretch cut at 4.5 um without gaps forms one 11.1 um
       filler shape, and a 5.3 um stretch leaves a 0.8 um piece
     - medium
     - None needed in the fill as built: cells are cut by 0.5 um gaps and
       parts under 1 um wide are dropped after the cut. The section now says
       so
     - ``make density``, sign-off ``drc`` (MnFil.a1, a2, b)
   * - G3
     - The drop was checked on the March workload alone, whose current lies
       in the macros. Capture current in the center band, about 775 um from
       the taps, gives about three times the drop of a spread load
     - low
     - The drop is checked on both peak workloads
     - ``make power-workloads``
   * - G4
     - The section gave the gather's crossing on Metal5 as the reason for no
       core Metal5 straps, while section 8.2 has no signal crossing a macro
     - low
     - The reason is restated: the channels and the center keep every signal
       layer for the gather's buses
     - Specification, section 10
   * - G5
     - "Every flip-flop is scanned" against spare scan flip-flops with tied
       inputs, which cannot be on a chain
     - low
     - Section 7.4 exempts the spare flip-flops
     - ``make check-scan`` (chains of functional flops)
   * - E1
     - The first ECO script left the flag's spare flip-flop on no chain, so
       release 1.1 would no longer be full scan, and the reason given (two
       chains would change) was wrong: stitching changes one chain
     - medium
     - The script stitches the flag into the ``clk_core`` chain link that
       it lengthens least, with that link's scan enable, so chain 6 holds
       378 flip-flops and no flip-flop is off the chains
     - ``make check-scan SCAN_STAGE=final`` on the ECO netlist, sign-off
       ``slack`` in ``shift``
   * - E2
     - The first script took each cell from whichever group was nearest,
       so the read multiplexer came from a second group: the status select
       net ran 365 um, the flag 381 um, read data bit 9 detoured 401 um, and
       the register file lost the free MUX2 of both groups. The mark net
       grew to 833 um on a NOR2B of size 1 (1.47 ns slew at slow)
     - low
     - The script chooses one group that holds every cell of the change and
       then its cells. The next state is built from two inverters and a
       NAND2, so the group's MUX2 serves the read. A spare buffer of the
       group nearest the mark's driver carries the mark, and the record's
       valid register keeps its short net
     - ``make eco1`` log of connections, sign-off ``slack`` and
       ``electrical`` on the ECO layout
   * - E3
     - The integration notes still said that spare flip-flops are held in
       reset by their tie, and the specification still gave tied inputs as
       the only reason for unscanned spares
     - low
     - The specification (sections 7.4 and 12.1) and the integration notes
       (sections 6.1, 9 and 11) describe release 1.1
     - Document reading
   * - D1
     - The register file, AHB slave and March controller moved into the
       corner west of bank 8 would need about 1,200 nets through channel C
       and over bank 8, which hold about 955 tracks
     - high
     - Bank 8 moves to the west core edge first, which opens the north end
       of the center under the pins. The register file, AHB slave and
       crossing stay beside their pins, and the March controller stays in
       the center
     - Global route of runs 017 and 018 (no overflow on real tracks)
   * - D2
     - The floorplan check allowed 52% to 62% utilization and the floorplan
       script always put bank 8 beside the center with channel C at 120 um,
       so the derivative would fail every check
     - medium
     - Outline, bank 8's place, channel C, placement density and the
       check's range are settings of the flow variant, with release 1.0's
       values as defaults. The derivative's range is 63% to 73%
     - ``make check-floorplan`` on both variants in CI, and the release
       digests of 1.0 and 1.1 (``make release-digests``)
   * - D3
     - Widening the center at the goal area shortens channels A and B,
       which reach 158 um, the least that holds channel B's capture pins,
       at about 69 um of widening
     - medium
     - The center is not widened. The outline taken sets channels A and B
       at about that least height (156.4 and 160.2 um) and the width by 3:2
     - Runs 017 and 018, with outline, channel heights, overflow and
       timing
   * - D4
     - Center width and density were stated on mixed bases, and the
       densest 50 um rows of the center reach about 66%, above the
       placement density of 0.55
     - low
     - Widths are stated macro to macro with the keep-outs beside them,
       and the variant's placement density is 0.62
     - Global placement overflow of runs 017 and 018
   * - D5
     - The tightest gcell of the compact outline lies in the 20 um between
       the west die edge and bank 6 (131%, against 104% in release 1.0),
       where about 90 nets climb past the bank, 25 capture registers of
       bank 6 among them placed in channel C. The section named the
       center as the main routing load
     - medium
     - Section 13.3 gives both places with their figures. Holding each
       channel's capture registers in a strip at its west end was tried and
       failed global routing (170% at channel B's west end), because half of
       them write the east column's banks. The placement of run 018 is
       kept, whose router finishes with no violation
     - Runs 018 and 019, sign-off ``drc`` and ``routing`` of release 2.0
   * - D6
     - Section 13 cited runs 017 and 018 and a sign-off configuration that
       the repository did not yet hold, so no figure of the outline could
       be traced
     - low
     - Records 017 and 018, their rows in the run table and
       signoff/barbel_rfc_compact.toml land with the floorplan
     - Run table, ``make signoff-compact``
   * - D7
     - A die-area goal of 3,337,000 um2 admits the 64% outline
       (3,330,150 um2), on which every pin and tap position of the section
       is wrong
     - low
     - The derivative's configuration holds the outline taken,
       3,183,545 um2, as its die-area goal
     - Sign-off ``goals`` of release 2.0
   * - T1
     - func, mbist and the layout constraints each set the period before
       sourcing the shared constraints, so a period given as a mode variable
       was overwritten. With func at 7.50 ns and mbist left at 8.70 ns,
       every sign-off check would pass with the March broadcast timed at
       8.70 ns
     - high
     - One period setting (``constraints/core_period.tcl``, 8.70 ns unless
       ``CLK_CORE_PERIOD`` is set) is read by func, mbist and the layout
       constraints, and release 3.0's configuration gives 7.50 ns to both
       functional modes. Shift keeps 40 ns
     - ``make check-period`` in CI on all four configurations, with its
       selftest on a configuration whose mbist mode is left at 8.70 ns
   * - T2
     - The plan gave the SRAM read 1.4 ns and an address path 5.5 ns. On
       the routed 1.0 log read the logic after the SRAM output gets 0.79 ns
       at 7.50 ns, and the address and data setup at slow is negative, so
       the lead would have been shortened on the wrong side
     - medium
     - Section 14 derives the read, input and enable budgets and the SRAM
       clock lead pin by pin from the Liberty, with signs, clock-branch OCV
       and register setup
     - Sign-off slack of release 3.0 on the SRAM read and input paths in
       every mode (runs 026 and 028)
   * - T3
     - ``vd_start`` has 4.35 ns of input delay, so about 2.3 ns remain at
       7.50 ns for at least 805 um to the sequencer's lane enables, and on
       2.0 a size-1 buffer on the port net took 0.68 ns
     - medium
     - ``vd_start`` gets a size-16 buffer at its pin, which repair keeps
       (run 023 showed placement's repair folding the port buffer away)
     - Port-path slack and the port-buffer item of sign-off
       ``electrical`` in func and mbist (runs 025 and 026)
   * - T4
     - The repair hits to both bank columns and the register read-back
       keep about 1.13 ns at 8.70 ns and would miss at 7.50 ns, with a
       size-1 NAND3 driving 0.125 pF at 1.69 ns slew, a case the levers left
       out
     - medium
     - Every path that would fail at 7.50 ns was listed from sign-off's
       parasitics first (run 022), and the flow repairs at those parasitics
       to a 0.2 ns margin, so weak cells on long wires are sized where they
       miss
     - Runs 022 to 025 and sign-off slack of release 3.0 (runs 026 and
       028)
   * - F1
     - The lead window's lower edge of 0.85 ns came from input hold alone.
       The worst read of release 2.0 (bank 6 to ``rd_q``, 0.87 ns and
       0.45 ns of setup) needs 1.05 ns, so it would miss by 0.20 ns at the
       edge and by 0.05 ns at the 1.0 ns aim
     - medium
     - The lower edge is the larger of the hold and read bounds, and the
       routed leads must lie within 1.08 to 1.35 ns. The grade's worst read
       needs about 0.44 ns, since its read registers lie in the strips
     - Sign-off slack of release 3.0 on the SRAM reads (run 026, routed
       leads 1.157 to 1.302 ns). In run 028 the routed leads are 0.899 to
       1.267 ns, six SRAMs lie below the window, and reads and hold are
       met at sign-off with 427 hold buffers
   * - F2
     - The hold bound was worked for SRAM clock branches of three or more
       stages, but six SRAMs of the grade sit behind two ``sg13g2_buf_16``
       stages, whose lead shrinks to 0.25 ns at fast from 0.85 ns at slow
       against the 0.32 ns needed
     - medium
     - The bound is given per branch kind, about 1.0 ns for two stages and
       1.08 ns for one, within the window of F1
     - Sign-off hold of release 3.0 at fast in every mode (runs 026 and
       028)
   * - F3
     - Section 14.5 said that a tree of size-4 buffers and up cuts levels
       and insertion delay. The grade's registers sit behind 10 to 14
       buffers and arrive at 1.978 ns at slow, against 1.981 ns on
       release 2.0
     - medium
     - The section gives the measured tree and claims no cut. The size-4
       tree is kept because it takes the size-2 buffers out of the trunk
     - ``make VARIANT=fast clock-report`` (run 026)
   * - F4
     - Figures of sections 14.2 to 14.6 taken from release 2.0's database
       (the enable path of 4.76 ns, the tree means, the port slacks, the
       hold-buffer split) were cited to run 021, whose record does not hold
       them. Re-timed on that database they differ by up to 0.09 ns
     - low
     - Closed. Run 035 timed the release databases of 1.0, 2.0 and 3.0 one
       corner in each session and holds every figure of section 14 that no
       run record held, among them the tree means of 2.035 and 0.834 ns,
       which equal sign-off's. The port slacks are its own, and run 026's
       re-timing is no longer cited. The trial figures of run 026 gave way
       to release 3.0's. The shortest input path moved to 0.18 ns, which
       puts the window's lower edge at 1.10 ns, and the longest mask path
       to 7.08 ns
     - Run 035 (``make grade-figures``), with runs 022 and 028 for the
       figures they hold
   * - F5
     - The input budgets were worked at the 1.0 ns aim, while the routed
       leads reach 1.30 ns and the window 1.35 ns, where every budget is
       0.35 ns shorter
     - low
     - Section 14.3 gives the budgets at the window's upper edge (enables
       4.76 ns), which the grade meets with 1.58 ns to spare
     - Sign-off slack of release 3.0 on the SRAM enables (run 026)
   * - F6
     - The hold bound left out the BIST inputs, which have the same checks
       on shorter paths. Release 2.0 has at least 114 hold cells on them
       and the grade 3
     - low
     - Section 14.3 expects a few hold buffers on the BIST inputs
     - Sign-off hold in mbist (run 026)

2 Power recovery
================

The P rows come from a review of the power recovery plan of release 3.1
(specification, section 15) by a reader who had no part in it. The reader
recomputed its figures from the kit's Liberty files of the clock gate, a
size-8 buffer and both SRAM macros, and worked the gating, mode, window and
target cases through it. Each finding is listed below with its failing case,
its severity, the fix now in the specification and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - With the verdict registers gated by E4's valid, the last verdict
       leaves at ``T+518`` with ``vd_valid`` and ``vd_last`` high, the gate
       blocks the edge at ``T+519``, and both stay high, so the result
       sequencer sees location 511 in every later cycle. A sequencer gated
       by busy gets no edge at ``T`` and never samples ``vd_start``, and the
       March start and the log overrun bit fail the same way. An enable
       that holds ``vd_start`` ends the port path at the gate's enable pin,
       clocked 0.47 to 0.66 ns ahead of the registers at slow, on a path
       that had -0.06 ns at 7.50 ns before its pin buffer
     - high
     - Each enable covers every cycle in which its group must change, its
       load condition or its own busy or valid state. The verdict gate's
       enable is ``rd_valid | (|valid_q) | vd_valid``. Registers that change
       with a port event (busy, ``cap_ready``, ``vd_ready``, the start, the
       log overrun and restart) stay on the ungated clock, no enable
       depends on ``vd_start``, and section 15.4 states every enable
     - ``test=edges`` case 1 (``vd_valid`` and ``vd_last`` low for 60
       cycles after the last verdict) and its held-log case, and the locked
       ``test=workload``, at 7.50 ns on RTL and netlists
   * - P2
     - At slow a 512x64 read costs 55.9 pJ and a write 66.3 pJ, so ten
       macros busy in every cycle at 7.50 ns draw at least 71 mW, against
       the 56.9 mW average of the March run. Nine banks written and then
       read in every cycle put the capture window near 120 mW, about 1.4%
       of drop against 1.6%
     - medium
     - March is windowed too, one window for each program that runs
       operations, without the host's reprogramming between programs, and
       the capture window is measured rather than estimated
     - The windowed power runs of every release, ``make power-workloads``
   * - P3
     - In the capture window every cycle writes or reads all nine banks, so
       gating saves only the idle half of the read and capture registers,
       about 6.9 mW, and 10 to 14 mW with the rest, 8 to 12% of 120 mW. A
       single 15% target would be missed if the capture window were the
       peak
     - medium
     - Both windows of release 3.0 are split by unit and kind before the
       levers are chosen, a bank whose capture slice is all zero is not
       enabled, and the targets are set per window
     - The windowed split of release 3.0 (specification, section 15.3) and
       the SRAM rule (section 15.5), with the zero-slice case of
       ``test=edges``
   * - P4
     - The targets compared each release's larger window, while the goal
       compared release 3.1's peak window with release 3.0's figure on the
       same window, so one could pass and the other fail. The drop per mW
       differs by workload (0.0117% capture, 0.0088% March), and only one
       window was judged for drop
     - medium
     - The peak is defined once, as the larger of the two windows. Both
       windows and idle of every release are judged for power and drop
       against 1.6%, each configuration holds its peak window, and the goal
       is release 3.1's peak against 90% of release 3.0's
     - ``make power-workloads`` on every release, which fails unless the
       configuration's window is the peak, and the ``power_mw`` goal
       (142.70 mW) of release 3.1's sign-off configuration
   * - P5
     - With the capture gate's enable tied high, ``wr_mask_q`` and
       ``wr_addr_q`` load the port in every cycle, as in release 3.0. The
       SRAM writes are still qualified by ``wr_valid_q``, so every port
       matches cycle by cycle and no test can catch the mutant
     - low
     - None in the testbench, which reaches the design only through its
       ports. The sign-off command sets aside a mutant that its proof shows
       to change no output, and a survivor that the proof does not decide
       stays listed with its reason (specification, section 15.8)
     - Sign-off's mutant check on the patched RTL, with mutant 110 (the
       capture gate held open) set aside by the proof

The Q rows come from a reading of section 15 against the first placement
and clock tree of release 3.1 by a reviewer who had no part in the section,
the RTL patch or the layout. The reader applied the patches, queried the
placed database and priced the SRAM accesses of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - Bank writes now follow the fail data. In the workload run the banks
       take 108 to 168 writes of 512, and priced as the power check prices
       them they draw 31.1 mW, against 67.5 mW with every bank written. A
       region with a fail in every bank slice brings the 67.5 mW back, so
       the workload's window understates a dense region by about 36 mW and
       the drop check sees only the lower figure
     - medium
     - A dense capture window is judged as well. The testbench's dense run
       captures every location once with a fail in every bank slice, then
       classifies, and marks its window like the workload run. Both
       capture windows are judged for power and drop on every release, and
       the peak is the largest of them and the March window. Section 15.5
       gives 108 to 168 writes
     - ``make power-workloads`` on every release (dense window)
   * - Q2
     - The power check prices an SRAM's clock-pin energy from the duty
       cycles of its enables as if they were independent. Counted exactly,
       the accesses of release 3.0's capture window give about 9.9 mW a
       bank against the 7.9 mW reported, about 111 mW for the window, and
       overstate the SRAM rule's saving (36.3 mW against 31.4 mW)
     - medium
     - The window figures rest on the macros' Liberty and the power check's
       pricing of their enables, and sections 15.3, 15.7 and 15.10 mark
       them as estimates. The targets compare releases priced the same way
     - Sections 15.3 and 15.10
   * - Q3
     - The SRAM clock branch's stage search reaches at best 0.987 ns of
       lead for group 0 and 0.956 ns for group 3, below the window of 1.08
       to 1.35 ns, and the pins' spread (0.40 ns) is wider than the window
     - low
     - See section 15.6 for the leads that the flow reaches
     - Release 3.1's clock report and sign-off hold
   * - Q4
     - Two mutants of the new logic would pass every run: the OR of the
       verdict tags dropped from the verdict gate's enable (the other two
       terms already cover every edge from ``T+2`` to ``T+519``), and a
       bank's slice OR stuck at 1, which only undoes the SRAM rule
     - low
     - Both change no port. Section 15.8 lists them with the gates held
       open as mutants that the bench cannot catch, and the first would be
       set aside by the command's proof
     - Sign-off's mutant check on the patched RTL
   * - Q5
     - Every gate's test enable is ``test_mode``, high in every scan
       pattern, so no pattern exercises a functional enable, and a stuck
       verdict enable escapes scan test. Release 3.1 raises the gated
       registers from 3,450 to 5,480
     - low
     - None in release 3.1. The test enable stays ``test_mode`` as in
       release 1.0, and no ATPG is run, so the coverage that ``scan_en``
       would give cannot be measured. It stays listed with the ATPG item
     - Open
   * - Q6
     - Section 15.3 gave programs 7 to 9 of release 3.0 as not measured,
       while the runs held 138.69, 138.81 and 147.14 mW
     - low
     - Entered
     - Section 15.3

3 Derivative with deeper memories
=================================

The M rows come from the review of the plan of release 4.0 (specification,
section 16) before any design work. Each is listed below with its failing
case, its severity, the fix now in the plan and the specification, and the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The die-area backstop allowed cells 10% above an estimate of
       625,000 um2, 687,500 um2, which with the SRAMs' 2,515,698 um2 gives
       a 56% die of 2,969 by 1,993 um, 5,916,900 um2, above the backstop
       of 5,880,000 um2 then. A first synthesis 6.6% above the estimate
       would have failed a locked limit with its own 56% outline. The
       estimate also started from release 1.0's area, while the sources are
       release 3.1's
     - medium
     - The estimate is about 630,000 um2 and the backstop 5,930,000 um2,
       the 56% outline with cells 10% above it
     - The derivative's first synthesis (621,984 um2 with scan, 1.3% under
       the estimate) and the outline of section 16.3, 5,800,620 um2, and
       the die-area goal of its sign-off run (run 037)
   * - M2
     - The power estimate took the 1024x64 energies at slow (68.0 and
       86.2 pJ) and gave March about 120 mW, while the power check prices
       the SRAMs at typical (91.8 and 110.9 pJ, 1.36 times the 512-location
       set), so March is about 130 mW and a dense capture cycle about
       109 mW into the banks
     - low
     - The specification gives the typical energies and the estimates of
       about 99, 130 and 109 mW, about 1.1% of drop
     - The windowed power and drop of March, capture, dense capture and
       idle on the derivative (run 037)
   * - M3
     - The longest write path was given as 2,400 um, while ``A_DIN[63]``
       and ``A_BM[63]`` lie at the macro's east end, about 2,950 um from
       the capture registers at 56%, and the bank enable's slice OR, which
       travels about 2,500 um to an east bank's ``A_MEN`` with up to
       0.97 ns of setup, was left out of the enable paths
     - low
     - The plan gives about 2,950 um and names the slice OR among the
       enable paths that bound the lead window from above
     - The SRAM path listing of the first placement (run 036, section
       16.2) and sign-off setup in ``func`` and ``mbist`` (run 037)

The N rows come from a reading of section 16 against the derivative's
first placement and routed layout by a reviewer who had no part in the
section, the patches or the layout. The reader timed the placed and routed
databases one corner a session and recomputed the section's budgets from
the macros' Liberty and LEF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - N1
     - The window's upper edge of 1.54 ns came from the address path alone
       and from an earlier trial placement. Bank 7's mask from
       ``u_sequencer.bank_wen_q[7]`` takes 7.53 ns behind 20 inverters at
       a setup of -0.689 ns, which allows 1.44 ns, so a lead of 1.50 ns at
       bank 7 lay inside the stated window and failed that path
     - medium
     - Each macro's upper edge is its own worst input slack with ideal
       clocks less 0.16 ns, read from the release's placement listing
       (section 16.2)
     - ``make deep-leads`` in the sign-off chain (runs 037 and 039)
   * - N2
     - The flow's clock report that the section cited was written before
       the final database was replaced, and on the present database the
       flow's own arrival procedure reads banks 1 and 3 at 1.100 ns, on the
       lower edge
     - medium
     - The leads are read by ``make deep-leads`` on the final database with
       sign-off's parasitics at slow, one corner a session, after the
       sign-off run that extracts them. Banks 1 and 3 read 1.157 ns there
     - ``make deep-leads`` (run 037)
   * - N3
     - The section said that every input path was listed, while the listing
       holds the worst setup path of each functional pin group and no BIST
       pin or hold path
     - low
     - The claim is narrowed. BIST inputs keep at least 4.9 ns of setup and
       every SRAM input 0.23 ns of hold in the routed layout, and sign-off
       times both
     - Sign-off slack in every mode (run 037)
   * - N4
     - The clock-to-output was given as 7.27 to 7.58 ns and 7.67 ns against
       6.49 ns, mixing a derated figure with an underated one, and the
       address checks were said to differ from the 512x64 macro's
     - low
     - The section gives 7.16 to 7.58 ns, 7.71 ns derated against 6.82 ns,
       and equal checks
     - Section 16.2
   * - N5
     - The height left out the 18.86 um gap between rows 1 and 2, and the
       channels and center were given as 284 and 1,331 um against 279.68
       and 1,330.40 um in the layout
     - low
     - Corrected in the specification and the flow settings
     - Section 16.3
   * - N6
     - The configuration's die-area goal was the backstop of 5,930,000 um2,
       so a larger outline up to the backstop would pass
     - low
     - The goal is the outline taken, 5,800,620 um2
     - The goals check of the derivative's sign-off
   * - N7
     - The floorplan cited the grid of section 8, which is the floorplan of
       release 1.0, while the grid stands in section 10
     - low
     - Corrected
     - Section 16.4
   * - N8
     - The smaller outline was said to fail at the same settings as the 56%
       outline, while it ran at a placement density of 0.66 against 0.45,
       and neither trial had the placer's routability aim
     - low
     - The section gives the settings of both trials and states that the
       smaller outline was not tried with the aim. The 56% outline is the
       starting utilization that the specification fixes
     - Run 036

The H rows cover the register handshake after a core reset (specification,
section 16.10). H1 is the fault of release 4.0 as first delivered, found
when the block was checked against the interface document. H2 to H4 come
from a reading of section 16.10 and the interface document's sections 4 and
6 against the mended RTL by a reviewer who had no part in the change, who
worked the cases in the simulator with late synchronizer resolution
modelled.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - A host START whose address phase lay inside a core reset of one
       ``clk_core`` period, released 0.3 ns after that ``hclk`` edge, was
       answered ERROR and still ran in the automatic clear, setting
       START_IGNORED. The core went online once its request synchronizer
       read low, while the hclk side raised the request on its copy of the
       online level from before the reset and refused it afterwards
     - high
     - The core goes online only after an offline acknowledge flag, cleared
       as the reset asserts, confirms that the hclk side has seen the reset
       and holds no request. Releases 1.0 to 3.1 get the same order by
       ECO 2 (interface, section 8.2)
     - ``test=resets`` (384 STARTs over one or two core resets), run 039
   * - H2
     - With ``test_mode`` high the reset synchronizers are bypassed, and a
       core reset just after the core went online let the flag load from a
       copy of the online level taken before the reset, so a refused read
       ran again
     - low
     - No change. With ``test_mode`` high the SRAM enables are held off and
       no function is defined. The interface document, section 6, now says
       so, and section 16.10 gives the order for ``test_mode`` low only
     - None. The scan shift check runs with ``test_mode`` high and no
       transfers
   * - H3
     - A core reset that cut a transfer whose request was raised put the
       first normal answer at the seventh ``hclk`` edge after the release,
       outside the stated 5 or 6
     - low
     - The documents give 5 or 6, or 6 or 7 where a reset that spans no
       ``hclk`` edge cut a raised request, and at most 8
     - ``test=resets`` (the first answer after 128 resets with nothing in
       flight and 128 that cut a read), section 16.10
   * - H4
     - A CLASSIFY write whose request rose just before ``ahb_hresetn`` fell
       was never taken by the core, while the interface document said that
       an access requested before the AHB reset still completes. Unchanged
       since release 1.0
     - low
     - The document says that an access the core has taken completes, and
       a write cut in its data phase may or may not take effect
     - ``test=resets`` (40 writes cut by a short AHB reset, old or new value
       read back)

The E rows come from a review of ECO 2 on releases 1.0 to 3.1
(specification, section 12.2) by a reviewer who had no part in it, who read
the script, the ECO reports and the final netlists of the five releases
before and after the change, and the first sign-off results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The two stages of a synchronizer sat on different clock leaves: in
       1.0 and 1.1 the reset synchronizer on ``clknet_leaf_4_hclk`` and
       ``clknet_leaf_1_hclk``, in 3.1 on ``clknet_leaf_14_hclk`` and
       ``clknet_leaf_13_hclk``, and the core's copy on
       ``clknet_leaf_43_clk_core`` and ``clknet_leaf_45_clk_core``, while
       the documents said they share a leaf. Each stage took the nearest
       leaf with room for one load
     - low
     - The script puts both stages on the leaf nearest the first that can
       take both, and 3.1's now share ``clknet_leaf_12_hclk`` and
       ``clknet_leaf_42_clk_core``. In 1.0 and 1.1 no ``hclk`` leaf can
       take both, so they stay on two leaves and the documents say so
     - Sign-off hold between the stages of the five releases, run 041
   * - E2
     - The scan-enable candidates held the clock gates' test-enable nets,
       whose pin is also named ``SCE`` (three in 1.0, nine in 3.1). None
       was taken in these five layouts, but a flip-flop so connected would
       shift and never capture in test mode
     - low
     - Only the scan enables of functional scan flip-flops are taken. The
       choices of the five layouts are unchanged
     - ``make check-scan`` on each final netlist, run 041
   * - E3
     - The raw reset and ``test_mode`` were said to come from the nearest
       net of their trees, while only the core reset synchronizer's input
       and the ``test_mode`` port net can be taken, since an inverter
       follows that port. In 3.1 the two nets grew to about 1,030 and
       1,440 um of route
     - low
     - Specification 12.2 says which nets are taken. No slew, capacitance
       or fanout limit is broken
     - Sign-off ``electrical`` and ``slack`` of 3.1, run 041
   * - E4
     - The documents were stale for these releases: the reset table and
       chain counts of the integration notes, the resets of specification
       7.2 and 7.3, row H1, a reference to a missing section, and a margin
       of 16.0 ns for the AHB-reset direction at 7.50 ns given as if clock
       insertion and the crossing wires took none of it. The direction
       still holds
     - low
     - Corrected
     - Specification sections 7.2, 7.3 and 12.2, integration notes sections
       4, 6.1, 9.1 and 11.2
   * - E5
     - The sign-off gate-level run of the ECO netlists does not run
       ``test=resets``, so the handshake on the final netlist rested on
       equivalence alone, and 3.0's mutant run used 8.70 ns
     - low
     - ``make resets-netlist`` runs ``test=resets`` on each final netlist,
       and fails on the netlist before ECO 2. The mutants run at each
       release's period
     - The own checks of the five releases, run 041
