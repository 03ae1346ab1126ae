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

![Layout of release 4.0](doc/layout_deep.png)

The picture shows the routed block of release 4.0 (run 039), 2,940 by
1,973 um: eight banks of 1,024 locations in two columns of four rows facing
each other across channels A and B, bank 8 at the north end of the center
beside the open stretch of the north edge, the log SRAM at its south end,
and the lanes in between. Release 3.1 ([doc/layout_lowpower.png](doc/layout_lowpower.png),
run 033), 2.0 ([doc/layout_compact.png](doc/layout_compact.png), run 020)
and 3.0 ([doc/layout_fast.png](doc/layout_fast.png), run 028) have ten
512-location SRAMs in two facing columns of five rows on a die of 2,185 by
1,457 um. Releases 1.0 and 1.1 have them on a die of 2,385 by 1,590 um
([doc/layout.png](doc/layout.png), run 012), with bank 8 beside the center.

## Releases

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 carry ECO 2, which gives them release
4.0's register handshake after a core reset: the core takes no register
request after a reset until the AHB side has confirmed that it has seen the
reset, so a transfer answered ERROR never runs (Barbel-RFC specification,
section 12.2, interface, section 8.2). ECO 2 was made in metal alone on each
release's signed database, that of 1.1 after ECO 1, from nine spare cells,
with no cell added, removed, moved or resized. Its recording sign-off runs
gave SIGNOFF PASS for each of the five (run 041, `runs/041_eco2.rst`), with
setup and hold within 3 ps and peak power within 0.1 mW of each release's
figures before it. ECO 2's patches are commit `b93ac53` and its script
commit `fc2611b`, from which run 041's layouts come.

Release 4.0 is a derivative for regions of 1,024 burst locations, twice the
region of every earlier release, so the host loads and reads out a region
half as often (Barbel-RFC specification, section 16). The bitmap is eight
1024x64 and one 1024x32 macro and the log one 1024x64 macro. The function
is release 3.1's at `clk_core` of 8.70 ns, with 10-bit locations, a region
of 1,031 cycles, a log window at 0x2000 and ID 0x5246_4401 (interface,
section 9). Its sources are 3.1's with three more patches (`deep/`), and it
is laid out afresh as flow variant `deep` on an outline of its own at 56%,
2,940 by 1,973 um, with four macro rows a column and bank 8 and the log in
the center. After a core reset its core takes no register request until
the AHB side has confirmed that it has seen the reset, so a transfer
answered ERROR never runs (specification, section 16.10), as in releases
1.0 to 3.1 with ECO 2. Its recording sign-off run gave
`SIGNOFF PASS barbel_rfc-deep: 29 passed`, with setup +0.983 ns and hold
+0.043 ns at 8.70 ns and a peak of 124.64 mW (run 039,
`runs/039_deep_handshake.rst`); run 036 holds the outline and placement
trials. Release 4.0 is commit `c44c81e` (tag `v4.0.1`), and its release run
is run 040. It replaces the first 4.0 layout (commit `98b06aa`, tag `v4.0`,
runs 037 and 038).

Release 3.1 is release 3.0 with its power recovered: the same function,
ports, port budgets, `clk_core` at 7.50 ns and compact outline (Barbel-RFC
specification, section 15). Fourteen more clock gates put 5,480 of 5,767
registers behind a gate, a bank whose slice of a capture word is all zero
is not written, and the flow variant `lowpower` adds the mask-register move
at the west edge, clock gates at their registers' centroid, a register-tree
delay and SRAM chains started at the root for the SRAM clock lead, and
downsizing on the global routes. Its sources are 3.0's with two more
patches after ECO 1's (`lowpower/`). Its recording sign-off run gave
`SIGNOFF PASS barbel_rfc-lowpower: 29 passed`, with setup +0.152 ns and hold
+0.085 ns at 7.50 ns, and a peak of 118.98 mW against 158.56 mW for 3.0
(run 033, `runs/033_lowpower_signoff.rst`); runs 031 and 032 give each
lever's share. Release 3.1 is commit `7687c09` (tag `v3.1`), and its release
run is run 034.

Every release's peak power is now measured on full-rate windows, the
capture of a region with its classification and each March program, where
before it was the average of a whole bench run with the host's set-up
inside it (run 030). The peak of every release is March C- on row stripes,
and every static drop stays below 1.6%.

