# ---------------------------------------------------------------------------
# region_fail.tcl    ECO 1 from spare cells, metal layers only
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(REPORTS_DIR)/6_0_region_fail.txt w]

proc note {text} {
    puts "eco1: $text"
    puts $::log "eco1: $text"
    flush $::log
}

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ---------------------------------------------------------------------------
# Registers of release 1.0
# ---------------------------------------------------------------------------

# A register is found by its output net, which carries the RTL name.
proc register {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco1: no register drives a net $name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco1: net $name has no driver"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}

# Liberty's fanout limit, which the reset and scan-enable leaves already
# come close to
set fanout_limit 8

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [place_of [$iterm getInst]] }
    }
    error "eco1: net [$net getName] has no driver"
}

set record_valid [register u_verdict.rec_valid_q]
set restart      [register u_log.restart_q]
set skip         [register u_log.skip_q]
set execute      [register u_regs.execute_q]
set read_data_9  [register {u_regs.read_data_q[9]}]

# The decode register is a packed struct whose first field, id, is bit 22,
# so the STATUS flag (third field) is bit 20.
set status_decode [register {u_regs.decode_q[20]}]

set mark_net      [pin_net $record_valid D]
set restart_next  [pin_net $restart D]
set skip_next     [pin_net $skip D]
set read_9_next   [pin_net $read_data_9 D]
set execute_net   [pin_net $execute Q]
set status_net    [pin_net $status_decode Q]

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# Members are spare_<group>_<index>. A member is free while its output
# is unconnected.
set free [dict create]
set group_place [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(tie|\d+)$} [$inst getName] -> group index]} continue
    if {$index eq "tie"} {
        dict set group_place $group [place_of $inst]
        continue
    }
    set kind [regsub {^sg13g2_(\w+?)_\d+$} [[$inst getMaster] getName] {\1}]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend free $group $kind $inst }
}

# a free cell of a kind in a group, taken out of the pool
proc take {group kind} {
    set members [dict get $::free $group]
    set at [lsearch -exact $members $kind]
    if {$at < 0 || $at % 2} { error "eco1: group $group has no free $kind" }
    set inst [lindex $members [expr {$at + 1}]]
    dict set ::free $group [lreplace $members $at [expr {$at + 1}]]
    return $inst
}

# the group nearest a point that still holds every kind asked for
proc nearest_group {point kinds} {
    set best ""
    dict for {group members} $::free {
        set ok 1
        foreach {kind count} $kinds {
            if {[llength [lsearch -all -exact $members $kind]] < $count} { set ok 0 }
        }
        if {!$ok} continue
        set gap [distance [dict get $::group_place $group] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best     $group
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "eco1: no group holds $kinds" }
    return $best
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# One group holds the whole change, nearest the registers that it reads
# and loads in the core's register file and log. The mark comes from the
# verdict stage on the east side, about 600 um away, so a buffer of the
# group nearest its driver carries it.
set logic_point [centre [list [driver_place $restart_next] [driver_place $skip_next] \
    [place_of $read_data_9] [place_of $execute] [place_of $status_decode]]]
set group [nearest_group $logic_point {nor2 2 inv 2 nand2 2 mux2 1 sdfrbpq 1}]
set mark_group [nearest_group [driver_place $mark_net] {buf 1}]

set start_gate  [take $group nor2]
set hold_gate   [take $group nor2]
set any_gate    [take $group inv]
set next_gate   [take $group nand2]
set next_inv    [take $group inv]
set status_gate [take $group nand2]
set read_mux    [take $group mux2]
set flag        [take $group sdfrbpq]
set mark_buffer [take $mark_group buf]

# ---------------------------------------------------------------------------
# Core reset and scan chain for the flag
# ---------------------------------------------------------------------------

# The leaf of the core reset tree nearest the spare flop that can take one
# more load. The tree's nets are named reset_core_<level>_<index> by the
# placement stage.
set flag_place [place_of $flag]
set reset_net  ""
foreach net [$block getNets] {
    if {![string match reset_core_* [$net getName]] || [loads $net] >= $fanout_limit} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
        set gap [distance [place_of [$iterm getInst]] $flag_place]
        if {$reset_net eq "" || $gap < $reset_gap} {
            set reset_net $net
            set reset_gap $gap
        }
    }
}
if {$reset_net eq ""} { error "eco1: no core reset leaf found" }

# The flag joins the clk_core chain link, flop to flop, that it lengthens
# least: it takes the scan input of the link's second flop, and that flop
# then shifts from the flag. It shares that flop's scan enable.
set link ""
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} continue
    set scan_net [$scan_in getNet]
    if {$scan_net eq "NULL"} continue
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [loads $enable] >= $fanout_limit || [loads $scan_net] >= $fanout_limit} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *clk_core* [$clock getName]]} continue
    foreach iterm [$scan_net getITerms] {
        if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "Q"} continue
        set previous [$iterm getInst]
        if {[$previous findITerm SCD] eq "NULL"} continue
        set detour [expr {[distance [place_of $previous] $flag_place] + [distance $flag_place [place_of $inst]]
                          - [distance [place_of $previous] [place_of $inst]]}]
        if {$link eq "" || $detour < $link_detour} {
            set link        [list $previous $inst]
            set link_detour $detour
        }
    }
}
if {$link eq ""} { error "eco1: no clk_core chain link found" }
lassign $link chain_previous chain_next

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# Moves one pin to a net, off its tie or its old net. Kept spares refuse
# a change, so the flag is cleared first and set again after.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    set kept  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    touch $net
    if {[loads $net] > $::fanout_limit} { error "eco1: net [$net getName] now has [loads $net] loads" }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    note [format "connect %-30s %-17s %-7s %-28s (was %s)" [$inst getName] \
        [[$inst getMaster] getName] $pin [$net getName] $from]
}

