# ---------------------------------------------------------------------------
# timing_report.tcl    Setup and hold of a saved stage
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
# A grade that repairs at the sign-off corners reads the flow's nominal
# extraction with each corner's capacitance scaled, as sign-off does. A
# view's parasitics (TIMING_SPEF_CORNER) are already scaled.
if {[info exists ::env(TIMING_SPEF)] && [info exists ::env(REPAIR_CAPACITANCE_SCALE)]
    && ![info exists ::env(TIMING_SPEF_CORNER)]} {
    foreach corner {slow fast} scale $::env(REPAIR_CAPACITANCE_SCALE) {
        set spef $::env(OBJECTS_DIR)/$::env(TIMING_STEM)_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::env(TIMING_SPEF) > $spef
        read_spef -corner $corner $spef
    }
} elseif {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}

# setup and hold at both corners
set stem $::env(REPORTS_DIR)/$::env(TIMING_STEM)
set report [open $stem.txt w]
foreach check {max min} {
    foreach scene {slow fast} {
        set worst [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack -group_path_count 1] 0]
        set failing [find_timing_paths -path_delay $check -scenes $scene -slack_max 0.0 \
                         -group_path_count 100000 -endpoint_path_count 1]
        set total 0.0
        foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
        set line [format "%-5s %-4s wns %7.3f ns, tns %9.3f ns, %d failing endpoints" \
                      [expr {$check eq "max" ? "setup" : "hold"}] $scene [get_property $worst slack] $total [llength $failing]]
        puts $report $line
        puts $line
    }
}

# recovery and removal at the reset pins
foreach check {max min} {
    foreach scene {slow fast} {
        set worst [lindex [find_timing_paths -path_delay $check -scenes $scene -path_group asynchronous \
                               -sort_by_slack -group_path_count 1] 0]
        set line [format "%-8s %-4s wns %7.3f ns at %s" [expr {$check eq "max" ? "recovery" : "removal"}] $scene \
                      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        puts $report $line
        puts $line
    }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
    > ${stem}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > ${stem}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_limits.txt
