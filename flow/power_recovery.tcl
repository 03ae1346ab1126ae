# ---------------------------------------------------------------------------
# power_recovery.tcl    Downsizing with setup slack before detailed routing
# ---------------------------------------------------------------------------

# Global routing repairs and resizes every cell again, so a recovery any
# earlier is undone. It runs here instead, on the global routes, down to
# the repair's own margins. The flow's own RECOVER_POWER stops on a power
# report that names no corner.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file join [file dirname [info script]] decap.tcl]