Release 3.0 is a 133 MHz speed grade of release 2.0: the same function,
ports, port budgets in ns and compact outline, with `clk_core` at 7.50 ns
(Barbel-RFC specification, section 14). It is laid out afresh as flow
variant `fast`, which repairs at the sign-off corner's parasitics to a setup
margin, builds the register clock tree from size-4 buffers and up, buffers
`vd_start` at its pin, and builds the SRAM clock branch from size-16 buffers
with a 1.0 ns lead aim. Its recording sign-off run gave `SIGNOFF PASS
barbel_rfc-fast: 29 passed`, with setup +0.607 ns and hold +0.080 ns at
7.50 ns, and every own check passed on its layout and netlist (run 028,
`runs/028_grade_signoff.rst`). The attempts that led there are runs 022 to
027. Release 3.0 is commit `dc13b91` (tag `v3.0`). From a clean checkout of
it, `make signoff RELEASE=1` rebuilt all four releases and ran the sign-off
command with `--release` on each, which gave `SIGNOFF PASS barbel_rfc: 30
passed`, `SIGNOFF PASS barbel_rfc-eco1: 31 passed`, `SIGNOFF PASS
barbel_rfc-compact: 30 passed` and `SIGNOFF PASS barbel_rfc-fast: 30
passed`, with every own check passing on each and the results of 1.0, 1.1
and 2.0 equal to their release digests (run 029,
`runs/029_release_3_0.rst`).

Release 2.0 is the function of release 1.1 on a compact outline, laid out
afresh from the netlist, for a die 16.0% smaller than that of 1.0 (2,185 by
1,457 um, 3,183,545 um2, Barbel-RFC specification, section 13). Its sources
are those of 1.1, synthesized again. The outline was derived at 64%
utilization (run 017) and then shrunk until channels A and B just hold their
capture pins (run 018). Its recording sign-off run gave `SIGNOFF PASS
barbel_rfc-compact: 29 passed`, and every own check passed on its layout and
netlist (run 020). Release 2.0 is commit `7913156` (tag `v2.0`). From a
clean checkout of it, `make signoff RELEASE=1` rebuilt all three releases
and ran the sign-off command with `--release` on each, which gave `SIGNOFF
PASS barbel_rfc: 30 passed`, `SIGNOFF PASS barbel_rfc-eco1: 31 passed` and
`SIGNOFF PASS barbel_rfc-compact: 30 passed`, with every own check passing on
each and the results of 1.0 and 1.1 equal to those of the release run of
1.1 (run 021, `runs/021_release_2_0.rst`).

Release 1.1 is release 1.0 with ECO 1, which adds the read-only flag
`STATUS.REGION_FAIL` (bit 9), set by every location with an uncorrectable
codeword, also under a held log (Barbel-RFC specification, section 12.1).
It was made in metal alone on the signed 1.0 database from nine spare cells,
with no cell added, removed, moved or resized, and only Metal1 to Metal5 and
their vias changed. Release 1.1 is commit `35d09f0` (tag `v1.1`). From a clean
checkout of it, `make signoff RELEASE=1` rebuilt release 1.0, applied ECO 1
and ran the sign-off command with `--release` on both configurations, which
gave `SIGNOFF PASS barbel_rfc: 30 passed` and `SIGNOFF PASS barbel_rfc-eco1:
31 passed`, and every own check passed on both (run 016,
`runs/016_release_1_1.rst`). The recording run of
ECO 1 is run 014 (`runs/014_eco1.rst`).

Release 1.0 is commit `08bdfdd` (run 013, `runs/013_release.rst`). Its RTL,
model and testbench stay as they are, so that `make` rebuilds the 1.0
database. ECO 1 lives in `eco/`: the RTL, model and testbench changes as
patches that `make` applies to a copy under `build/eco1/src`, and the script
that changes the 1.0 database. ECO 2 lives in `eco2/`: the RTL and
testbench patches, which `make` applies after each release's own patches
to copies under `build/eco2`, and the script that changes each release's
final database.

The releases as handed off are listed below. Releases 1.0 to 3.1 carry
ECO 2, so each is its own layout with ECO 2's metal change. `make eco2`
builds the five layouts before ECO 2 and then ECO 2 on each.

