# Barbel-RFC

Barbel-RFC is the post-repair ECC residual fail classifier of a DRAM tester's
per-site capture ASIC, built as one flat block (`barbel_rfc`) in IHP SG13G2
at 115 MHz. Fail words of 544 bits are accumulated in a bitmap of nine SRAM
banks. On a start the bitmap is read one burst location per cycle, repaired
rows and columns are cleared, each location is gathered into four on-die ECC
codewords of 136 bits, and each codeword is judged clean, correctable or
uncorrectable. Verdicts leave in fixed slots on the verdict port, and
uncorrectable locations are logged in a tenth SRAM for the host, which
reaches the block over AHB-Lite. A programmable March controller tests all
ten SRAMs through their BIST ports.

![Routed layout](doc/layout.png)

The picture shows the routed block (run 008): ten SRAMs in two facing
columns of five rows, the lanes in the center, and each bank's read logic in
the channels between facing rows.

## Status

The block is **not signed off**. The whole sign-off run on the filled GDS
(run 008, commit `070c004`) passed every check but DRC, whose markers all
lie on fill: one Metal2 density window and 14 filler spacing markers. They
stand in `signoff/pending`. The RTL is frozen at commit `eb2f279` (section
"RTL freeze" below). Figures name the run that gave them (`runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size | about 32,000 cells (ceiling 64,000) | 31,934 cells, `LANES = 4` | 005 |
| `clk_core` setup, slow corner, 5% OCV, 260 ps, every mode | WNS >= 0 | +1.475 ns, TNS 0 | 008 |
| Hold, every mode and corner, 50 ps | >= 0 | +0.028 ns | 008 |
| Placed timing (trial netlist) | WNS >= -0.435 ns | +0.419 ns, TNS 0 | 005 |
| Verdict latency | at most 7 cycles | 5 cycles (bench assertion) | 008 |
| Region cycles | at most 2048 / LANES + 8 = 520 | 519 (`FIGURE region_cycles`) | 008 |
| Starting utilization | 56% | 56.2% after synthesis and scan, 57.9% placed | 005 |
| Outline | 3:2, long side horizontal | 2,385 x 1,590 um (3.792 mm2) | 005 |
| Static IR drop | 1.6% at the peak workload's power | 0.556% (VDD), 0.538% (VSS) at 61.2 mW | 009 |
| Peak power | larger of two workloads | March 61.2 mW, capture and classification 22.1 mW | 009 |
| Spare cells | every logic instance within 200 um of a group | 75 groups, every cell within 200 um | 006 |
| Scan | 16 chains, every flop | 16 chains hold 5,748 of 5,748 flops, shift simulation passes on the routed netlist | 008 |
| Testbench | every run passes | 12 of 12 runs on RTL and on both netlists | 008 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | 008 |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 008 |
| DRC, LVS, antenna on the filled GDS | clean | LVS and antenna clean; DRC markers only on fill: `M2Fil.h` (19.87% against 25% in one window) and 14 filler spacing markers | 008 |

What is closed: the specification, the interface document and the review
table; the reference model, the RTL of every unit and the testbench, with
coverage and mutants passing; constraints by mode; the flow from synthesis
through scan, clock trees, routing and fill to a GDS; timing, electrical
rules, clocks, crossings, equivalence, gate-level simulation, power, IR drop,
LVS and antenna in the sign-off run; the own scan, four-state reset, netlist
March, floorplan and peak-power checks.

What is open: the Metal2 density window over the lanes (`signoff/pending`,
`runs/007_metal2_window.rst`), which needs Metal2 in the center that the
plan's grid does not have, and the filler spacing markers
(`runs/008_full_signoff.rst`). The fill script now drops the close tiles
(commit `a5d8ada`), and a space check found none left in a rebuilt fill,
but no whole sign-off run has read that fill yet. The block has a single
level, so flat timing across a hierarchy does not apply.

### RTL freeze

The RTL is frozen at commit `eb2f279`, with 31,934 cells after synthesis
(run 005). The outline fixed from it at a starting utilization of 56% is a
die of 2,385 by 1,590 um (3,792,150 um2, exactly 3:2, long side horizontal)
around a core of 2,345 by 1,550 um (doc/specification.rst, section 8.1).
Later RTL changes need a reason from a report, a review or a failing test.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Candidate table, sign-off lock, design, bench, coverage and mutants, the flow through placement with its checks, the floorplan check, equivalence of the placed netlist, the early sign-off, and the scan and reset checks |
| `make place` | Synthesis, scan, floorplan, power grid and placement (about a minute) |
| `make fill` | Clock trees, routing, finishing and the filled GDS (about 25 minutes) |
| `make signoff` | The filled GDS, the whole sign-off run and every own check |
| `make power-workloads` | Power of both peak workloads, naming the peak |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-scan`, `make check-reset-x`, `make check-bist-netlist` | The project's own netlist and reset simulations |

The project needs the `signoff` command (sign-off checks), the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys and
KLayout. The installed synthesis, layout, simulation and equivalence tools,
their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification with floorplan and clocking, interface (ports, registers, ordering), design review table, candidate table |
| `rtl/` | RTL, one module per file (`rtl/files.f`) |
| `model/`, `tb/` | Reference model and the self-checking testbench |
| `constraints/` | SDC for `func`, `mbist` and `shift`, and the merged layout mode |
| `flow/` | Flow settings and layout scripts (floorplan, pins, grid, scan, spares) |
| `scripts/`, `tests/cases/` | Own checks and the bad inputs that each is seen to fail on |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table (`runs/index.rst`) and a record of each run that decided something |
| `tools/` | Everything that names the installed tools |
