# ---------------------------------------------------------------------------
# grade_paths.tcl    Failing paths of a layout at a clock period
# ---------------------------------------------------------------------------
# Reads a saved stage with the parasitics given per corner (a routed SPEF,
# or the placement estimate) and the constraints of one mode, and lists
# every failing setup endpoint at slow, grouped by start and end register.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DB)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(PATHS_SPEF)]} {
    foreach {corner spef} $::env(PATHS_SPEF) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Groups of failing endpoints
# ---------------------------------------------------------------------------

# A register's group is its name with bit and bank indices and the cell
# suffix taken off, so the nine banks of one register count as one.
proc group_name {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

set stem $::env(REPORTS_DIR)/$::env(PATHS_STEM)
set margin [expr {[info exists ::env(PATHS_MARGIN)] ? $::env(PATHS_MARGIN) : 0.0}]
set ends [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
              -group_path_count 1000000 -endpoint_path_count 1]

set groups [dict create]
foreach end $ends {
    set key "[group_name [get_property $end startpoint]] -> [group_name [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}

set report [open $stem.txt w]
puts $report [format "period %s ns, %d setup endpoints at slow under %.3f ns, %d groups" \
                  [get_property [get_clocks clk_core] period] [llength $ends] $margin [dict size $groups]]
puts $report [format "%9s %6s  %s" "worst ns" "ends" "start -> end"]
foreach key [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
    lassign [dict get $groups $key] count worst
    puts $report [format "%9.3f %6d  %s" $worst $count $key]
}
close $report
puts "grade paths: [llength $ends] endpoints in [dict size $groups] groups, $stem.txt"

report_checks -path_delay max -scenes slow -group_path_count 20 -unique_paths_to_endpoint \
    -fields {fanout capacitance slew} -digits 3 > ${stem}_setup.txt
