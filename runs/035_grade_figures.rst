.. ---------------------------------------------------------------------------
.. 035_grade_figures.rst    Grade section figures on the release databases
.. ---------------------------------------------------------------------------

Run 035: figures of the grade section on the release databases
==============================================================

The grade section of the specification (section 14) marked about a dozen
figures of releases 1.0 and 2.0, and of the trial layout of run 026, as held
by no run record (review row F4). This run reads them again from the
databases of the release run of 3.1 (run 034). The final DEFs of releases
1.0, 2.0 and 3.0 that it reads have the SHA-256 digests of
``runs/release_digests.txt`` (be07e108, 276185ba and 4b90472d), and the
sign-off parasitics are those that each release's sign-off run of run 034
extracted from them. Nothing was built.

Method
------

``flow/grade_figures.tcl`` reads a final DEF with the kit's LEFs, the
Liberty of one corner, one SPEF and the func constraints, and times it in
openroad. Each session holds one corner only. The path figures are taken
from ``report_checks`` by the names that the specification gives, and the
clock figures as in ``flow/clock_arrival.tcl`` (midway between early and
late, SRAMs and clock gates left out of the register tree). Hold buffers are
the cells named ``hold*``, each counted for every SRAM that its output
reaches through logic before the next register. The seven sessions are
listed below.

.. list-table::
   :header-rows: 1

   * - Session
     - Release
     - Corner
     - Parasitics
     - ``clk_core``
   * - ``base_slow_flow``
     - 1.0
     - slow
     - flow's extraction
     - 8.70 ns
   * - ``compact_slow_flow``
     - 2.0
     - slow
     - flow's extraction
     - 8.70 ns
   * - ``compact_slow_signoff``
     - 2.0
     - slow
     - sign-off, 1.12 of the capacitance
     - 8.70 ns
   * - ``compact_slow_signoff750``
     - 2.0
     - slow
     - sign-off, 1.12 of the capacitance
     - 7.50 ns
   * - ``compact_fast_signoff``
     - 2.0
     - fast
     - sign-off, 0.88 of the capacitance
     - 8.70 ns
   * - ``compact_typ_signoff``
     - 2.0
     - typical
     - sign-off, nominal
     - 8.70 ns
   * - ``fast_slow_signoff``
     - 3.0
     - slow
     - sign-off, 1.12 of the capacitance
     - 7.50 ns

Each figure was read on the parasitics of its original where the original
shows them. The release 1.0 log read reproduces on the flow's extraction
and not on sign-off's, where a trial session of the same script gave 0.934,
7.753 and 1.733 ns for the SRAM clock, its output and the register clock.
The release 2.0 path figures reproduce on sign-off's.

The command was ``make grade-figures BUILD=<build of run 034>``. It ran the
seven sessions one after another on one thread, at up to 670 MB each, in
2 min 49 s to 3 min 30 s over three runs that gave the same report, and
wrote ``build/grade_figures/grade_figures.txt``. It fails
where a database or a named path is missing, or a line that the section
reads is absent from a session's report.

.. code-block:: text

   log_read     clock_to_output            6.816
   log_read     after_output               0.573
   named        mask                       7.011 clock_to_q 0.373 check -0.738 slack 1.066
   inputs_max   data                       7.079 clock_to_q 0.367 check -0.863
   named        data_log_direct            0.179 clock_to_q 0.175 check 0.342 slack 0.115
   hold         into_short_branches        603
   ports        ahb_out                    slack 9.525 u_ahb.hrdata[26]$_DFFE_PP_ -> ahb_hrdata[26]
   fraction     bank1                      0.545
   grade figures: 7 sessions, report in build/grade_figures/grade_figures.txt

Figures
-------

The measured figures are listed below against those that section 14 gave
before this run.

