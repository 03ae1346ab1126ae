# ---------------------------------------------------------------------------
# handshake.tcl    ECO 2 from spare cells, metal layers only
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $::env(REPORTS_DIR)/6_0_handshake.txt w]

proc note {text} {
    puts "eco2: $text"
    puts $::log "eco2: $text"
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
# Registers and nets of the release
# ---------------------------------------------------------------------------

# A register is found by its output net, which carries the RTL name.
proc register {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco2: no register drives a net $name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco2: net $name has no driver"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
    return $net
}

# Liberty's fanout limit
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

# Nets of the buffer tree behind a port, the port's own net first
proc port_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco2: no port $port" }
    set nets [list [$bterm getNet]]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend nets $out }
        }
    }
    return $nets
}

# the net of a list, with loads on pins named PIN, that has room for ROOM
# more loads and whose nearest such load lies closest to a point
proc nearest_net {nets pin point {room 1}} {
    set best ""
    foreach net $nets {
        if {[loads $net] + $room > $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            if {![string match $pin [[$iterm getMTerm] getName]]} continue
            set gap [distance [place_of [$iterm getInst]] $point]
            if {$best eq "" || $gap < $best_gap} {
                set best     $net
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} { error "eco2: no net with a free $pin load" }
    return [list $best $best_gap]
}

# One clock leaf for both stages of a synchronizer: the one that they share
# already, or else the leaf nearest the first stage that can take both.
# Empty where no leaf can.
proc pair_leaf {leaves first second} {
    set net [[$first findITerm CLK] getNet]
    if {$net eq [[$second findITerm CLK] getNet] && [lsearch -exact $leaves $net] >= 0} {
        return [list $net 0.0]
    }
    set best ""
    foreach net $leaves {
        set room 2
        foreach stage [list $first $second] {
            if {[[$stage findITerm CLK] getNet] eq $net} { incr room -1 }
        }
        if {[loads $net] + $room > $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set gap [distance [place_of [$iterm getInst]] [place_of $first]]
            if {$best eq "" || $gap < $best_gap} {
                set best     $net
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} { return {} }
    return [list $best $best_gap]
}

set request       [register u_ahb.request_q]
set online_copy   [register u_ahb.u_online_sync.stage2_q]
set online        [register u_cdc.online_q]

set request_net      [pin_net $request Q]
set online_copy_net  [pin_net $online_copy Q]
set online_net       [pin_net $online Q]
set online_next      [pin_net $online D]

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# Members are spare_<group>_<index>. A member is free while its output
# is unconnected.
set free [dict create]
set group_place [dict create]
set group_low [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(tie|\d+)$} [$inst getName] -> group index]} continue
    if {$index eq "tie"} {
        dict set group_place $group [place_of $inst]
        dict set group_low $group [pin_net $inst L_LO]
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
    if {$at < 0 || $at % 2} { error "eco2: group $group has no free $kind" }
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
    if {$best eq ""} { error "eco2: no group holds $kinds" }
    return $best
}

# The AHB side's reset synchronizer and its flag stand in the groups
# nearest the AHB side's request and online copy, and the core's flag
# synchronizer with its online select in the group nearest the online
# register. A synchronizer's two stages share a group, and so a clock leaf.
set ahb_point  [list [expr {([lindex [place_of $request] 0] + [lindex [place_of $online_copy] 0]) / 2.0}] \
                     [expr {([lindex [place_of $request] 1] + [lindex [place_of $online_copy] 1]) / 2.0}]]
set core_point [place_of $online]

set reset_group [nearest_group $ahb_point {sdfrbpq 2 mux2 1 inv 1}]
set reset_first  [take $reset_group sdfrbpq]
set reset_second [take $reset_group sdfrbpq]
set bypass       [take $reset_group mux2]
set high_gate    [take $reset_group inv]

set flag_group [nearest_group $ahb_point {sdfrbpq 1 nor2 1}]
set flag      [take $flag_group sdfrbpq]
set flag_gate [take $flag_group nor2]

set sync_group [nearest_group $core_point {sdfrbpq 2 mux2 1}]
set sync_first  [take $sync_group sdfrbpq]
set sync_second [take $sync_group sdfrbpq]
set online_mux  [take $sync_group mux2]

# ---------------------------------------------------------------------------
# Clock, reset, test and scan nets
# ---------------------------------------------------------------------------

# Leaves of hclk and of the ungated clk_core tree: nets of the buffer tree
# behind the port that clock registers. A clock gate ends a buffer tree.
proc clock_leaves {port} {
    set leaves {}
    foreach net [port_tree $port] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaves $net
                break
            }
        }
    }
    if {![llength $leaves]} { error "eco2: $port has no leaf" }
    return $leaves
}
set hclk_leaves [clock_leaves hclk]
set core_leaves [clock_leaves clk_core]

