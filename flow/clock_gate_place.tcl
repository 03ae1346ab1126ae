# ---------------------------------------------------------------------------
# clock_gate_place.tcl    Clock gates beside the registers they drive
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Gates and their sinks
# ---------------------------------------------------------------------------

# A gate is any cell whose Liberty marks it as an integrated clock gate. Its
# sinks are the clock pins that its output reaches through buffers and
# inverters: registers, and the clock pins of gates behind it.
set gate_masters {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set gate_masters $master [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
    }
    if {[dict get $gate_masters $master]} { lappend gates $inst }
}

proc clock_sinks {inst} {
    set sinks {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $inst} continue
            set cell [lindex [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach term [[$load getInst] getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
                }
            } else {
                lappend sinks [$load getInst]
            }
        }
    }
    return $sinks
}

# ---------------------------------------------------------------------------
# Move each gate to the centroid of its sinks
# ---------------------------------------------------------------------------

# Detailed placement makes the rows legal around the gate afterwards.
foreach gate $gates {
    set sinks [clock_sinks $gate]
    if {[llength $sinks] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    set box [$gate getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x)
                         + abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y)) / $dbu}]
    set master [$gate getMaster]
    $gate setLocation [expr {round($center_x - [$master getWidth] / 2.0)}] [expr {round($center_y - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    puts [format "clock gates: %s drives %d sinks, moved %.1f um to (%.1f, %.1f)" [$gate getName] [llength $sinks] \
              $distance [expr {$center_x / $dbu}] [expr {$center_y / $dbu}]]
}
