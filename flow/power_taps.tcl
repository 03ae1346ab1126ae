# ---------------------------------------------------------------------------
# power_taps.tcl    Supply feed points and grid check
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# the long TopMetal2 pieces of a supply's ring, as {y_center x_min x_max}
proc ring_sides {net_name} {
    upvar block block dbu dbu
    set sides {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box getDX] < 10 * [$box getDY]} continue
            lappend sides [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                               [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set sides [lsort -real -index 0 $sides]
    list [lindex $sides 0] [lindex $sides end]
}

# ---------------------------------------------------------------------------
# Ten feed points
# ---------------------------------------------------------------------------

# Five taps a rail on the ring's north and south sides, interleaved: VDD
# three north and two south, VSS the other way round. Sign-off takes these
# points as its power sources.
set taps {}
foreach net {VDD VSS} north_slots {{0 4 8} {3 7}} south_slots {{2 6} {1 5 9}} {
    lassign [ring_sides $net] south north
    foreach side [list $north $south] slots [list $north_slots $south_slots] {
        lassign $side y x_min x_max
        set span [expr {$x_max - $x_min}]
        foreach slot $slots {
            lappend taps [list $net TopMetal2 [format %.2f [expr {$x_min + ($slot + 0.5) * $span / 10.0}]] [format %.2f $y]]
        }
    }
}
set report [open $::env(REPORTS_DIR)/power_taps.txt w]
foreach tap $taps {
    puts $report [join $tap " "]
    puts "power tap: [join $tap { }]"
}
close $report

# ---------------------------------------------------------------------------
# Supply check
# ---------------------------------------------------------------------------

# An island of grid stops the flow here. The cells' own supply pins are
# judged after placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals -floorplanning
}
