.. ---------------------------------------------------------------------------
.. 004_mutants.rst    First mutant check and the tests it led to
.. ---------------------------------------------------------------------------

Run 004: first mutant check
===========================

The first sign-off mutant check on the full RTL and testbench (commit
48b4f55 with the reset fix of eb2f279) missed its bar over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 282 s
         fail all: 80 % (at least 85), 24 of 30 caught
         survivor 21 (all): rtl/rfc_lane.sv:30: 'a[1] & b[1]' stuck at 0 ...
         survivor 19 (all): rtl/rfc_repair.sv:127: 'dq_hit[dq] | ...' stuck at 0 ...

Three survivors sat in the lane's saturating count tree and three in the
column-repair DQ decode. Each count fault shows only for one split of fails
around one node of one lane (two fails on each side, or four against one),
and the counting run used 24 fixed patterns shifted by whole bytes over 48
locations, while the other runs use sparse fails. Each repair fault needs one
particular column entry to hold one particular DQ of bank 0 or bank 6, and
the repair run drew DQs at random, about a 14% chance.

Fix (commit ec6579c): the counting run adds two dense regions in which every
lane gets every nibble value, every pair of neighbouring nibbles with one to
four fails each, and runs of three to five symbols, under all modes and
limits. The repair run adds a sweep of 35 classifications in which every
column entry clears every DQ once and DQ values 34 to 63 are tried.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants, all modules
     - 24 of 30 (80%)
     - 30 of 30 (100%)
   * - Mutants, control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - Twelve runs, Verilator
     - 4.9 s
     - 5.4 to 6.3 s

Three control mutants still survive. Mutant 106 (``wr_valid_q`` of the
capture unit never reset) cannot be seen at the ports, because the automatic
clear after a core reset overwrites whatever a stray write leaves. Mutant
108 (the AHB write data loaded in every wait cycle) needs write data that
changes during a wait, which AHB-Lite forbids. Mutant 90 inverts the input of the
bridge's direction copy (``access_write_q``), so the copy flips every cycle
after the take. The register file reads it only at the execute edge, two
edges after the take, where it has flipped back. An induction proof of three
steps on the bridge (original against mutant, every output and the copy at
execute) passed, and a mutant that inverts only at the take edge failed it,
so mutant 90 cannot be seen at the ports. A second S5 case (a START in the
first cycle after ``ahb_hresetn``) was added to the resets run on the way
(commit after ec6579c). Both bars are met.