.. list-table::
   :header-rows: 1

   * - Figure (section)
     - Before
     - Run 035
     - Database and parasitics
   * - Log SRAM clock, output, clock-to-output (14.2)
     - 0.89, 7.71, 6.82 ns
     - 0.892, 7.708, 6.816 ns
     - 1.0, flow's extraction
   * - Host data register clock and setup (14.2)
     - 1.60, 0.34 ns
     - 1.603, 0.340 ns
     - 1.0, flow's extraction
   * - Logic and wire after the log output (14.2, 14.3)
     - 0.59 ns
     - 0.573 ns
     - 1.0, flow's extraction
   * - Longest enable, address and mask path (14.2, 14.3)
     - 4.76, 7.71, 7.01 ns
     - 4.757, 7.711, 7.079 ns
     - 2.0, sign-off
   * - Hold buffers on the BIST inputs (14.3)
     - 3 (run 026 layout)
     - 7 (116 in release 2.0)
     - 3.0 netlist
   * - Routed SRAM clock leads at slow (14.3)
     - 0.96 to 1.03 ns
     - 0.880 to 0.995 ns (2.0: 0.920 to 1.066 ns)
     - 1.0 and 2.0, flow's extraction
   * - Shortest input paths at fast (14.3)
     - 0.19 to 0.20 ns
     - 0.179 to 0.204 ns
     - 2.0, sign-off
   * - Register tree and SRAM clock pins at fast (14.3)
     - 0.83, 0.39 to 0.60 ns
     - 0.834, 0.385 to 0.596 ns
     - 2.0, sign-off
   * - Register tree at slow, fraction kept at fast (14.3)
     - 2.035 ns, 0.41
     - 2.035 ns, 0.410
     - 2.0, sign-off
   * - Fraction kept at fast, branches of three or four and of one or two stages (14.3)
     - 0.42 to 0.44, 0.49 to 0.54
     - 0.421 to 0.440, 0.489 to 0.545
     - 2.0, sign-off
   * - Lead at fast of banks 0 to 3, 5 and 7 (14.3)
     - 0.24 to 0.27 ns
     - 0.238 to 0.270 ns
     - 2.0, sign-off
   * - Hold buffers into banks 0 to 3, 5 and 7, and into the others (14.3)
     - 603 of 969, 8
     - 603 of 969, 8
     - 2.0 netlist
   * - Log read and bank 6 read, wire and logic and setup (14.3)
     - 0.80 and 0.34, 0.87 and 0.45 ns
     - 0.805 and 0.342, 0.873 and 0.450 ns
     - 2.0, sign-off
   * - Port slacks at 7.50 ns: capture, ``vd_start``, ``cap_ready``, verdict (14.4)
     - +1.536, +0.280, +0.391, +1.216 ns (run 026)
     - +1.448, +0.317, +0.471, +1.255 ns
     - 2.0, sign-off
   * - AHB-Lite port slack at 7.50 ns (14.4)
     - +9.525 ns
     - +9.525 ns
     - 2.0, sign-off
   * - ``vd_start`` reference late, capture early (14.4)
     - 0.10, 0.10 ns
     - 0.102, 0.099 ns
     - 2.0, sign-off
   * - Register tree at slow: mean, range (14.5)
     - 1.885 ns, 1.825 to 2.005 ns
     - 1.894 ns, 1.810 to 2.016 ns
     - 2.0, flow's extraction
   * - Registers, buffers ahead of one, behind nine, behind a gate (14.5)
     - 5,786, 7 to 9, 2,430, 3,450
     - 5,786, 7 to 9, 2,430, 3,450
     - 2.0 netlist
   * - Fourth level of the trunk, registers behind a size-2 buffer (14.5)
     - 8 buffers with 3 ``sg13g2_buf_2``, 2,167
     - 8 buffers with 3 ``sg13g2_buf_2``, 2,167
     - 2.0 netlist
   * - Buffers ahead of a register, release 3.0 (14.5)
     - 10 to 14 (run 026 layout)
     - 9 or 10, none of size 2
     - 3.0 netlist
   * - Register tree mean at slow, 3.0 against 2.0 (14.5)
     - 1.978 against 1.981 ns (run 026)
     - 1.909 against 2.035 ns
     - 3.0 and 2.0, sign-off
   * - Leakage of release 2.0 (14.6)
     - 0.05 mW
     - 0.0534 mW
     - 2.0, typical, sign-off

