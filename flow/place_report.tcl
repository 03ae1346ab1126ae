# ---------------------------------------------------------------------------
# place_report.tcl    Checks and timing of the placed design
# ---------------------------------------------------------------------------
# Any failed check stops the run with an error.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# views first, so that a failed check can be looked at
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# ---------------------------------------------------------------------------
# Constraints, strictly
# ---------------------------------------------------------------------------

# A query that finds nothing is only a warning to the timer. Here it stops
# the run, so a constraint can't silently match nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [strict_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(PLACE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename strict_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# rst_core_n has no input delay, since the constraints bound it by
# set_max_delay alone
set asynchronous_inputs {rst_core_n}
with_output_to_variable text {check_setup -verbose -no_input_delay}
foreach line [split $text "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match Warning* $port] || $port in $asynchronous_inputs} continue
    error "constraints: input $port has no delay"
}
with_output_to_variable text {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $text] ne ""} {
    puts $text
    error "constraints: check_setup reports gaps or unconstrained endpoints"
}

# ---------------------------------------------------------------------------
# Placement and macros
# ---------------------------------------------------------------------------

check_placement -verbose

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
        error "macros: [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macros: [$inst getName] lies outside the die"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5} { error "macros: [$inst getName] is off the manufacturing grid" }
    }
    foreach other $macros {
        lassign $other name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            error "macros: [$inst getName] overlaps $name"
        }
    }
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [llength $macros] placed, inside the die, on grid, apart"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# setup binds at the slow corner and hold at the fast one
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/3_place_hold.txt
report_design_area

# ---------------------------------------------------------------------------
# Netlist for the equivalence proof
# ---------------------------------------------------------------------------

# the equivalence proof compares the RTL without its scan outputs
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$bit\]"]
}
write_verilog $::env(RESULTS_DIR)/3_place_equiv.v
