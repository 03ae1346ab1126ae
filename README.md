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

![Placed layout](doc/layout.png)

The picture shows the placed block (run 005): ten SRAMs in two facing
columns of five rows, the lanes in the center, and each bank's read logic in
the channels between facing rows.

## Status

The figures below come from commit `217bd59` (run 005), unless a row names
another run. The block is **not signed
off**: the full sign-off run has not yet given SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size | about 32,000 cells (ceiling 64,000) | 31,934 cells, `LANES = 4` | 005 |
| `clk_core` setup, slow corner, 5% OCV, 260 ps | WNS >= 0 at sign-off, >= -0.435 ns placed | +0.419 ns placed | 005 |
| `clk_core` hold, fast corner, 50 ps | >= 0 | -0.248 ns placed, before the clock tree | 005 |
| Verdict latency | at most 7 cycles | 5 cycles (bench assertion) | 005 |
| Region cycles | at most 2048 / LANES + 8 = 520 | 519 (`FIGURE region_cycles`) | 005 |
| Starting utilization | 56% | 56.2% after synthesis and scan, 57.9% placed | 005 |
| Outline | 3:2, long side horizontal | 2,385 x 1,590 um (3.79 mm2) | 005 |
| Spare cells | every logic instance within 200 um of a group | 75 groups, all 38,569 cells within 200 um | 005 |
| Scan | 16 chains, every flop | 16 chains hold 5,748 of 5,748 flops, shift simulation passes | 005 |
| Testbench | every run passes | 12 of 12 runs, BENCH PASS | 005 |
| Coverage | 90% of lines and branches | passed | 005 |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 004, 005 |
| Static IR drop | 1.6% at peak workload | not yet measured | |
| DRC, LVS, antenna on the filled GDS | clean | not yet run | |

What is closed: the specification, the interface document and the review
table; the reference model, the RTL of every unit and the testbench, with
coverage and mutants passing; constraints by mode, which pass the early
sign-off on the placed design; the flow from synthesis to a checked
placement, whose placed netlist is proved equal to the RTL; the own scan,
four-state reset and netlist March checks.

What is open: the clock tree, routing, fill and the full sign-off run in all
three modes; IR drop and power of both peak workloads; RTL freeze and the die
area limit. Each miss of a full run will stand in `signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Candidate table, sign-off lock, design, bench, coverage and mutants, the flow through placement with its checks, the floorplan check, equivalence of the placed netlist, the early sign-off, and the scan and reset checks |
| `make place` | Synthesis, scan, floorplan, power grid and placement (about a minute) |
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
