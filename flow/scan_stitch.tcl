# ---------------------------------------------------------------------------
# scan_stitch.tcl    Stitch 16 scan chains by location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A rough placement gives the flops their places, and the timed one
# follows once the chains are in.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {none {}}
}

# the port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind ne "cell"} { return $driver }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

set chains_on_core 15
set flops_by_clock [dict create clk_core {} hclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_by_clock $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------

# A chain may not end on a synchronizer's first stage. Such a flop takes its
# data from a flop of the other clock, or a constant while a port resets it.
set domain [dict create]
dict for {clock flops} $flops_by_clock {
    foreach flop $flops { dict set domain [[lindex $flop 0] getName] $clock }
}
proc first_stage {inst} {
    upvar domain domain
    set clock [dict get $domain [$inst getName]]
    lassign [driver_of [[$inst findITerm D] getNet]] kind driver
    if {$kind ne "cell"} { return 0 }
    set source [$driver getInst]

    # synthesis may put a buffer or an inverter between the two stages
    while {[llength [[$source getMaster] getMTerms]] <= 4 && [$source findITerm A] ne "NULL"
           && [$source findITerm B] eq "NULL"} {
        lassign [driver_of [[$source findITerm A] getNet]] kind driver
        if {$kind ne "cell"} { return 0 }
        set source [$driver getInst]
    }
    if {[dict exists $domain [$source getName]]} {
        return [expr {[dict get $domain [$source getName]] ne $clock}]
    }
    if {[string match *tie* [[$source getMaster] getName]]} {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL"} { return 0 }
        return [expr {[lindex [driver_of [$reset getNet]] 0] eq "port"}]
    }
    return 0
}

# ---------------------------------------------------------------------------
# Order and stitch
# ---------------------------------------------------------------------------

# nearest neighbour from the flop closest to the north edge
proc order_by_path {flops} {
    set flops [lsort -real -decreasing -index 2 $flops]
    set path [list [lindex $flops 0]]
    set left [lrange $flops 1 end]
    while {[llength $left]} {
        lassign [lindex $path end] inst x y
        set best 0
        set best_distance inf
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        lappend path [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return [lmap flop $path {lindex $flop 0}]
}

proc output_net {inst} {
    upvar block block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

proc stitch {chain flops} {
    upvar block block domain domain
    set last [lindex $flops end]
    if {[first_stage $last]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
    }

    # two first stages may end the path, so the nearest other flop goes last
    set index [expr {[llength $flops] - 1}]
    while {$index > 0 && [first_stage [lindex $flops $index]]} { incr index -1 }
    if {$index < [llength $flops] - 1} {
        set flop  [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $flop]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    # drop the tie cell, and any buffer behind it, that held the port low
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set input [$driver findITerm A]
        set tied [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbNet_destroy [[$driver findITerm [expr {$input eq "NULL" ? "L_LO" : "X"}]] getNet]
        odb::dbInst_destroy $driver
    }
    puts "scan: chain $chain has [llength $flops] flops"
}

# chains 0 to 14 cut the core flops into stripes of equal count, west to east
set core_flops [lsort -real -index 1 [dict get $flops_by_clock clk_core]]
set count [llength $core_flops]
for {set chain 0} {$chain < $chains_on_core} {incr chain} {
    set first [expr {$chain * $count / $chains_on_core}]
    set last  [expr {($chain + 1) * $count / $chains_on_core - 1}]
    stitch $chain [order_by_path [lrange $core_flops $first $last]]
}
stitch 15 [order_by_path [dict get $flops_by_clock hclk]]