Where sign-off's report of run 034 holds the same figure, it agrees: tree
means of 2.0354 and 0.8336 ns for release 2.0 and 1.9095 ns for 3.0, setup
slack of +0.313 ns on the address path at 8.70 ns, and 0.0533 mW of
leakage.

Changes to the section
----------------------

The figures of the section's derivations that moved are listed below,
each with those worked again from it.

.. list-table::
   :header-rows: 1

   * - Figure of section 14
     - Before
     - Now
   * - Shortest input path, and the data and mask lead needed at fast
     - 0.19 ns, 0.32 ns
     - 0.18 ns, 0.33 ns
   * - Lead at fast needed by addresses and enables
     - 0.28, 0.13 ns
     - 0.29, 0.14 ns
   * - Hold bound at slow, branches of three stages or more and of one
     - 0.85 ns, 1.08 ns
     - 0.86 ns, 1.10 ns
   * - Lower edge of the lead window
     - 1.08 ns
     - 1.10 ns
   * - Hold left at fast at the 1.0 ns aim
     - 0.07 ns
     - 0.06 ns
   * - Lead needed by the release 1.0 log read, at 7.50 and 6.67 ns
     - 0.66, 1.49 ns
     - 0.64, 1.47 ns
   * - Longest mask path of release 2.0
     - 7.01 ns
     - 7.08 ns

The shortest input path is ``u_verdict.rec_count_q[1]`` to ``A_DIN[33]`` of
the log SRAM, a ``sg13g2_sdfrbpq_2`` that drives the pin with no gate
between (0.175 ns clock-to-Q). The section's own examples keep 0.188 and
0.204 ns. The mask path of 7.01 ns is the one with the least slack, while
a path from the same register to another mask pin of bank 3 takes 7.08 ns
at a larger negative setup.

The figures of the trial layout of run 026 were replaced by those of release
3.0: 7 hold buffers on the BIST inputs for 3, 9 or 10 clock buffers ahead of
a register for 10 to 14, and a tree mean of 1.909 ns for 1.978 ns. The routed
leads of run 026 (1.157 to 1.302 ns) were removed, and the sentence now
gives release 3.0's estimate and routed leads of run 028. Release 3.0's tree
arrives 0.126 ns earlier than release 2.0's, so the sentence that the
size-4 tree does not cut the insertion delay was removed. Run 026's
re-timing of release 2.0 (tree means of 1.981 and 0.773 ns, and the four
port slacks it listed) differs from both this run and sign-off, so section
14 no longer cites it.

Not checked
-----------

The flow's own clock report, which times both corners in one session with
the router's timer, differs from this run on the same extraction. For
release 1.0 it gives a mean of 1.874 ns and leads of 0.956 to 1.027 ns (this
run: 1.765 ns, 0.880 to 0.995 ns), and for release 2.0 1.885 ns and 0.834
to 1.116 ns (this run: 1.894 ns, 0.920 to 1.066 ns). The cause was not
sought. Section 14 gives both where it cites the flow's figures.

Releases 1.1 and 3.1 were not read, only the func constraints were timed,
and the Liberty figures of section 14.2 and the 2 mm of wire on the address
path were not read again. On the sign-off parasitics at slow the SRAM clock
leads of release 3.0 are 0.966 to 1.348 ns, the log SRAM's 0.002 ns below
the window's upper edge. The window's lower edge of 1.08 ns also stands in
section 15 of the specification and in other documents, which this run did
not change.
