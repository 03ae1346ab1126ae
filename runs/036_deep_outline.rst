.. ---------------------------------------------------------------------------
.. 036_deep_outline.rst    Outline and first placements of release 4.0
.. ---------------------------------------------------------------------------

Run 036: outline and first placements of release 4.0
====================================================

The derivative's first synthesis (commit 85d83df, 32,669 cells, 5,899
flops, 536,448 um2 of standard cells) set the 56% outline of 2,940 by
1,973 um (specification, section 16.3). Trial variants ``deep_t*`` then
ran the flow to global routing, each with the settings named below on top
of variant ``deep``. Trial ``deep_t0`` ran on an interim netlist, release
3.1's RTL with the deeper macros behind its wrappers (32,015 cells), before
the RTL patch existed. Every trial placed all ten macros, passed the
placement checks and met setup at global routing with about 1 ns to spare.

Outline
-------

The smallest 3:2 outline that holds the columns, 2,658 by 1,772 um with
channels of 180 um (``deep_t1`` and ``deep_t3``), placed at 70.5% and
failed the floorplan check on spare reach (4 cells over 200 um from a
group). Global routing started with 47,504 tracks of overflow and ended
with 795, against 360 for the 56% outline at the same settings. The 56%
outline is kept.

Global-route overflow
---------------------

On the 56% outline the overflow lies in one column about 250 um wide and
600 um tall in the center, under bank 8 (x 1,650 to 1,900 um, y 700 to
1,300 um in ``deep_t2``), in both directions and by one or two tracks an
edge. The column holds 4,688 unnamed logic cells and 927 repair buffers and
only 10 registers: it is the gather's crossbar between the cleared read data
(E2) and the lane registers (E3). The placer's own routing estimate ended
with the top 1% of its bins at 1.095 of its target, so its cell swelling
stopped while the crossbar's routes were still full.

Lowering the placement density from 0.55 to 0.45 left 360 tracks. With bank
8 against the west column (``deep_t4``) the column moved under bank 8 at x
1,000 to 1,300 um and left 134 tracks, so bank 8 stays against the east
column. Aiming the placer's swelling below the routing capacity
(``-routability_target_rc_metric``) removed the overflow step by step, and
more rounds of the router's own congestion passes (100 in place of 30) did
not, since it stopped on its own after 26 rounds.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Utilization
     - First routes (tracks)
     - After repair (tracks)
     - Tightest area
     - Setup at global route (ns)
   * - ``deep_t2``
     - density 0.45
     - 57%
     - 29,967
     - 360
     - 99%
     - +1.09
   * - ``deep_t3``
     - 2,658 x 1,772 um, density 0.66
     - 71%
     - 47,504
     - 795
     - 102%
     - +1.06
   * - ``deep_t4``
     - bank 8 west, aim 0.9
     - 57%
     - 28,740
     - 134
     - 92%
     - +0.98
   * - ``deep_t5``
     - aim 0.9
     - 57%
     - 30,877
     - 139
     - 102%
     - +1.02
   * - ``deep_t7``
     - aim 0.9, density 0.50
     - 57%
     - 27,207
     - 153
     - 102%
     - +1.07
   * - ``deep_t6``
     - aim 0.85
     - 57%
     - 24,552
     - 37
     - 96%
     - +1.18
   * - ``deep_t8``
     - aim 0.8, 100 router rounds
     - 57%
     - 22,046
     - 11
     - 92%
     - +1.02
   * - ``deep_t10``
     - aim 0.8, density 0.50
     - 57%
     - 19,383
     - 10
     - 93%
     - +1.19
   * - ``deep_t9``
     - aim 0.75
     - 57%
     - 18,753
     - 2
     - 89%
     - +1.11
   * - ``deep_t11``
     - aim 0.7
     - 57%
     - 14,691
     - 1
     - 90%
     - +1.20

The aim of 0.7 is kept. The single edge left in ``deep_t11`` (x 1,958 um,
y 1,346 um, 12 tracks on a vertical edge of capacity 11) stays through
every repair step of the stage. Wire grows by 5.5% against ``deep_t5``
(5,695,419 against 5,302,702 um in the placer's estimate).

SRAM paths
----------

``make sram-paths`` on ``deep_t11``, whose placement the kept variant
repeats, listed the worst read and input path of every SRAM pin group with
ideal clocks (``3_sram_paths.txt``). Every bank's DOUT pins drive their
first register directly or through one buffer (7.65 to 7.85 ns after the
clock pin, 40 to 111 um of wire). The log's host data register sits behind
an ``a22oi`` and an ``o21ai`` (8.20 ns, -0.112 ns with ideal clocks, 286 um).
The longest input paths run to bank 3: the capture address (6.68 ns,
4,537 um), the capture mask (3.78 ns, 2,334 um) and the slice OR of the bank
enable to ``A_WEN`` (4.42 ns through ``nor4``, ``nand4``, ``or3``,
``o21ai`` and ``nand2``). Bank 7's ``A_BM`` from the bank write enable
register takes 7.53 ns behind 20 inverters of placement repair.

.. code-block:: text

   g_bank[3]  A_ADDR   6.682  2.178  3  4537  u_capture.wr_valid_q -> A_ADDR[2]: inv_2 inv_1 inv_1 inv_1 nand2_1 o21ai_1 inv_1 inv_1 inv_2 inv_1
   g_bank[3]  A_BM*    3.777  5.401  3  2334  u_capture.wr_mask_q[239] -> A_BM[47]: inv_1 inv_2 or2_1
   g_bank[3]  A_WEN    4.415  3.446  4  2061  u_capture.wr_mask_q[228] -> A_WEN: inv_1 inv_4 nor4_1 nand4_1 or3_1 o21ai_1 nand2_1
   g_bank[7]  A_BM     7.532  1.597  7  2381  u_sequencer.bank_wen_q[7] -> A_BM[58]: 20 inverters, or2_1
   u_log_sram A_DOUT   8.198 -0.112  1   286  A_DOUT[31] -> u_log.host_data_q[31]: a22oi_1 o21ai_1
