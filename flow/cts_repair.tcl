# ---------------------------------------------------------------------------
# cts_repair.tcl    SRAM clock branch and repair after the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] sram_clock_branch.tcl]

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# Port delays count from the registers' mean arrival once the tree exists,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Sign-off wants a buffer between every port and the logic. Placement's
# repair builds such buffers anew, and the repair below may then remove one
# as a cell of its path, so with KEEP_PORT_BUFFERS each stays untouched.
if {$::env(KEEP_PORT_BUFFERS)} {
    set block [ord::get_db_block]
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "port buffers: $kept held through the repairs"
}

# ---------------------------------------------------------------------------
# Setup at slow, hold at fast
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > $::env(REPORTS_DIR)/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/4_cts_hold.txt
report_design_area
