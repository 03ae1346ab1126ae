.. ---------------------------------------------------------------------------
.. 011_views.rst    Hand-off views and their read-back
.. ---------------------------------------------------------------------------

Run 011: hand-off views and their read-back
===========================================

The views for the chip's top are built from the routed database with
``make views`` and read back with ``make views-readback``. They were first
built on a frozen copy of the results of run 008 (commit 070c004), where the
scripts were written, and then by ``make signoff`` of run 012 (commit
547fb29) from the signed database, where both targets passed in 382 s. The
layout tool writes every view but the GDS, which is the filled GDS that
sign-off read. Sizes below are those of run 008's copy; the views of run 012
differ from them by under 5%. The views are listed below.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size (MB)
   * - Layout
     - ``barbel_rfc.gds``
     - 78.4
   * - Netlist, without and with supplies
     - ``barbel_rfc.v``, ``barbel_rfc_pg.v``
     - 5.2, 6.4
   * - Abstract
     - ``barbel_rfc.lef``
     - 4.5
   * - Parasitics, slow (max RC) and fast (min RC)
     - ``barbel_rfc_slow.spef``, ``barbel_rfc_fast.spef``
     - 84.8, 79.8
   * - Constraints of each mode
     - ``barbel_rfc_func.sdc``, ``barbel_rfc_mbist.sdc``, ``barbel_rfc_shift.sdc``
     - 0.33 each
   * - Timing model of each corner
     - ``barbel_rfc_slow.lib``, ``barbel_rfc_fast.lib``
     - 2.6 each

Both netlists leave out the fill and decap cells but keep the 308 antenna
diodes, which the flow's final netlist drops. Each diode loads its net by
about 1 fF, and the SPEF names their pins. VDD and VSS are special nets
without block pins, so they are made ports for the supplied netlist, the
same two pins that the abstract has.

Parasitics
----------

