# ---------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL $message"
}
proc um {value} {
    upvar #0 dbu dbu
    expr {$value / double($dbu)}
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set utilization_range $::env(FLOORPLAN_UTILIZATION)
set halo_x            20.0
set halo_y            10.0
set capture_layers    {Metal3 Metal5}
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set chain_count       16
set read_reach        100.0
set spare_reach       200.0
set row_orientation   {MX R0 MX R0 R0}
set column_rows       $::env(FLOORPLAN_ROWS)
set north_opening     550.0

# ---------------------------------------------------------------------------
# Macros by row and column
# ---------------------------------------------------------------------------

set die   [$block getDieArea]
set core  [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[string match *u_log_sram* $name]} {
        dict set banks log $inst
    }
}
if {[dict size $banks] != 10} {
    fail "macros: found [dict size $banks] of ten SRAMs"
}

# Row and column of each SRAM. With four rows a column, bank 8 stands at
# the north end of the center and the log at its south end, each facing
# the middle, and at least 550 um of the north edge stays open beside
# bank 8.
set row_of {0 0 1 0 2 1 3 1 4 2 5 2 6 3 7 3 8 4 log 4}
set west_of {0 1 1 0 2 1 3 0 4 1 5 0 6 1 7 0 8 1 log 0}
if {$column_rows == 4} {
    set west_right [[[dict get $banks 0] getBBox] xMax]
    set east_left  [[[dict get $banks 1] getBBox] xMin]
    foreach bank {8 log} orient {R0 MX} edge {top bottom} {
        set inst [dict get $banks $bank]
        set box  [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "macros: bank $bank is [$inst getOrient], the center wants $orient"
        }
        if {[$box xMin] - $halo_x * $dbu < $west_right + $halo_x * $dbu || [$box xMax] + $halo_x * $dbu > $east_left - $halo_x * $dbu} {
            fail "macros: bank $bank is not inside the center"
        }
        set at_edge [expr {$edge eq "top" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {[um $at_edge] > $halo_y} {
            fail "macros: bank $bank is [format %.1f [um $at_edge]] um from the core's $edge edge"
        }
        dict unset banks $bank
        dict set center $bank $inst
    }
    set bank8_box [[dict get $center 8] getBBox]
    set opening [um [expr {max([$bank8_box xMin] - $west_right, $east_left - [$bank8_box xMax]) - 2 * $halo_x * $dbu}]]
    if {$opening < $north_opening} {
        fail [format "macros: the north edge is open over %.0f um of the center, not %.0f" $opening $north_opening]
    }
    puts [format "macros: bank 8 and the log in the center, %.0f um of the north edge open" $opening]
}
set row_bottom {}
dict for {bank inst} $banks {
    set row [dict get $row_of $bank]
    set box [$inst getBBox]
    if {[$inst getOrient] ne [lindex $row_orientation $row]} {
        fail "macros: bank $bank is [$inst getOrient], row $row wants [lindex $row_orientation $row]"
    }
    set west [expr {[$box xMax] <= $middle}]
    if {$west != [dict get $west_of $bank]} {
        fail "macros: bank $bank is in the wrong column"
    }
    dict lappend row_bottom $row [$box yMin]
}
dict for {row bottoms} $row_bottom {
    if {[llength [lsort -unique $bottoms]] != 1} {
        fail "macros: row $row is not level"
    }
}
for {set row 1} {$row < $column_rows} {incr row} {
    if {[lindex [dict get $row_bottom $row] 0] <= [lindex [dict get $row_bottom [expr {$row - 1}]] 0]} {
        fail "macros: row $row is not above row [expr {$row - 1}]"
    }
}

# ---------------------------------------------------------------------------
# Keep-outs and utilization
# ---------------------------------------------------------------------------

if {$column_rows == 4} {
    set banks [dict merge $banks $center]
}
set keepouts [lmap inst [dict values $banks] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
         [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]
}]
proc overlaps {box keepouts} {
    lassign $box left bottom right top
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { return 1 }
    }
    return 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
        fail "keep-out: row [$row getName] enters a macro keep-out"
    }
}

set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} { incr intruders }
}
if {$intruders} {
    fail "keep-out: $intruders cells inside macro keep-outs"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization: %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
}
puts [format "utilization: %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

proc port_place {bterm} {
    upvar #0 die die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { return [list west $layer $y] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer $y] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer $x] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer $x] }
            return [list inside $layer $x]
        }
    }
    return {unplaced {} 0}
}

