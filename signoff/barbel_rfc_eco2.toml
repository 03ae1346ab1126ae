# ---------------------------------------------------------------------------
# barbel_rfc_eco2.toml    Sign-off configuration of release 1.0 with ECO 2
# ---------------------------------------------------------------------------

include = "signoff/barbel_rfc.limits.toml"
name    = "barbel_rfc-eco2"
design  = "build/eco2/base/design.json"

[vars]
start     = "build/flow/results/ihp-sg13g2/barbel_rfc/base"
results   = "build/flow/results/ihp-sg13g2/barbel_rfc/base_eco2"

[files]
synth = "build/eco2/base/synth/barbel_rfc.v"
def   = "$results/6_final.def"
gds   = "$results/6_final_filled.gds"

# ---------------------------------------------------------------------------
# Frozen release 1.0
# ---------------------------------------------------------------------------

# Only Metal1 to Metal5 and their vias may change: the cells, their places,
# the pins, the outline and the grid's top layers are those of the signed
# 1.0 layout.
[frozen]
start  = "$start/6_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change from the spare cells of release 1.0"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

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
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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

# The peak window is the March program of the highest power (March C- on
# row stripes, 132.7 mW against 80.3 mW for the capture window), without
# the host's reprogramming around it. make power-workloads finds it and
# judges every window. The ten feed points are the chip's straps, five per
# rail on the north and south edges (flow/power_taps.tcl writes the same
# list).
[power]
mode        = "func"
workload    = "test=march"
from_ns     = 57920.250
to_ns       = 111425.250
sources.VDD = [["TopMetal2", 122.55, 1582.70], ["TopMetal2", 1073.67, 1582.70], ["TopMetal2", 2024.79, 1582.70],
               ["TopMetal2", 598.11, 8.68], ["TopMetal2", 1549.23, 8.68]]
sources.VSS = [["TopMetal2", 837.99, 1575.70], ["TopMetal2", 1783.51, 1575.70],
               ["TopMetal2", 365.23, 15.68], ["TopMetal2", 1310.75, 15.68], ["TopMetal2", 2256.27, 15.68]]