| Release | Built by | Sign-off configuration | Hand-off views |
|---|---|---|---|
| 1.0 | `make eco2`, then `make eco2-views-base` | `signoff/barbel_rfc_eco2.toml` | `build/eco2/base/views/` |
| 1.1 | `make eco2`, then `make eco2-views-eco1` | `signoff/barbel_rfc_eco1_eco2.toml` | `build/eco2/eco1/views/` |
| 2.0 | `make eco2`, then `make eco2-views-compact` | `signoff/barbel_rfc_compact_eco2.toml` | `build/eco2/compact/views/` |
| 3.0 | `make eco2`, then `make eco2-views-fast` | `signoff/barbel_rfc_fast_eco2.toml` | `build/eco2/fast/views/` |
| 3.1 | `make eco2`, then `make eco2-views-lowpower` | `signoff/barbel_rfc_lowpower_eco2.toml` | `build/eco2/lowpower/views/` |
| 4.0 | `make deep`, then `make deep-views` | `signoff/barbel_rfc_deep.toml` | `build/deep/views/` |

The configurations of the layouts before ECO 2 (`signoff/barbel_rfc.toml`,
`barbel_rfc_eco1.toml`, `barbel_rfc_compact.toml`, `barbel_rfc_fast.toml`
and `barbel_rfc_lowpower.toml`) stay, for CI's checks of their sources and
placements and for the frozen start of each ECO. `make signoff` builds all
layouts side by side, ECO 2 on five of them, and runs the six sign-offs of
the releases as handed off with every own check, two sign-off runs at a
time. It also compares the final DEFs and filled GDS files of every layout,
before and with ECO 2, with their recorded digests
(`runs/release_digests.txt`).

## Status

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 with ECO 2, and 4.0, are **signed
off**. The figures of 1.0 to 3.1 below come from run 041, the recording
sign-off runs of the five releases with ECO 2, which gave `SIGNOFF PASS`
with 30 passed for `barbel_rfc-eco2` (1.0), `-eco1-eco2` (1.1),
`-compact-eco2` (2.0), `-fast-eco2` (3.0) and `-lowpower-eco2` (3.1), every
own check passing on each (run 041, `runs/041_eco2.rst`), with the windowed
power of run 041's own checks. Release 4.0's figures come from its
recording run 039 at `4ed3ecf` (the layout of `bbe1627`), which gave
`SIGNOFF PASS barbel_rfc-deep: 29 passed`, and from its release run 040,
which gave `SIGNOFF PASS barbel_rfc-deep: 30 passed` with `--release` at
`c44c81e`. Run 040 is also the last release run of the layouts before
ECO 2, and they rebuilt equal to its digests in run 041. No release run
of the five releases with ECO 2 has been made yet, so their sign-off runs
used `--record`, not `--release`.