# the flow's layer capacities, as at global routing
source [file join [file dirname [file dirname [file normalize [info script]]]] flow global_route.tcl]
global_route -start_incremental

set far_mark      [new_net eco1_mark]
set start_n       [new_net eco1_start_n]
set hold_n        [new_net eco1_hold_n]
set any_net       [new_net eco1_mark_or_flag]
set next_n        [new_net eco1_region_fail_next_n]
set flag_next     [new_net eco1_region_fail_next]
set flag_net      [new_net u_regs.region_fail_q]
set status_read_n [new_net eco1_status_read_n]
set read_9_new    [new_net eco1_read_data_9_next]
set scan_enable   [pin_net $chain_next SCE]
set scan_from     [pin_net $chain_next SCD]

# the location's mark, buffered beside its driver for the long way west
connect $mark_buffer A $mark_net
connect $mark_buffer X $far_mark

# start_n is low at the start edge: restart_q and skip_q split the start by
# the hold state, so one of their inputs is high exactly then
connect $start_gate A $restart_next
connect $start_gate B $skip_next
connect $start_gate Y $start_n

# next state (mark | flag) & start_n
connect $hold_gate A $far_mark
connect $hold_gate B $flag_net
connect $hold_gate Y $hold_n
connect $any_gate A $hold_n
connect $any_gate Y $any_net
connect $next_gate A $any_net
connect $next_gate B $start_n
connect $next_gate Y $next_n
connect $next_inv A $next_n
connect $next_inv Y $flag_next

# The spare flop is already on the ungated clk_core tree.
connect $flag D       $flag_next
connect $flag RESET_B $reset_net
connect $flag Q       $flag_net
connect $flag SCE     $scan_enable
connect $flag SCD     $scan_from
connect $chain_next SCD $flag_net

# bit 9 takes the flag at the access edge of a STATUS read
connect $status_gate A $execute_net
connect $status_gate B $status_net
connect $status_gate Y $status_read_n
connect $read_mux S  $status_read_n
connect $read_mux A0 $flag_net
connect $read_mux A1 $read_9_next
connect $read_mux X  $read_9_new
connect $read_data_9 D $read_9_new

note "group $group, [um [distance [dict get $group_place $group] $logic_point]] um from the logic it changes"
foreach inst [list $mark_buffer $start_gate $hold_gate $any_gate $next_gate $next_inv $flag $status_gate $read_mux] {
    lassign [place_of $inst] x y
    note [format "spare %-14s %-17s at (%s, %s) um" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
note [format "reset leaf %s, %s um from the flop" [$reset_net getName] [um $reset_gap]]
note [format "scan link %s -> %s, %s um longer" [$chain_previous getName] [$chain_next getName] [um $link_detour]]

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_region_fail_drc.rpt -or_seed 1 -verbose 1

set antennas [check_antennas]
note "antenna nets after routing: $antennas"
close $log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
