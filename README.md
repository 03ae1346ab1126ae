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

![Signed layout](doc/layout.png)

The picture shows the signed, routed block (run 012): ten SRAMs in two
facing columns of five rows, the lanes in the center, and each bank's read
logic in the channels between facing rows.

## Release 1.0

Release 1.0 is commit `08bdfdd`. From a clean checkout of it, `make signoff
RELEASE=1` rebuilt the block from the RTL to the filled GDS and ran the
sign-off command with `--release`, which gave `SIGNOFF PASS barbel_rfc: 30
passed` with every figure equal to the recorded run, and every own check
passed (run 013, `runs/013_release.rst`). The release holds the frozen RTL
of `eb2f279` with its testbench and model, the constraints by mode, the flow
to the filled and signed GDS, and the scripts that build the hand-off views
(`make views`: GDS, netlists, SPEF, SDC, LEF and Liberty), the spare-cell map
(`make spare-map`) and the integration notes (`doc/integration.rst`). The
released block has four lanes.

## Status

The block is **signed off**. One `make signoff` from a clean checkout of
commit `547fb29` rebuilt the block from the RTL to the filled GDS and gave
`SIGNOFF PASS barbel_rfc: 29 passed` in all three modes and every corner, and
every own check passed (run 012, `runs/012_signoff.rst`). The release run of
run 013 repeated it on commit `08bdfdd` with the release bars. The RTL is
frozen at commit `eb2f279` (section "RTL freeze" below). The figures below
come from run 012 and equal those of run 013 (`runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size | about 32,000 cells (ceiling 64,000) | 31,924 cells, `LANES = 4` | 012 |
| Outline | 3:2, die area at most 3,792,150 um2 | 2,385 x 1,590 um (3,792,150 um2) | 012 |
| `clk_core` setup, slow corner, 5% OCV, 260 ps, every mode | WNS >= 0 | +1.498 ns, TNS 0 | 012 |
| Hold, every mode and corner, 50 ps | >= 0 | +0.056 ns (fast) | 012 |
| Recovery and removal | >= 0 | every mode and corner | 012 |
| Verdict latency | at most 7 cycles | 5 cycles (bench assertion) | 012 |
| Region cycles | at most 2048 / LANES + 8 = 520 | 519 (`FIGURE region_cycles`) | 012 |
| Starting utilization | 56% | 56.2% after synthesis and scan, 58.4% routed | 005, 012 |
| Static IR drop | 1.6% at the peak workload's power | 0.805% at 90.6 mW (March) | 012 |
| Peak power | larger of two workloads | March 90.6 mW | 012 |
| Spare cells | every logic instance within 200 um of a group | 75 groups, floorplan check passes | 012 |
| Scan | 16 chains, every functional flop | 16 chains hold 5,748 of 5,748 flops, shift simulation passes on the routed netlist | 012 |
| Testbench | every run passes | 12 of 12 runs on RTL and on both netlists | 012 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | 012 |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 | 012 |
| DRC, LVS, antenna on the filled GDS | clean | clean, with every density window met | 012 |

What is closed: the specification, the interface document and the review
table; the reference model, the RTL of every unit and the testbench; the
flow from synthesis through scan, reset trees, clock trees, routing, the ECO
stage and fill to a GDS; the whole sign-off run; the own scan, four-state
reset, netlist March, floorplan, density, peak-power and spare-map checks;
and the hand-off views with their read-back (`make views`, run 011).

What is open: the three-lane build, a sizing option, misses its throughput
bound by design (1,031 cycles a region against 690) and stands as an open row
in `signoff/pending`. The released block has four lanes. Control mutants 90,
106 and 108 survive and change no port. The stricter antenna deck of the
kit's closing notes was not run. The block has a single level, so flat
timing across a hierarchy does not apply.

### RTL freeze

The RTL is frozen at commit `eb2f279`, with 31,934 cells after synthesis
(run 005). The outline fixed from it at a starting utilization of 56% is a
die of 2,385 by 1,590 um (3,792,150 um2, exactly 3:2, long side horizontal)
around a core of 2,345 by 1,550 um (Barbel-RFC specification, section 8.1).
Later RTL changes need a reason from a report, a review or a failing test.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Candidate table, sign-off lock, design, bench, coverage and mutants, the three-lane bench, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off, and the scan and reset checks |
| `make place` | Synthesis, scan, floorplan, power grid, placement and reset trees |
| `make fill` | Clock trees, routing, the ECO stage, finishing and the filled GDS |
| `make signoff` | The filled GDS, the whole sign-off run with `--record`, every own check, the reports and the hand-off views; `RELEASE=1` runs the release bars instead |
| `make views` | The hand-off views in `build/views/` (GDS, netlists, SPEF, SDC, LEF, Liberty), and `make views-readback` reads them back |
| `make spare-map` | The spare-cell map in `build/spare_map.csv` |
| `make power-workloads` | Power and drop of both peak workloads, naming the peak |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-scan`, `make check-reset-x`, `make check-bist-netlist` | The project's own netlist and reset simulations |

Each stage restarts only where the content of its inputs changed, so a new
checkout with its old `build/` goes on where it stopped.

The project needs the `signoff` command (sign-off checks), the IHP SG13G2 kit
in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Yosys and KLayout. The installed synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification with floorplan and clocking, interface (ports, registers, ordering), integration notes, design review table, candidate table |
| `rtl/` | RTL, one module per file (`rtl/files.f`) |
| `model/`, `tb/` | Reference model and the self-checking testbench |
| `constraints/` | SDC for `func`, `mbist` and `shift`, and the merged layout mode |
| `flow/` | Flow settings and layout scripts (floorplan, pins, grid, scan, reset trees, spares, ECO, fill, views) |
| `scripts/`, `tests/cases/` | Own checks and the bad inputs that each is seen to fail on |
| `signoff/` | Sign-off configuration, the locked limits and the open rows |
| `runs/` | Run table (`runs/index.rst`), a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | Everything that names the installed tools |
