.. ---------------------------------------------------------------------------
.. 005_ci_placement.rst    Placement of the integrated RTL from a clean clone
.. ---------------------------------------------------------------------------

Run 005: placement from a clean clone
=====================================

The CI target (``make ci``) was run in a fresh clone of commit 217bd59, with
an empty home folder and an empty build folder. Every step passed, and the
whole run took about 5 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 164 s
   PASS  sdc          30 of 30 items passed, 47 s          (early, placed DEF)
   utilization: 57.9% of 3625108 um2
   read registers: 1152 within 100.0 um of their DOUT pins
   spares: 75 groups within 200.0 um of 38569 cells
   scan: 16 chains hold 5748 of 5748 flops
   ci: 8 passed, 0 failed

Synthesis gave 31,934 cells, 5,748 of them registers. At the slow corner
with ideal clocks, 5% OCV and 260 ps of uncertainty the placed design met
``clk_core`` with WNS +0.419 ns and no negative slack, against the target of
no worse than -0.435 ns. The worst path is the register read-back mux,
from ``u_regs.state_q`` through 22 cells to ``u_regs.read_data_q[24]``.
Two weak gates on long wires take 3.3 ns of it (an ``a22oi_1`` at 1.5 ns of
slew and a ``nand4_1`` at 2.1 ns), which repair left alone because the path
met.

Hold before the clock tree reads -0.248 ns at the fast corner, on the log
SRAM's data inputs. The SRAM clock lead and hold repair after the tree are
meant to close it.

The reset tree is a string of 15 ``buf_1`` cells built by repair. Its
recovery slack is +2.4 ns, so it was left as it is.
