# ---------------------------------------------------------------------------
# clock_report.tcl    Insertion delay, skew and SRAM clock lead
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
source [file join [file dirname [info script]] clock_arrival.tcl]

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/clock_report.txt w]
proc line {report text} {
    puts $report $text
    puts $text
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

# Test ports are held by case analysis in the functional modes and are left
# out, as are the clocks and the asynchronous core reset.
set skipped {clk_core hclk rst_core_n test_mode scan_en}
set inputs  [lmap port [all_inputs] {
    if {[get_name $port] in $skipped || [string match scan_* [get_name $port]]} continue
    set port
}]
set outputs [lmap port [all_outputs] {
    if {[string match scan_* [get_name $port]]} continue
    set port
}]
set port_registers {}
foreach end [find_timing_paths -from $inputs -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_name [[get_property $end endpoint] instance]] 1
}
foreach end [find_timing_paths -to $outputs -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_name [[get_property $end startpoint] instance]] 1
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

line $report [format "%-9s %-5s %8s %8s %8s %8s %8s %10s" clock scene registers min mean max skew port_worst]
foreach clock {clk_core hclk} {
    foreach scene {slow fast} {
        set arrivals [register_arrivals $clock $scene]
        set times [dict values $arrivals]
        set mean [mean_of $times]
        set worst 0.0
        dict for {pin time} $arrivals {
            if {![dict exists $port_registers [file dirname $pin]]} continue
            set worst [expr {max($worst, abs($time - $mean))}]
        }
        dict set means $clock $scene $mean
        line $report [format "%-9s %-5s %8d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock $scene [llength $times] \
                          [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
                          [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst]
    }
}

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------

line $report ""
line $report [format "%-44s %8s %8s %8s %8s" "SRAM clock pin" slow lead_slow fast lead_fast]
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set name "[$inst getName]/$pin"
        set slow [clock_arrival [get_pins $name] clk_core slow]
        set fast [clock_arrival [get_pins $name] clk_core fast]
        set lead_slow [expr {[dict get $means clk_core slow] - $slow}]
        lappend leads $lead_slow
        line $report [format "%-44s %8.3f %8.3f %8.3f %8.3f" $name $slow $lead_slow $fast \
                          [expr {[dict get $means clk_core fast] - $fast}]]
    }
}
line $report [format "SRAM lead at slow: min %.3f, mean %.3f, max %.3f ns" \
                  [tcl::mathfunc::min {*}$leads] [mean_of $leads] [tcl::mathfunc::max {*}$leads]]
close $report