# A bank's channel lies between the two west macros that face it. Bank 8's
# ports take channel C, or channel B where the columns have four rows.
set west_column [expr {$column_rows == 4 ? {0 2 4 6} : {0 2 4 6 8}}]
set west_rows [lsort -integer [lmap bank $west_column {[[dict get $banks $bank] getBBox] yMin}]]
set west_tops [lsort -integer [lmap bank $west_column {[[dict get $banks $bank] getBBox] yMax}]]
proc channel_of {bank} {
    upvar #0 west_rows bottoms west_tops tops column_rows column_rows
    set pair [expr {$bank == 8 && $column_rows == 5 ? {3 4} : $bank < 4 ? {0 1} : {2 3}}]
    list [lindex $tops [lindex $pair 0]] [lindex $bottoms [lindex $pair 1]]
}

set used_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [port_place $bterm] side layer along
    if {$layer ni $signal_layers} {
        fail "ports: $name is on $layer"
    }
    if {[regexp {^cap_} $name]} {
        set want west
    } elseif {[regexp {^vd_} $name]} {
        set want east
    } else {
        set want north
    }
    if {$side ne $want} {
        fail "ports: $name is on the $side edge, not $want"
        continue
    }
    if {[regexp {^cap_fail\[(\d+)\]$} $name -> bit]} {
        if {$layer ni $capture_layers} {
            fail "ports: $name is on $layer"
        }
        dict incr used_layers $layer
        lassign [channel_of [expr {min($bit / 64, 8)}]] bottom top
        if {$along < $bottom || $along > $top} {
            fail "ports: $name is beside no channel of bank [expr {min($bit / 64, 8)}]"
        }
    }
}
foreach layer $capture_layers {
    if {![dict exists $used_layers $layer]} {
        fail "ports: no capture port on $layer"
    }
}

# ---------------------------------------------------------------------------
# Read registers and spare cells
# ---------------------------------------------------------------------------

# each flop that a DOUT pin drives, through buffers at most, lies near it
proc distance {a_x a_y b_x b_y} {
    expr {abs($a_x - $b_x) + abs($a_y - $b_y)}
}
set far_reads 0
set reads 0
foreach inst [dict values $banks] {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set queue [list [$iterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    incr reads
                    lassign [$cell getLocation] x y
                    if {[um [distance $x $y $pin_x $pin_y]] > $read_reach} { incr far_reads }
                } elseif {[$cell findITerm A] ne "NULL" && [llength [$cell getITerms]] <= 4} {
                    foreach term [$cell getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
                    }
                }
            }
        }
    }
}
if {$far_reads} {
    fail "read registers: $far_reads of $reads lie over $read_reach um from their DOUT pin"
}
puts "read registers: $reads within $read_reach um of their DOUT pins"

set spare_sites {}
set logic_sites {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set site [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[string match spare_* [$inst getName]]} {
        if {[string match *_0 [$inst getName]]} { lappend spare_sites $site }
    } else {
        lappend logic_sites $site
    }
}
set lonely 0
foreach site $logic_sites {
    lassign $site x y
    set near 0
    foreach spare $spare_sites {
        if {[distance $x $y {*}$spare] <= $spare_reach} { set near 1; break }
    }
    if {!$near} { incr lonely }
}
if {$lonely} {
    fail "spares: $lonely cells lie over $spare_reach um from a spare group"
}
puts "spares: [llength $spare_sites] groups within $spare_reach um of [llength $logic_sites] cells"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "routing: signals reach $::env(MAX_ROUTING_LAYER)"
}
set top_level [[[$block getTech] findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "routing: the block allows signals above Metal5"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# searches from a net through buffers and inverters for the next scan
# input or scan output
proc next_in_chain {net} {
    set queue [list $net]
    set seen 0
    while {[llength $queue] && $seen < 4096} {
        set queue [lassign $queue net]
        incr seen
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            set inputs 0
            set output {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { incr inputs }
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output [$term getNet] }
            }
            if {$inputs == 1 && $output ne ""} { lappend queue $output }
        }
    }
    return {end {}}
}

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
        lassign [next_in_chain $net] kind target
        if {$kind ne "flop"} break
        incr length
        set net [[$target findITerm Q] getNet]
    }
    if {$kind eq "port" && $target eq "scan_out\[$chain\]" && $length > 0} {
        incr chains
        incr chained $length
    } else {
        fail "scan: chain $chain from scan_in\[$chain\] ends after $length flops at $kind $target"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    incr flops
}
if {$chains != $chain_count} {
    fail "scan: $chains chains, not $chain_count"
}
if {$chained != $flops} {
    fail "scan: $chained of $flops flops are on a chain"
}
puts "scan: $chains chains hold $chained of $flops flops"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: passed"
