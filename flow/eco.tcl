# ---------------------------------------------------------------------------
# eco.tcl    Timing and antenna repair on the routed database
# ---------------------------------------------------------------------------

set flow_scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set hold_aim   $::env(ECO_HOLD_MARGIN)
set setup_aim  $::env(ECO_SETUP_MARGIN)
set electrical_aim [expr {$::env(ECO_ELECTRICAL_MARGIN) / 100.0}]
set log        [open $::env(REPORTS_DIR)/5_4_eco.txt w]

proc note {log text} {
    puts $text
    puts $log $text
    flush $log
}

# ---------------------------------------------------------------------------
# Slack on extracted wires
# ---------------------------------------------------------------------------

proc worst {check scene} {
    set path [lindex [find_timing_paths -path_delay $check -scenes $scene -sort_by_slack -group_path_count 1] 0]
    get_property $path slack
}

# Extraction reaches timing through a SPEF written and read back. Slew and
# load are given as the least slack over all pins, as a share of the limit.
# With REPAIR_CAPACITANCE_SCALE each corner reads a copy whose capacitance
# unit is scaled, as sign-off reads the nominal extraction.
proc measure {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    if {[info exists ::env(REPAIR_CAPACITANCE_SCALE)]} {
        foreach corner {slow fast} scale $::env(REPAIR_CAPACITANCE_SCALE) {
            set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
            exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $::env(RESULTS_DIR)/5_4_eco.spef > $spef
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $::env(RESULTS_DIR)/5_4_eco.spef
    }
    set electrical [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
    list [worst max slow] [worst min fast] [check_antennas] $electrical [sta::max_fanout_violation_count]
}

lassign [measure] setup hold antennas electrical fanouts
note $log [format "eco: before  setup %.3f ns, hold %.3f ns, antenna nets %d, slew and load slack %.0f%%, fanout misses %d" \
    $setup $hold $antennas [expr {100 * $electrical}] $fanouts]

if {$setup >= $setup_aim && $hold >= $hold_aim && $antennas == 0 && $electrical >= $electrical_aim && $fanouts == 0} {
    note $log [format "eco: nothing to fix (aims: setup %.3f ns, hold %.3f ns, no antenna net, slew and load slack %.0f%%)" \
        $setup_aim $hold_aim [expr {100 * $electrical_aim}]]
    close $log
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Each cell's master and place are kept, so that the nets of every new,
# resized or moved cell can be routed again and nothing else.
set before [dict create]
proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Filler and decap leave the rows so that new cells find room, and come
# back as in the flow: decap ahead of detailed routing, filler after it.
remove_fillers
global_route -start_incremental

if {$electrical < $electrical_aim || $fanouts > 0} {
    repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
}
if {$setup < $setup_aim} {
    repair_timing -setup -setup_margin $setup_aim
}
if {$hold < $hold_aim} {
    repair_timing -hold -hold_margin $hold_aim
}
detailed_placement
check_placement

set touched [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[dict exists $before $name]} {
        note $log "eco: changed [lindex [dict get $before $name] 0] -> [lindex $now 0] $name"
    } else {
        note $log "eco: added   [lindex $now 0] $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { note $log "eco: removed [lindex [dict get $before $name] 0] $name" }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note $log "eco: [dict size $touched] nets routed again"

global_route -end_incremental
source [file join $flow_scripts decap.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

lassign [measure] setup hold antennas electrical fanouts
note $log [format "eco: after   setup %.3f ns, hold %.3f ns, antenna nets %d, slew and load slack %.0f%%, fanout misses %d" \
    $setup $hold $antennas [expr {100 * $electrical}] $fanouts]
close $log
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
