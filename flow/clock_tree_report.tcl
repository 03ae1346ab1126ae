# ---------------------------------------------------------------------------
# clock_tree_report.tcl    Levels, buffers and delay by clock gate
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
source [file join [file dirname [info script]] clock_arrival.tcl]

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Walk each tree
# ---------------------------------------------------------------------------

# A tree starts at a clock port or at a clock gate's output and runs through
# buffers and inverters. It ends at registers, SRAM clock pins and the clock
# pins of further gates, which start trees of their own.
proc cell_kind {inst} {
    if {[[$inst getMaster] isBlock]} { return sram }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return other }
    if {[get_property $cell is_clock_gate]} { return gate }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
    return register
}

# Fills the tree's dict: registers and gates with their level, the buffers,
# and the buffers whose loads are SRAM clock pins alone.
proc walk {net level tree_name} {
    upvar #0 $tree_name tree
    set kinds {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set kind [cell_kind $inst]
        switch $kind {
            buffer {
                dict set tree buffers [$inst getName] 1
                set below {}
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        set below [concat $below [walk [$term getNet] [expr {$level + 1}] $tree_name]]
                    }
                }
                if {[lsort -unique $below] eq "sram"} { dict set tree sram_buffers [$inst getName] 1 }
                lappend kinds {*}$below
            }
            register {
                dict set tree registers "[$inst getName]/[[$load getMTerm] getName]" $level
                lappend kinds register
            }
            gate     { dict set tree gates [$inst getName] $level; lappend kinds gate }
            sram     { dict incr tree srams; lappend kinds sram }
        }
    }
    return [lsort -unique $kinds]
}

proc new_tree {} {
    dict create registers {} gates {} buffers {} sram_buffers {} srams 0
}

set trees {}
foreach port {clk_core hclk} {
    set ::tree [new_tree]
    walk [[$block findBTerm $port] getNet] 0 ::tree
    lappend trees $port $::tree
}
set gate_names {}
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "gate"} continue
    set ::tree [new_tree]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { walk [$term getNet] 0 ::tree }
    }
    lappend trees [$inst getName] $::tree
    lappend gate_names [$inst getName]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Levels count the buffers from the tree's start to a register, and the
# trunk those from the clock port to the gate. Delays are clock arrivals at
# slow, from the port: at the gate's clock pin, and at the tree's registers.
# The distance runs from the gate to the centroid of its registers and
# gates.
proc level_span {levels} {
    if {[llength $levels] == 0} { return - }
    set low  [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    expr {$low == $high ? $low : "$low-$high"}
}

set report [open $::env(REPORTS_DIR)/clock_tree.txt w]
puts $report [format "%-28s %9s %5s %6s %6s %7s %5s %6s %8s %8s %8s %8s %8s" \
                  tree registers gates levels trunk buffers srams branch gate_slow min mean max distance]
foreach {name tree} $trees {
    set registers [dict get $tree registers]
    set clock [expr {$name eq "hclk" ? "hclk" : "clk_core"}]
    set times {}
    dict for {pin level} $registers {
        set time [clock_arrival [get_pins $pin] $clock slow]
        if {$time ne ""} { lappend times $time }
    }
    set trunk -
    set gate_time -
    set distance -
    if {$name in $gate_names} {
        foreach {root root_tree} [lrange $trees 0 3] {
            if {[dict exists $root_tree gates $name]} {
                set trunk [dict get $root_tree gates $name]
                set clock $root
            }
        }
        set gate_time [format %.3f [clock_arrival [get_pins $name/CLK] $clock slow]]
        set sinks [concat [lmap pin [dict keys $registers] {file dirname $pin}] [dict keys [dict get $tree gates]]]
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            set box [[$block findInst $sink] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set box [[$block findInst $name] getBBox]
        set distance [format %.1f [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $sum_x / [llength $sinks]) \
                                         + abs(([$box yMin] + [$box yMax]) / 2.0 - $sum_y / [llength $sinks])) / $dbu}]]
    }
    if {[llength $times]} {
        set delays [list [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [mean_of $times]] \
                        [format %.3f [tcl::mathfunc::max {*}$times]]]
    } else {
        set delays {- - -}
    }
    set buffers [expr {[dict size [dict get $tree buffers]] - [dict size [dict get $tree sram_buffers]]}]
    set line [format "%-28s %9d %5d %6s %6s %7d %5d %6d %8s %8s %8s %8s %8s" $name [dict size $registers] \
                  [dict size [dict get $tree gates]] [level_span [dict values $registers]] $trunk $buffers \
                  [dict get $tree srams] [dict size [dict get $tree sram_buffers]] $gate_time {*}$delays $distance]
    puts $report $line
    puts $line
}
close $report
