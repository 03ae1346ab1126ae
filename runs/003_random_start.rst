.. ---------------------------------------------------------------------------
.. 003_random_start.rst    Gated registers without a reset edge
.. ---------------------------------------------------------------------------

Run 003: March run from a random start state
============================================

The testbench's March run passed in four states and failed from random start
states (seeds 1 and 3), which is how gate-level runs begin:

.. code-block:: text

   [35823217] ERROR read of 0240 gave 800001a7, expected 80000003
   [36323217] ERROR read of 0244 gave 80000056, expected 80000028

Bank 0's collar recorded a first fail one cycle after BIST_START cleared it,
at a random address with read data 0. Its compare pipeline (``check1_q``)
held 1 from the start state. The collar registers have an asynchronous reset,
but the synchronized core reset started low in that state, so it had no
falling edge, and the collar clock gate stayed closed until the March
program. The registers were therefore never reset. The repair table, the
select and BIST program registers and the lane pipeline sit behind gates of
the same kind.

Fix (commit eb2f279): every clock gate also opens while the core is in reset,
so gated registers see clock edges during reset. The March, repair,
scramble and log runs then passed from random seeds 1, 2 and 3, and all
twelve runs passed in four states.

The same commit replaces the gate-built test bypass of the reset
synchronizer with a ``sg13g2_mux2_1`` cell, after synthesis warned (MAP-008)
that the bypass could glitch when ``test_mode`` and ``rst_core_n`` change
together.
