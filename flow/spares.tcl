# ---------------------------------------------------------------------------
# spares.tcl    Spare-cell groups within reach of all logic
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# 20 um short of the 200 um target leaves room for legalization
set reach 180.0
set group_cells {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_mux2_1 sg13g2_buf_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set clock_net [[$block findBTerm clk_core] getNet]

# ---------------------------------------------------------------------------
# Where the logic is
# ---------------------------------------------------------------------------

set macro_boxes {}
set logic {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        continue
    }
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point inside a macro moves 12 um beyond its nearer top or bottom edge.
# A point that lies on no macro but on a macro's keep-out, which has no
# rows, moves the same way, since legalization moved a group left there
# over 50 um.
proc off_macros {x y} {
    upvar macro_boxes macro_boxes
    set start $y
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {$y - $bottom < $top - $y ? $bottom - 12.0 : $top + 12.0}]
        }
    }
    if {$y != $start} { return [list $x $y] }
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom - 12.0 && $y < $top + 12.0} {
            set y [expr {$y < $bottom ? $bottom - 12.0 : $top + 12.0}]
            break
        }
    }
    list $x $y
}

# ---------------------------------------------------------------------------
# Group sites
# ---------------------------------------------------------------------------

# Diamonds of Manhattan radius 180 um tile the core on a checkerboard of
# that pitch. Only sites with logic in reach get a group, and any cell
# still out of reach gets one of its own.
set pitch 180.0
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set candidates {}
for {set i 0} {$core_left + $i * $pitch < $core_right + $pitch} {incr i} {
    for {set j 0} {$core_bottom + $j * $pitch < $core_top + $pitch} {incr j} {
        if {($i + $j) % 2} continue
        set x [expr {min($core_right - 10.0, max($core_left + 10.0, $core_left + $i * $pitch))}]
        set y [expr {min($core_top - 10.0, max($core_bottom + 10.0, $core_bottom + $j * $pitch))}]
        lappend candidates [off_macros $x $y]
    }
}

proc within_reach {point sites} {
    upvar reach reach
    lassign $point x y
    foreach site $sites {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $reach} { return 1 }
    }
    return 0
}

set sites [lmap site $candidates {
    if {![within_reach $site $logic]} continue
    set site
}]
foreach point $logic {
    if {![within_reach $point $sites]} { lappend sites $point }
}

# ---------------------------------------------------------------------------
# Build the groups
# ---------------------------------------------------------------------------

# Inputs are tied low and the gates kept. The flops hang on clk_core and
# stay free, because a kept flop stops the clock tree builder.
set group 0
foreach site $sites {
    lassign $site x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${group}_tie"]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L_LO] connect $low
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    foreach cell $group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${group}_$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        if {![string match *sdf* $cell]} { $inst setDoNotTouch 1 }
        incr index
    }
    incr group
}
global_connect
puts "spares: $group groups of [llength $group_cells] cells"
