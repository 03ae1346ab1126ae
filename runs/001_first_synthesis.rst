.. ---------------------------------------------------------------------------
.. 001_first_synthesis.rst    Lane count at first synthesis
.. ---------------------------------------------------------------------------

Run 001: first synthesis at four and three lanes
================================================

The full RTL (commit 685c5dd) was synthesized at the slow corner with the
layout-mode constraints, once for each lane count (``LANES=4`` and
``LANES=3`` in the environment of ``tools/synth.tcl``). Registers keep their
names and polarity, so replicated registers are not merged.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, with SRAMs)
     - Estimated slack (ns)
   * - 4
     - 31,898
     - 5,748
     - 1,953,395
     - +1.07
   * - 3
     - 30,669
     - 5,626
     - 1,935,770
     - +1.08

Four lanes come nearest the planned 32,000 cells, and three save only 1,229
cells (4%), because lane 0 of the three-lane build carries the candidates of
two codewords. ``LANES`` stays at 4, which also meets the throughput bound.

Synthesis warned once (MAP-008) that a choice in front of a clear pin is
built of gates. It is the test bypass of the core reset synchronizer, which
can glitch when ``test_mode`` and ``rst_core_n`` change together. This is
left for the RTL (a multiplexer cell in the bypass).