The kit's own max and min rule sets for the extractor cannot be used. On
this layout they give about three times the capacitance of the flow's rules
(2,586 against 885 pF at nominal, both by OpenROAD's extractor on the DEF).
With the max set, in the layout tool, one SRAM address net came to 0.52 pF
and setup to -7.6 ns. Each corner therefore takes the flow's rules with every capacitance
scaled by the spread of the kit's sets, 1.12 at slow and 0.88 at fast, and
resistance left nominal. The slow SPEF holds 1,008.95 pF and the fast one
792.75 pF, against 900.85 pF in the flow's own SPEF, on the same 40,652
nets.

The layout tool's extractor and OpenROAD's do not agree on these rules. The
functional mode was timed in OpenROAD on each pair of SPEFs:

.. list-table::
   :header-rows: 1

   * - Extraction of the scaled rules
     - Total, slow and fast (pF)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Layout tool (the views)
     - 1,008.95, 792.75
     - +1.441
     - -0.023
   * - OpenROAD, on the DEF
     - 991.6, 779.1
     - +1.475
     - +0.028
   * - Sign-off, run 008
     -
     - +1.475
     - +0.028

OpenROAD's extraction gives exactly the sign-off figures. On the views' SPEF
of run 008 one endpoint missed hold by 23 ps at the fast corner, the log
SRAM's ``A_DIN[0]`` from ``u_verdict.rec_addr_q[0]``. The SRAM clock branch
of run 010 widened that margin, and on the signed layout of run 012 the
views give +0.041 ns of hold at fast against +0.056 ns in sign-off and
+0.067 ns on the flow's extraction, so the views are the more pessimistic of
the three and the top can read them as they are. The register's clock path
was not compared between the extractors.

Constraints and timing models
-----------------------------

Each mode's SDC was read in the layout tool on the routed database and both
SPEFs, with the clock tree marked as built, and written flat with
``write_sdc``. Port delays keep the reference register that the helper chose
(``-reference_pin``), so they hold at both corners. The writer names the
slow library on every driving cell, which a session with the fast corner
alone cannot find, so that name is taken out. No file sources anything.

The timing models come from the flat functional SDC without any
``set_driving_cell``, in one session a corner. The top drives each port with
a cell of its own, which it times itself, so a driver kept in the model
would be counted twice: on clock ports in every arc, on data inputs in their
setup and hold. Each model has 628 setup and 627 hold groups, and an early
and a late clock-to-output group for each of the 71 outputs. The one-corner
rule matters in this tool too.
A fast model written with both corners loaded took the slow corner's
minimum period (7.299 ns for ``clk_core`` and 3.734 ns for ``hclk``, where
the fast corner alone gives 2.874 and 1.846 ns). Its clock-to-output arcs
were not affected (``ahb_hreadyout`` 0.333 ns at fast, 0.800 ns at slow).

Read-back
---------

Liberty and SPEF were read in OpenSTA, one corner a session, with the kit's
cell and SRAM libraries of that corner. Constraints were read in OpenROAD,
once as the original mode file with its helper and once flattened, on the
views' netlist and both SPEFs. The abstract was read into OpenROAD with the
technology LEF, and the GDS into KLayout. Lines of the read-back log of run
012:

.. code-block:: text

   barbel_rfc_slow.lib cell barbel_rfc has the netlist's 704 ports, names and directions
   barbel_rfc_slow.spef annotates every driver with a load (750 open outputs without wires)
   barbel_rfc_slow.spef holds 1003.05 pF on 40390 nets, 1.120 times the flow's nominal 895.58 pF
   setup slow, func on the views +1.440 ns (tns 0.000), flow's final report +1.409 ns, difference +0.031 ns
   hold fast, func on the views +0.041 ns (tns 0.000), flow's final report +0.067 ns, difference -0.026 ns
   func  hold  fast wns +0.0410 ns against +0.0410, tns 0.0000 against 0.0000
   shift setup slow wns +20.9734 ns against +20.9743, tns 0.0000 against 0.0000
   macro barbel_rfc is 2385.000 x 1590.000 um, the DEF's die 2385.000 x 1590.000 um
   barbel_rfc_pg.v has the 706 ports of the abstract, supplies VDD VSS inout
   obstructed over the whole macro: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   top cell barbel_rfc, bounding box (0.000 0.000) (2385.000 1590.000) um, die (0.000 0.000) (2385.000 1590.000) um
   all 10 SRAMs sit where the DEF places them, in its orientation
   READBACK gds PASS

The 750 drivers without parasitics are the outputs of the 75 spare groups,
which drive no wire. The flow's final report times the merged layout mode
on nominal parasitics, so the views' figures differ from it by the RC
corner, 0.03 to 0.04 ns. Read without its SPEF, the netlist moved about
0.25 ns, and the read-back allows 0.1 ns. The flattened constraints give the
original's figures within 2 ps in every mode, check and corner, the
difference coming from the reference register that each session chose.

The abstract's pins, by edge and layer, are given below. Every routing
layer up to TopMetal2, the top of the grid, is obstructed over the whole
macro, and the filled GDS has fill (datatype 22) on Activ and Metal1 to
TopMetal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - West (capture port)
     - Metal3, Metal5
     - 555
   * - North (AHB-Lite port, clocks, core reset, test and scan ports)
     - Metal2, Metal4
     - 128
   * - East (verdict port)
     - Metal3, Metal5
     - 21

Deliberately broken copies were refused: an abstract 10 um short, a slow
model without ``vd_last``, a functional SDC without its late derate (setup
at slow moved from +1.441 to +1.835 ns) and a missing GDS.

Not checked: the models' arcs against flat timing of the netlist (only
their ports were compared), the abstract in a top floorplan, the supplied
netlist in simulation or LVS.
``write_timing_model`` warns that it leaves out exceptions with ``-to`` or
``-through``, which here are the clock-domain bounds between registers.
