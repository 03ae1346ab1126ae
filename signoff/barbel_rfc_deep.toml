# ---------------------------------------------------------------------------
# barbel_rfc_deep.toml    Sign-off configuration of release 4.0
# ---------------------------------------------------------------------------

include = "signoff/barbel_rfc_deep.limits.toml"
name    = "barbel_rfc-deep"
design  = "build/deep/design.json"

[vars]
results   = "build/flow/results/ihp-sg13g2/barbel_rfc/deep"

[files]
synth = "build/deep/synth/barbel_rfc.v"
def   = "$results/6_final.def"
gds   = "$results/6_final_filled.gds"

# ---------------------------------------------------------------------------
# Period and outline
# ---------------------------------------------------------------------------

# clk_core at 8.70 ns (115 MHz) on the derivative's own outline of
# 2,940 x 1,973 um (specification, section 16.3)
[[goal]]
figure = "period_ns"
max    = 8.70

[[goal]]
figure = "die_area_um2"
max    = 5800620

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY, and a BUSY beat is answered like IDLE"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released by the core reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the reset is held static while scan shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request_q"]
reason = "four-phase request from the AHB side to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.busy_q", "u_cdc.ack_q", "u_cdc.online_q"]
reason = "busy, acknowledge and online levels from the core back to the AHB side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.offline_ack_q"]
reason = "offline acknowledge from the AHB side, which the core waits for after each core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_index_q", "u_ahb.held_write_q", "u_ahb.held_wdata_q"]
reason = "held from before the request rises until the acknowledge returns; the core copies them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data_q", "u_regs.error_q"]
reason = "held from before the acknowledge rises until the request falls; the AHB side loads them after its acknowledge synchronizer"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The peak window: the March program of the highest power, without the
# host's reprogramming around it. make power-workloads finds it and judges
# every window. The ten feed points are the chip's straps, five per rail on
# the north and south edges of the derivative's outline (flow/power_taps.tcl
# writes the same list).
[power]
mode        = "func"
workload    = "test=march"
from_ns     = 84542.250
to_ns       = 191500.050
sources.VDD = [["TopMetal2", 150.29, 1964.48], ["TopMetal2", 1323.37, 1964.48], ["TopMetal2", 2496.44, 1964.48],
               ["TopMetal2", 736.83, 8.68], ["TopMetal2", 1909.90, 8.68]]
sources.VSS = [["TopMetal2", 1032.20, 1957.48], ["TopMetal2", 2199.67, 1957.48],
               ["TopMetal2", 448.46, 15.68], ["TopMetal2", 1615.93, 15.68], ["TopMetal2", 2783.41, 15.68]]
