# ---------------------------------------------------------------------------
# sram_paths.tcl    SRAM read and input paths of a placement
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DB)

read_sdc $::env(PATHS_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Path summary
# ---------------------------------------------------------------------------

# start, end, delay from the start's clock pin, logic cells on the way
# (buffers counted apart) and the Manhattan span of its pins
proc pin_xy {pin} {
    upvar #0 block block dbu dbu
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc summary {path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set end   [get_property [lindex $points end] pin]
    set cells {}
    set buffers 0
    set span 0.0
    lassign [pin_xy $start] last_x last_y
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        lassign [pin_xy $pin] x y
        set span [expr {$span + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^sg13g2_buf_|^sg13g2_dlygate} $cell]} {
            incr buffers
        } elseif {![regexp {^RM_IHPSG13} $cell]} {
            lappend cells [regsub {^sg13g2_} $cell {}]
        }
    }
    list [get_full_name $start] [get_full_name $end] [get_property $path arrival] [get_property $path slack] \
        $buffers [join $cells " "] $span
}

# ---------------------------------------------------------------------------
# Every SRAM
# ---------------------------------------------------------------------------

# Reads: the worst path from each macro's DOUT pins to its first register.
# Inputs: the worst path into each functional input group, and into A_BM
# from the capture mask registers as well (A_BM*). Clocks are
# ideal, so a read gains the SRAM clock lead at layout and an input loses
# it.
set report [open $::env(REPORTS_DIR)/$::env(PATHS_STEM).txt w]
puts $report [format "%-34s %-8s %8s %8s %4s %8s  %s" macro pins "delay" "slack" bufs "span um" "start -> end: logic"]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    foreach {group direction} {A_DOUT out A_DIN in A_BM in A_BM capture A_ADDR in A_MEN in A_WEN in A_REN in} {
        set pins [get_pins -quiet "$macro/${group}*"]
        # pins held by tie cells carry no path
        set pins [lmap pin $pins {
            set iterm [$block findITerm [get_full_name $pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set tied 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { set tied 1 }
            }
            if {$tied} continue
            set pin
        }]
        if {![llength $pins]} continue
        if {$direction eq "out"} {
            set paths [find_timing_paths -path_delay max -scenes slow -through $pins -group_path_count 1]
        } elseif {$direction eq "capture"} {
            set masks [get_cells -quiet u_capture.wr_mask_q*]
            set paths [find_timing_paths -path_delay max -scenes slow -from $masks -to $pins -group_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay max -scenes slow -to $pins -group_path_count 1]
        }
        if {![llength $paths]} {
            error "sram paths: no timed path $direction $macro/$group"
        }
        lassign [summary [lindex $paths 0]] start end arrival slack buffers cells span
        set label [expr {$direction eq "capture" ? "$group*" : $group}]
        puts $report [format "%-34s %-8s %8.3f %8.3f %4d %8.0f  %s -> %s: %s" \
                          [regsub {\.u_macro$} [string map {\\ {}} $macro] {}] $label $arrival $slack $buffers $span \
                          [string map {\\ {}} $start] [string map {\\ {}} $end] [expr {$cells eq "" ? "none" : $cells}]]
        incr count
    }
}
close $report
puts "sram paths: $count path groups in $::env(REPORTS_DIR)/$::env(PATHS_STEM).txt"