# The raw core reset and test_mode reach the new synchronizer from their
# input buffers. The flag's synchronizer takes the leaf of the core reset
# tree nearest it, whose nets the placement stage names reset_core_*.
set raw_reset_nets [port_tree rst_core_n]
set test_nets      [port_tree test_mode]
set core_reset_leaves {}
foreach net [$block getNets] {
    if {[string match reset_core_* [$net getName]]} { lappend core_reset_leaves $net }
}
if {![llength $core_reset_leaves]} { error "eco2: no core reset leaf found" }

# The scan enable of functional scan flip-flops, off the spare groups'
# ties. A clock gate's test enable is also named SCE, and is left out.
set enable_nets {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set net [$enable getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} { lappend enable_nets $net }
}

# The chain link, flop to flop on one clock, that a run of new flops
# lengthens least: the run takes the scan input of the link's second flop,
# and that flop then shifts from the run's last flop.
proc chain_link {clock_pattern from_point to_point} {
    set link ""
    foreach inst [$::block getInsts] {
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} continue
        set scan_net [$scan_in getNet]
        if {$scan_net eq "NULL"} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match $clock_pattern [$clock getName]]} continue
        foreach iterm [$scan_net getITerms] {
            if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "Q"} continue
            set previous [$iterm getInst]
            set previous_clock [[$previous findITerm CLK] getNet]
            if {$previous_clock eq "NULL" || ![string match $clock_pattern [$previous_clock getName]]} continue
            set detour [expr {[distance [place_of $previous] $from_point] + [distance $to_point [place_of $inst]]
                              - [distance [place_of $previous] [place_of $inst]]}]
            if {$link eq "" || $detour < $best_detour} {
                set link        [list $previous $inst $detour]
                set best_detour $detour
            }
        }
    }
    if {$link eq ""} { error "eco2: no chain link on $clock_pattern found" }
    return $link
}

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
    if {[loads $net] > $::fanout_limit} { error "eco2: net [$net getName] now has [loads $net] loads" }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    note [format "connect %-30s %-17s %-7s %-36s (was %s)" [$inst getName] \
        [[$inst getMaster] getName] $pin [$net getName] $from]
}

# the flow's layer capacities, as at global routing
source [file join [file dirname [file dirname [file normalize [info script]]]] flow global_route.tcl]
global_route -start_incremental

set high_net        [new_net eco2_reset_high]
set first_net       [new_net u_ahb.u_core_reset_sync.stage1_q]
set second_net      [new_net u_ahb.u_core_reset_sync.stage2_q]
set core_reset_n    [new_net u_ahb.core_reset_n]
set flag_next       [new_net eco2_offline_ack_next]
set flag_net        [new_net u_ahb.offline_ack_q]
set sync_first_net  [new_net u_cdc.u_offline_ack_sync.stage1_q]
set sync_second_net [new_net u_cdc.u_offline_ack_sync.stage2_q]
set online_new      [new_net eco2_online_next]

# Reset synchronizer of rst_core_n on hclk, bypassed in test mode. The
# first stage loads a high level from an inverter left on the group's tie.
if {[pin_net $high_gate A] ne [dict get $group_low $reset_group]} {
    error "eco2: [$high_gate getName] is not on its group's tie"
}
connect $high_gate Y $high_net
lassign [nearest_net $raw_reset_nets RESET_B [place_of $reset_first] 3] raw_reset raw_gap
# Where no hclk leaf can take both stages, each takes the nearest leaf with
# room, and sign-off's hold check covers the skew between them.
set reset_leaf [lindex [pair_leaf $hclk_leaves $reset_first $reset_second] 0]
foreach stage [list $reset_first $reset_second] {
    set leaf $reset_leaf
    if {$leaf eq ""} { lassign [nearest_net $hclk_leaves CLK [place_of $stage]] leaf leaf_gap }
    connect $stage CLK $leaf
    connect $stage RESET_B $raw_reset
}
connect $reset_first D $high_net
connect $reset_first Q $first_net
connect $reset_second D $first_net
connect $reset_second Q $second_net
lassign [nearest_net $test_nets * [place_of $bypass]] test_net test_gap
connect $bypass A0 $second_net
connect $bypass A1 $raw_reset
connect $bypass S $test_net
connect $bypass X $core_reset_n

