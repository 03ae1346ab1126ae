.. ---------------------------------------------------------------------------
.. 037_deep_signoff.rst    Recording sign-off run of release 4.0
.. ---------------------------------------------------------------------------

Run 037: recording sign-off run of release 4.0
==============================================

This run lays out release 4.0 in flow variant ``deep`` (commit 815d842 for
the layout, with the sources of commits 85d83df and 6c524a9) and signs it
off with ``--record`` by ``make signoff-deep``, which also runs every own
check of the derivative.

First slack run
---------------

A first layout of the variant (before commit 815d842) met setup and hold at
sign-off (+0.991 and +0.071 ns) but failed the electrical check twice:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst sram_clock_root_buf/X 10 (at most 8)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: cap_fail[343], cap_fail[348]

The SRAM clock groups of 250 um split each channel's facing pins, which the
280 um channels part by 284 um, into two groups, so the branch root drove
ten chains. With ``SRAM_CLOCK_GROUP_SPAN`` of 320 um it drives six. The
repair after the tree had removed the placement's buffer behind
``cap_fail[343]`` and ``[348]`` (``rebuffer7018`` is in ``3_place.odb`` and
gone from ``4_cts.odb``), and ``KEEP_PORT_BUFFERS`` now holds the 702
buffers beside the ports through the repairs. Both settings keep the earlier
releases' values by default, and releases 1.0 to 3.1 rebuilt from the
floorplan with every script of this commit gave 10 of 10 digests equal to
``runs/release_digests.txt``.

Layout
------

Global routing ended with one track over the adjusted capacity on one edge
(run 036), and the router finished with 0 violations. The ECO stage found
setup at +0.893 ns on extracted wires and repaired slew and load only:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   eco: before  setup 0.893 ns, hold 0.081 ns, antenna nets 0, slew and load slack -0%, fanout misses 0
   eco: after   setup 0.893 ns, hold 0.081 ns, antenna nets 0, slew and load slack 39%, fanout misses 0

The final netlist holds 190 hold buffers (3.1: 300) and 87 spare groups.
The routed SRAM clock leads at slow on sign-off's parasitics are 1.157 to
1.461 ns (``make deep-leads``), each inside its macro's window, bank 7 at
1.355 ns against its edge of 1.44 ns.

Sign-off
--------

.. code-block:: text

   PASS  slack        63 of 63 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  power        4 of 4 items passed, 766 s
   PASS  lvs          11 of 11 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1589 s
   PASS  mutants      2 of 2 items passed, 1734 s
   SIGNOFF PASS barbel_rfc-deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make power-workloads`` on this layout passed (``POWER WINDOWS PASS``), and
March program 2 is the peak, as in every earlier release. Its window is the
one that the configuration holds. The windows are listed below. Power
figures are estimates of the power check at the typical corner, with the
SRAMs priced from their Liberty and without glitch power.

.. code-block:: text

   window           from_ns       to_ns  power_mw  energy_nj  drop_pct          macro     sequential          clock  combinational
   capture        11375.250   29253.750     54.62      976.6     0.466          37.21           8.87           6.90           1.64
   march_2        84542.250  191500.050    124.09    13272.9     1.016          94.56          17.21           8.40           3.93
   march_3       206881.650  260386.650    122.83     6571.9         -          97.34          14.13           8.39           2.96
   dense             figure      figure     99.39     1777.0     0.826          81.71           9.17           6.96           1.55
   idle              figure      figure      5.53      187.6     0.103           0.01           2.03           3.40           0.09
   peak: march_2, 124.095 mW, drop 1.016%

The worst setup endpoint at sign-off is the log read from ``A_DOUT[15]``
into ``u_log.host_data_q[15]`` (+0.937 ns), and the 32 least endpoints are
all host data bits of the log read, within 0.23 ns of it. The figures
against release 3.1 (run 033) are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (7.50 ns)
     - 4.0 (8.70 ns)
   * - Outline (die)
     - 2,185 x 1,457 um, 3,183,545 um2
     - 2,940 x 1,973 um, 5,800,620 um2
   * - Cells after synthesis, flip-flops
     - 32,052, 5,767
     - 32,659, 5,899
   * - Setup, hold at sign-off (ns)
     - +0.152, +0.085
     - +0.937, +0.066
   * - Flow's setup on extracted wires (ns)
     - +0.124
     - +0.893
   * - Global-route overflow (tracks)
     - 15,418
     - 1
   * - Routed SRAM clock leads at slow (ns)
     - 1.151 to 1.447
     - 1.157 to 1.461, each inside its window
   * - Hold buffers
     - 300
     - 190
   * - Peak, March program 2 (mW, drop)
     - 118.98, 0.986%
     - 124.09, 1.016%
   * - Capture window (mW, drop)
     - 50.69, 0.460%
     - 54.62, 0.466%
   * - Dense capture window (mW, drop)
     - 90.08, 0.744%
     - 99.39, 0.826%
   * - Idle (mW, drop)
     - 5.99, 0.114%
     - 5.53, 0.103%
   * - Energy of one region (nJ)
     - 391.9 (512 locations)
     - 976.6 (1,024 locations)
   * - Cell area (um2), utilization routed
     - 703,256, 70.4%
     - 725,112, 58.0%
   * - DRC, LVS, antenna
     - clean
     - clean

Own checks
----------

``make signoff-deep`` ran every own check after the sign-off run, with 11 of
12 steps passing: floorplan (utilization 57.5%, 833 um of the north edge
open, 87 spare groups, 16 chains holding 5,899 flops), SRAM paths, scan
shift, netlist March, power windows, density, reports, spare map (87
groups), views with their read-back, and the stricter antenna deck (0
markers in 31 rules). The four-state reset check failed:

.. code-block:: text

   reset-x: vd_ready not high 700 cycles after both resets
   reset-x: expected 512 verdicts and one last, so vd_class and vd_addr are not checked
   RESET X FAIL (3 findings)

Its bench waited 700 cycles for the clear after reset and counted 512
verdicts, both of 512 locations. The bench now takes the location width
(10 bits for the derivative), and on the same final netlist it passed
(``1024 verdicts, 1 last``, ``RESET X PASS``); on release 1.0's RTL it still
passes and its selftest still fails. ``make deep-leads``, added to the chain
after this run started, was run by hand on the run's parasitics and passed
(10 SRAMs, each inside its window), and its selftest rejected bank 7 at
1.60 ns.