| Target | Limit | 1.0 | 1.1 | 2.0 | 3.0 | 3.1 | 4.0 |
|---|---|---|---|---|---|---|---|
| Planned size | about 32,000 cells (ceiling 64,000) | 31,924 cells, `LANES = 4`, 9 spare cells used by ECO 2 | same layout, 18 spare cells in use (ECO 1 and 2) | 31,723 cells, `LANES = 4`, 9 spare cells used by ECO 2 | 31,815 cells, `LANES = 4`, 9 spare cells used by ECO 2 | 32,052 cells, `LANES = 4`, 9 spare cells used by ECO 2 | 32,594 cells, `LANES = 4` (about 33,000, ceiling 66,000) |
| Outline | 3:2, die area at most 3,792,150 um2 (2.0: at most 3,337,000) | 2,385 x 1,590 um | same | 2,185 x 1,457 um, 3,183,545 um2 | same as 2.0 | same as 2.0 | 2,940 x 1,973 um, 5,800,620 um2 (at most 5,930,000) |
| `clk_core` setup, slow corner, 5% OCV, 260 ps, every mode | WNS >= 0 | +1.497 ns, TNS 0 | +1.460 ns, TNS 0 | +0.313 ns, TNS 0 | +0.607 ns at 7.50 ns, TNS 0 | +0.152 ns at 7.50 ns, TNS 0 | +0.983 ns at 8.70 ns, TNS 0 |
| Hold, every mode and corner, 50 ps | >= 0 | +0.056 ns (fast) | +0.056 ns (fast) | +0.064 ns (fast) | +0.083 ns (fast) | +0.085 ns (fast) | +0.043 ns (fast) |
| Recovery and removal | >= 0 | every mode and corner | every mode and corner | every mode and corner | every mode and corner | every mode and corner | every mode and corner |
| Verdict latency | at most 7 cycles | 5 cycles (bench assertion) | 5 cycles | 5 cycles | 5 cycles at 7.50 ns | 5 cycles at 7.50 ns | 5 cycles |
| Region cycles | at most 2048 / LANES + 8 = 520 | 519 | 519 | 519 | 519 | 519 | 1,031 (at most 4096 / LANES + 8 = 1,032) |
| Starting utilization | 56% (2.0: 64% or a sound smaller outline) | 56.2% after synthesis and scan, 58.4% routed | same | 67.0% after synthesis and scan, 70.3% routed | 69.4% placed, 70.2% routed | 70.4% routed | 56.0% after synthesis and scan, 57.8% routed |
| Static IR drop | 1.6% at the peak, and in each judged window | 1.177% at 132.7 mW (March window), capture 0.702%, dense 0.714%, idle 0.216% | 1.177% at 132.7 mW, capture 0.702%, dense 0.714%, idle 0.216% | 1.188% at 135.0 mW, capture 0.711%, dense 0.717%, idle 0.230% | 1.371% at 158.5 mW, capture 0.837%, dense 0.844%, idle 0.269% | 0.986% at 119.0 mW, capture 0.460%, dense 0.744%, idle 0.114% | 1.045% at 124.6 mW (March window), capture 0.505%, dense 0.857%, idle 0.108% |
| Peak power (estimate, run 041 for 1.0 to 3.1) | largest full-rate window | March C- 132.7 mW | 132.7 mW | 135.0 mW | 158.5 mW | 119.0 mW, 25.0% below 3.0 (goal at most 142.7 mW) | March C- 124.6 mW (run 039) |
| Idle and capture window (estimate) | 3.1: idle at least 50% and capture lower than 3.0 | 18.0 mW, 80.3 mW | 18.0 mW, 80.3 mW | 18.0 mW, 80.5 mW | 21.9 mW, 94.5 mW | 6.0 mW (-72.6%), 50.7 mW (-46.3%) | 5.7 mW, 54.7 mW |
| Spare cells | every logic instance within 200 um of a group | 75 groups, 9 cells used by ECO 2 | 75 groups, 9 cells used by ECO 1 and 9 by ECO 2 | 67 groups, 9 cells used by ECO 2 | 69 groups, 9 cells used by ECO 2 | 69 groups, 9 cells used by ECO 2 | 88 groups, none used |
| Scan | 16 chains, every functional flop | 5,753 of 5,753 flops, shift passes | 5,754 of 5,754, shift passes | 5,754 of 5,754, shift passes | 5,754 of 5,754, shift passes | 5,772 of 5,772, shift passes | 5,904 of 5,904, shift passes |
| Testbench | every run passes | 12 of 12 on RTL and both netlists, with the cases of transfers around short core resets | 12 of 12, with REGION_FAIL checks and the short-reset cases | 12 of 12, with REGION_FAIL checks and the short-reset cases | 12 of 12 at 7.50 ns, with REGION_FAIL checks and the short-reset cases | 12 runs (15 tests) at 7.50 ns, with the port cases of the gates and the short-reset cases | 12 runs at 8.70 ns, with the cases of locations 512 to 1,023 and of transfers around short core resets |
| Coverage | 90% of lines and branches | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% | 99.6%, 99.1% |
| Mutants | 85% of all, 70% of control | 30 of 30, 17 of 20, and 3 of 3 in ECO 2 | 30 of 30, 17 of 20, 12 of 12 in ECO 1 and 3 of 3 in ECO 2 | 30 of 30, 17 of 20, and 3 of 3 in ECO 2 | 30 of 30, 17 of 20, and 3 of 3 in ECO 2 | 29 of 30, 17 of 20, and 3 of 3 in ECO 2 | 29 of 30, 17 of 20 (run 040) |
| Metal-only change | no cell added, removed, moved or resized | ECO 2: 0, 0, 0, 0 (29 nets rerouted) | 0, 0, 0, 0 (ECO 1 21 nets, ECO 2 29 nets rerouted) | ECO 2: 0, 0, 0, 0 (32 nets) | ECO 2: 0, 0, 0, 0 (31 nets) | ECO 2: 0, 0, 0, 0 (34 nets) |  |
| DRC, LVS, antenna on the filled GDS | clean | clean, density met | clean, density met, stricter antenna deck 0 markers | clean, density met | clean, density met, stricter antenna deck 0 markers | clean, density met, stricter antenna deck in run 034 | clean, density met, stricter antenna deck 0 markers |