# offline acknowledge: online copy low and no request raised
connect $flag_gate A $online_copy_net
connect $flag_gate B $request_net
connect $flag_gate Y $flag_next
lassign [nearest_net $hclk_leaves CLK [place_of $flag]] flag_leaf leaf_gap
connect $flag CLK $flag_leaf
connect $flag RESET_B $core_reset_n
connect $flag D $flag_next
connect $flag Q $flag_net

# The flag's synchronizer stays on the ungated clk_core tree that the
# spares hang on, both stages on one leaf, and resets low with the core.
lassign [nearest_net $core_reset_leaves RESET_B [place_of $sync_first] 2] core_reset core_gap
set sync_leaf [lindex [pair_leaf $core_leaves $sync_first $sync_second] 0]
foreach stage [list $sync_first $sync_second] {
    if {$sync_leaf ne "" && [[$stage findITerm CLK] getNet] ne $sync_leaf} { connect $stage CLK $sync_leaf }
    connect $stage RESET_B $core_reset
}
connect $sync_first D $flag_net
connect $sync_first Q $sync_first_net
connect $sync_second D $sync_first_net
connect $sync_second Q $sync_second_net

# The core goes online from the old next state only once the flag's copy
# reads high, and holds its state until then.
connect $online_mux S $sync_second_net
connect $online_mux A0 $online_net
connect $online_mux A1 $online_next
connect $online_mux X $online_new
connect $online D $online_new

# Scan: the three hclk flops as one run in the hclk chain, in shift order,
# and the two clk_core flops as one run in a clk_core chain.
proc stitch {run clock_pattern} {
    set first [lindex $run 0]
    set last  [lindex $run end]
    lassign [chain_link $clock_pattern [place_of $first] [place_of $last]] previous next detour
    set scan_from [pin_net $next SCD]
    set from $scan_from
    foreach flop $run {
        lassign [nearest_net $::enable_nets SCE [place_of $flop]] enable enable_gap
        connect $flop SCE $enable
        connect $flop SCD $from
        set from [pin_net $flop Q]
    }
    connect $next SCD $from
    note [format "scan link %s -> %s, %s um longer" [$previous getName] [$next getName] [um $detour]]
}
stitch [list $reset_first $reset_second $flag] *hclk*
stitch [list $sync_first $sync_second] *clk_core*

foreach {group inst} [list $reset_group $reset_first $reset_group $reset_second $reset_group $bypass \
                          $reset_group $high_gate $flag_group $flag $flag_group $flag_gate \
                          $sync_group $sync_first $sync_group $sync_second $sync_group $online_mux] {
    lassign [place_of $inst] x y
    note [format "spare %-14s %-17s group %-3s at (%s, %s) um" [$inst getName] [[$inst getMaster] getName] \
        $group [um $x] [um $y]]
}
note "AHB side groups $reset_group and $flag_group, [um [distance [dict get $group_place $reset_group] $ahb_point]] and\
 [um [distance [dict get $group_place $flag_group] $ahb_point]] um from its request and online copy"
note "core group $sync_group, [um [distance [dict get $group_place $sync_group] $core_point]] um from the online register"
note "clock leaves [[[$reset_first findITerm CLK] getNet] getName] and [[[$reset_second findITerm CLK] getNet] getName]\
 (reset synchronizer), [$flag_leaf getName] (flag), [[[$sync_first findITerm CLK] getNet] getName] and\
 [[[$sync_second findITerm CLK] getNet] getName] (flag synchronizer)"
note "raw reset [$raw_reset getName] [um $raw_gap] um, test_mode [$test_net getName] [um $test_gap] um,\
 core reset leaf [$core_reset getName] [um $core_gap] um"

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_handshake_drc.rpt -or_seed 1 -verbose 1

set antennas [check_antennas]
note "antenna nets after routing: $antennas"
close $log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
