# ---------------------------------------------------------------------------
# pins.tcl    Port placement by edge and channel
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

# spreads the ports evenly over one stretch of an edge, alternating layers
proc place_edge_pins {ports edge from to layers} {
    upvar die_left die_left die_right die_right die_top die_top
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list $die_left $along] }
            east  { set location [list $die_right $along] }
            north { set location [list $along $die_top] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc port_bits {pattern} {
    lsort -dictionary [lmap term [get_ports $pattern] {get_name $term}]
}

# ---------------------------------------------------------------------------
# Channel mouths on the west column
# ---------------------------------------------------------------------------

# A channel runs between the top of one west macro and the bottom of the
# next. The center macros of four-row columns straddle or pass the middle.
set west_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] / double($dbu) > ($die_left + $die_right) / 2} continue
    if {$::env(FLOORPLAN_ROWS) == 4 && [$box xMax] / double($dbu) > ($die_left + $die_right) / 2} continue
    lappend west_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set west_boxes [lsort -real -index 0 $west_boxes]
set mouth_margin 12.0
proc mouth {lower upper} {
    upvar west_boxes west_boxes mouth_margin margin
    list [expr {[lindex $west_boxes $lower 1] + $margin}] [expr {[lindex $west_boxes $upper 0] - $margin}]
}
set channel_a [mouth 0 1]
set channel_b [mouth 2 3]
set column_rows $::env(FLOORPLAN_ROWS)
if {$column_rows == 5} {
    set channel_c [mouth 3 4]
}

# ---------------------------------------------------------------------------
# Capture port (west)
# ---------------------------------------------------------------------------

# Each bank's 64 fail bits face the channel that its read logic sits in, on
# Metal3 and Metal5, since one layer holds only about 200 ports there. The
# west banks take the ends of a mouth, the east banks its middle.
proc bank_bits {bank} {
    set first [expr {64 * $bank}]
    set last  [expr {$bank == 8 ? 543 : $first + 63}]
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "cap_fail\[$bit\]" }
    return $bits
}
set capture_layers {Metal3 Metal5}

lassign $channel_a from to
set part [expr {($to - $from) / 4.0}]
foreach bank {0 1 3 2} slot {0 1 2 3} {
    place_edge_pins [bank_bits $bank] west [expr {$from + $slot * $part}] [expr {$from + ($slot + 1) * $part}] $capture_layers
}

# The shared capture control sits in the middle of channel B. With four
# rows a column, bank 8's 32 bits take half a part at the top of channel B,
# the side nearest bank 8.
set control [concat cap_valid cap_ready [port_bits {cap_addr[*]}]]
lassign $channel_b from to
set parts [expr {$column_rows == 4 ? 4.5 : 4.0}]
set part [expr {($to - $from - 12.0) / $parts}]
set middle [expr {$from + 2 * $part}]
foreach bank {4 5} slot {0 1} {
    place_edge_pins [bank_bits $bank] west [expr {$from + $slot * $part}] [expr {$from + ($slot + 1) * $part}] $capture_layers
}
place_edge_pins $control west $middle [expr {$middle + 12.0}] $capture_layers
foreach bank {7 6} slot {2 3} {
    place_edge_pins [bank_bits $bank] west [expr {$from + 12.0 + $slot * $part}] [expr {$from + 12.0 + ($slot + 1) * $part}] $capture_layers
}

if {$column_rows == 4} {
    place_edge_pins [bank_bits 8] west [expr {$from + 12.0 + 4 * $part}] $to $capture_layers
} else {
    lassign $channel_c from to
    place_edge_pins [bank_bits 8] west $from $to $capture_layers
}

# ---------------------------------------------------------------------------
# Verdict port (east)
# ---------------------------------------------------------------------------

# the verdict leaves through channel B, nearest the middle of the lanes
set verdict [concat vd_start vd_ready vd_valid vd_last [port_bits {vd_addr[*]}] [port_bits {vd_class[*]}]]
lassign $channel_b from to
set middle [expr {($from + $to) / 2}]
place_edge_pins $verdict east [expr {$middle - 20.0}] [expr {$middle + 20.0}] {Metal3 Metal5}

# ---------------------------------------------------------------------------
# Clocks, resets, AHB-Lite and test (north)
# ---------------------------------------------------------------------------

# Only the stretch between the two top macros is open to the north edge.
# With four rows a column, bank 8 stands on the top row as well, and the
# stretch is the wider one beside it.
set top_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend top_boxes [list [$box yMax] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set top_boxes [lsort -integer -decreasing -index 0 $top_boxes]
if {$column_rows == 4} {
    set top_row [lsort -real -index 1 [lrange $top_boxes 0 2]]
    set open_left  [lindex $top_row 0 2]
    set open_right [lindex $top_row 1 1]
    if {[lindex $top_row 2 1] - [lindex $top_row 1 2] > $open_right - $open_left} {
        set open_left  [lindex $top_row 1 2]
        set open_right [lindex $top_row 2 1]
    }
} else {
    set open_left  [tcl::mathfunc::min [lindex $top_boxes 0 2] [lindex $top_boxes 1 2]]
    set open_right [tcl::mathfunc::max [lindex $top_boxes 0 1] [lindex $top_boxes 1 1]]
}
set open_left  [expr {$open_left + 30.0}]
set open_right [expr {$open_right - 30.0}]

set test_ports  [concat test_mode scan_en [port_bits {scan_in[*]}] [port_bits {scan_out[*]}]]
set bus_ports   [concat ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
                     [port_bits {ahb_htrans[*]}] [port_bits {ahb_hsize[*]}] [port_bits {ahb_haddr[*]}] \
                     [port_bits {ahb_hwdata[*]}] [port_bits {ahb_hrdata[*]}]]
set clock_ports {hclk clk_core rst_core_n}

set width [expr {$open_right - $open_left}]
set test_end  [expr {$open_left + 0.25 * $width}]
set clock_end [expr {$test_end + 0.08 * $width}]
place_edge_pins $test_ports  north $open_left $test_end {Metal2 Metal4}
place_edge_pins $clock_ports north $test_end $clock_end {Metal4}
place_edge_pins $bus_ports   north $clock_end $open_right {Metal2 Metal4}