What is closed: the specification, the interface document and the review
table; the reference model, the RTL of every unit and the testbench; the
flow from synthesis through scan, reset trees, clock trees, routing, the ECO
stage and fill to a GDS; ECO 1 with its patches, its metal-only script and
its sign-off; release 2.0 on the compact outline with its settings by
variant; release 3.0 at 7.50 ns on that outline; release 3.1 with its power
patches and flow levers, meeting every power target; the windowed peak
power and drop of every release; the whole sign-off run of all five
releases (run 034); the own scan, four-state reset, netlist March,
floorplan, density, power-window, period and spare-map checks; and the
hand-off views of all five releases with their read-back; release 4.0
with its patches, its outline from its own synthesis, its flow variant, its
register handshake after a core reset, its recording sign-off run and every
own check on it (run 039); review row F4, whose figures were measured
again on the release databases (run 035); and ECO 2 on releases 1.0 to 3.1
with its patches, its metal-only script, the review rows E1 to E5, and the
recording sign-off run and every own check of each of the five (run 041).

What is open: the three-lane build, a sizing option, misses its throughput
bound by design (1,031 cycles a region against 690) and stands as an open
row in `signoff/pending`. The released block has four lanes. Release 3.1
starts detailed routing with global-route overflow (15,418 tracks, tightest
113% in the center), because the vertical traffic through the center
exceeds what any floorplan change within the outline freed (run 032), and
two of its SRAM clock pins lead by 1.447 ns, 0.097 ns above the window of
1.10 to 1.35 ns that the specification derives; both stand in
`signoff/pending`, and sign-off's setup and hold are met. Power figures are
estimates that price the SRAMs from their Liberty, and glitch power is not
counted. Control mutants 90, 106 and 108 survive and change no port, and
in release 3.1 mutants 26 (equivalent, undecided by the proof) and 103
survive as well. No ATPG is run, so no fault coverage is claimed, and the
gates' test enable stays `test_mode` (review row Q5). The block has a
single level, so flat timing across a hierarchy does not apply. Release 2.0
keeps 0.31 ns of setup margin and release 3.1 0.15 ns. Review row F4 is
closed by run 035, which measured the remaining figures of the grade section
on the release databases. Release 4.0 starts detailed routing with one
track of global-route overflow on one edge in the gather's crossbar, after
four attempts (run 036); it stands in `signoff/pending`, and the router
finished with 0 violations. Its smaller 3:2 outline overflowed by 795 tracks
before the placer's routability aim existed and was not tried with it. The
share of its setup margin that each flow setting takes was not measured
apart. The flow's own clock report loads both corners in one session and
reads arrivals up to 0.16 ns apart from sign-off's one-corner timing (run
035), so release 4.0's SRAM leads are judged by `make deep-leads` on
sign-off's parasitics. In every release the order of the register
handshake after a core reset holds only with `test_mode` low, the only mode
in which transfers are defined (review row H2), and the testbench does not
model a synchronizer that resolves a cycle late, so two mutants of ECO 2's
new logic that only such a case would show are listed as equivalent in
`tests/cases/eco2_mutants/equivalent`. In releases 1.0 and 1.1 the two
stages of ECO 2's reset synchronizer sit on two leaves of the `hclk` tree,
because no leaf had room for both (review row E1). The five releases with
ECO 2 were signed off with `--record`; a release run of all six from a
clean checkout has not been made since run 040.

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
| `make ci` | Candidate table, sign-off lock, design, bench, coverage and mutants, ECO 1's patches applied to a copy with its lock, design and bench, ECO 2's patches on the sources of 1.0, of 1.1 and 2.0, of 3.0 and of 3.1 with their lock, design and bench and the mutants of its new logic, the three-lane bench, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off, the scan and reset checks, for releases 2.0, 3.0, 3.1 and 4.0 their placement, floorplan check, equivalence and early sign-off, the patches of 3.1 and 4.0 with their lock, design and bench, and the period check. It took 20 minutes from a clean clone with an empty HOME at `4c45824` (29 passed, 1 open) |
| `make place` | Synthesis, scan, floorplan, power grid, placement and reset trees |
| `make fill` | Clock trees, routing, the ECO stage, finishing and the filled GDS |
| `make signoff` | Every layout to its filled GDS, built side by side, ECO 2 on releases 1.0 to 3.1, then for each of the six releases as handed off the whole sign-off run with `--record`, every own check and the hand-off views, two sign-off or power runs at a time (logs in `build/signoff_eco2-base.log`, `build/signoff_eco2-eco1.log`, `build/signoff_eco2-compact.log`, `build/signoff_eco2-fast.log`, `build/signoff_eco2-lowpower.log` and `build/signoff_deep.log`); `RELEASE=1` runs the release bars instead. Before ECO 2 it took 201 minutes, with at most 37,475 MB of memory in use, on a 48 GB machine with no swap file (run 040); with ECO 2 it has not been run whole, and run 041's five sign-off runs took about 50 minutes each, two or three at a time |
| `make views` | The hand-off views of 1.0 in `build/views/` (GDS, netlists, SPEF, SDC, LEF, Liberty), and `make views-readback` reads them back |
| `make spare-map` | The spare-cell map of 1.0 in `build/spare_map.csv` |
| `make eco1` | Release 1.1: the patched sources, their synthesis, ECO 1 on the final 1.0 database, and its filled GDS |
| `make eco1-views`, `make eco1-spare-map` | The hand-off views of 1.1 with their read-back, and its spare-cell map with the cells in use |
| `make compact` | Release 2.0: the patched sources, their synthesis and the whole flow on the compact outline to its filled GDS |
| `make compact-views`, `make compact-spare-map` | The hand-off views of 2.0 with their read-back, and its spare-cell map; any other target runs on 2.0 with `VARIANT=compact` |
| `make fast` | Release 3.0: the patched sources, their synthesis at 7.50 ns and the whole flow in variant `fast` to its filled GDS |
| `make fast-views`, `make fast-spare-map`, `make fast-antenna-strict` | The hand-off views of 3.0 with their read-back, its spare-cell map, and the kit's stricter antenna deck on its filled GDS; any other target runs on 3.0 with `VARIANT=fast` |
| `make lowpower` | Release 3.1: the sources with the power patches, their synthesis at 7.50 ns and the whole flow in variant `lowpower` to its filled GDS |
| `make lowpower-views`, `make lowpower-spare-map`, `make lowpower-antenna-strict` | The hand-off views of 3.1 with their read-back, its spare-cell map, and the stricter antenna deck; any other target runs on 3.1 with `VARIANT=lowpower` |
| `make eco2` | Releases 1.0 to 3.1 as handed off: the layouts before ECO 2, ECO 2's patched sources and their synthesis, and ECO 2 on each final database with its filled GDS |
| `make eco2-views-RELEASE`, `make eco2-spare-map-RELEASE`, `make signoff-eco2-RELEASE` | The hand-off views, spare-cell map, or whole sign-off run with every own check of one release with ECO 2, where `RELEASE` is `base` (1.0), `eco1` (1.1), `compact` (2.0), `fast` (3.0) or `lowpower` (3.1) |
| `make deep` | Release 4.0: the sources with the 1,024-location patches, their synthesis and the whole flow in variant `deep` on its own outline to its filled GDS |
| `make deep-views`, `make deep-spare-map`, `make deep-antenna-strict` | The hand-off views of 4.0 with their read-back, its spare-cell map, and the stricter antenna deck; any other target runs on 4.0 with `VARIANT=deep` |
| `make sram-paths`, `make deep-leads` | The worst read and input path of every SRAM pin group of a placement, and release 4.0's SRAM clock leads on its sign-off parasitics against each macro's window |
| `make grade-figures` | The figures of the grade section read on the release databases, one corner a session |
| `make clock-tree-report` | Levels, buffers and insertion delay of the clock tree behind every gate |
| `make check-period` | The `clk_core` period of every mode of every configuration, as sign-off reads it |
| `make release-digests` | Compares the final DEFs and filled GDS files of 1.0, 1.1, 2.0, 3.0 and 3.1 with those of their release runs |
| `make eco-mutants`, `make antenna-strict` | Mutants of the new logic, and the kit's stricter antenna deck on the filled GDS of 1.1 |
| `make power-workloads` | Power of every full-rate window (capture, each March program, dense capture, idle) and the drop of the judged ones; fails unless the configuration's power window is the peak |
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
| `flow/` | Flow settings and layout scripts (floorplan, pins, grid, scan, reset trees, spares, ECO stage, fill, views) |
| `eco/` | ECO 1: patches of the RTL, model and testbench, the metal-only script and its make include |
| `lowpower/` | Release 3.1: the clock-gating patch of the RTL, the testbench patch and their make include |
| `deep/` | Release 4.0: the 1,024-location patches of the RTL, model and testbench and their make include |
| `eco2/` | ECO 2 on releases 1.0 to 3.1: the patches of the RTL and testbench, the metal-only script and its make include |
| `scripts/`, `tests/cases/` | Own checks and the bad inputs that each is seen to fail on |
| `signoff/` | Sign-off configuration, the locked limits and the open rows |
| `runs/` | Run table (`runs/index.rst`), a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | Everything that names the installed tools |
