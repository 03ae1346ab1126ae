# ---------------------------------------------------------------------------
# sram_clock_branch.tcl    Early clock branch for the SRAMs
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# SRAM clock pins by channel side
# ---------------------------------------------------------------------------

# The pins of the two SRAMs that face each other across a channel form one
# group on each side of the center, pins at most SRAM_CLOCK_GROUP_SPAN
# apart. Each group gets one leaf buffer midway between its pins.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pins {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}
# With four rows a column, bank 8 and the log stand in the center, and the
# pins of each form a group of their own.
set groups {}
if {$::env(FLOORPLAN_ROWS) == 4} {
    set column_edge [expr {[$core xMin] / double($dbu) + 100.0}]
    set column_edge_east [expr {[$core xMax] / double($dbu) - 100.0}]
    set center_macros [lsort -unique [lmap pin $pins {
        set box [[[lindex $pin 2] getInst] getBBox]
        if {[$box xMin] / double($dbu) < $column_edge || [$box xMax] / double($dbu) > $column_edge_east} continue
        [[lindex $pin 2] getInst] getName
    }]]
    foreach name $center_macros {
        lappend groups [lmap pin $pins {
            if {[[[lindex $pin 2] getInst] getName] ne $name} continue
            set pin
        }]
    }
    set pins [lmap pin $pins {
        if {[[[lindex $pin 2] getInst] getName] in $center_macros} continue
        set pin
    }]
}
foreach side {west east} {
    set column [lmap pin $pins {
        if {($side eq "west") != ([lindex $pin 0] < $middle)} continue
        set pin
    }]
    set group {}
    foreach pin [lsort -real -index 1 $column] {
        if {[llength $group] && [lindex $pin 1] - [lindex $group 0 1] > $::env(SRAM_CLOCK_GROUP_SPAN)} {
            lappend groups $group
            set group {}
        }
        lappend group $pin
    }
    if {[llength $group]} { lappend groups $group }
}

# ---------------------------------------------------------------------------
# Root at the clock port
# ---------------------------------------------------------------------------

set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMax] / double($dbu) - 10.0}]

# Where the branch cannot run ahead of the registers by the aim, the register
# tree starts behind the cells of SRAM_CLOCK_TREE_DELAY instead, the first at
# the port. They go in before the branch and its measurements, and delay
# every register, so port paths lose their variation on it.
set delays {}
foreach master [lreverse $::env(SRAM_CLOCK_TREE_DELAY)] {
    set loads [lmap iterm [$port_net getITerms] {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    lappend delays [insert_buffer -buffer_cell $master -load_pins $loads -location [list $root_x $root_y] \
                        -buffer_name clock_tree_delay -net_name clock_tree_delay]
}
foreach delay $delays { [$block findInst [get_full_name $delay]] setDoNotTouch 1 }

proc place_buffer {block master name x y input output} {
    set dbu  [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

set repeater [$db findMaster $::env(SRAM_CLOCK_REPEATER)]
set root_net [odb::dbNet_create $block sram_clock_root]
$root_net setSigType CLOCK
# cells and nets share one name space in the netlist, so the cells carry a suffix
set root [place_buffer $block [$db findMaster sg13g2_buf_16] sram_clock_root_buf $root_x $root_y $port_net $root_net]

# ---------------------------------------------------------------------------
# One chain a group
# ---------------------------------------------------------------------------

# A chain's buffers are spaced evenly along a path down the center and then
# along the channel. Its buffer count sets its lead, in steps of one stage.
# With SRAM_CLOCK_CHAIN_AT_ROOT the first buffer of each chain stands at the
# root, which then drives short stubs only, and a chain has two stages at
# least, since one would drive the whole wire and break the SRAMs' clock
# slew limit. Otherwise the root drives the first wire of every chain, and a
# chain's lead moves with the counts of the others.
proc build_chains {block repeater groups stages root_net root_x root_y} {
    set chains {}
    foreach group $groups count $stages {
        set index [llength $chains]
        set leaf_x [mean_of [lmap pin $group {lindex $pin 0}]]
        set leaf_y [mean_of [lmap pin $group {lindex $pin 1}]]
        set down   [expr {abs($root_y - $leaf_y)}]
        set length [expr {$down + abs($root_x - $leaf_x)}]
        set net $root_net
        set cells {}
        for {set stage 1} {$stage <= $count} {incr stage} {
            set along [expr {$length * ($stage - $::env(SRAM_CLOCK_CHAIN_AT_ROOT)) / double($count)}]
            if {$along <= $down} {
                set x $root_x
                set y [expr {$root_y + ($leaf_y < $root_y ? -$along : $along)}]
            } else {
                set x [expr {$root_x + ($leaf_x < $root_x ? -1 : 1) * ($along - $down)}]
                set y $leaf_y
            }
            set output [odb::dbNet_create $block "sram_clock_${index}_$stage"]
            $output setSigType CLOCK
            lappend cells [place_buffer $block $repeater "sram_clock_${index}_${stage}_buf" $x $y $net $output]
            set net $output
        }
        foreach pin $group { [lindex $pin 2] connect $net }
        lappend chains $cells
    }
    return $chains
}

proc remove_chain {cells} {
    foreach inst $cells {
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# earliest clock arrival among the registers that drive a group's SRAM
# inputs, which sets the group's hold margin
proc driver_arrival {group scene} {
    set times {}
    foreach pin $group {
        set inst [[lindex $pin 2] getInst]
        set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
        foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
            set clock [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock] == 0} continue
            set time [clock_arrival $clock clk_core $scene]
            if {$time ne ""} { lappend times $time }
        }
    }
    tcl::mathfunc::min {*}$times
}

proc group_arrival {group scene} {
    mean_of [lmap pin $group {
        set iterm [lindex $pin 2]
        clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] clk_core $scene
    }]
}

# ---------------------------------------------------------------------------
# Build, measure and set the stage counts
# ---------------------------------------------------------------------------

# The first count spaces the buffers of the longest chain 300 um apart. Each
# chain then gains or loses whole stages until its lead is at least the aim
# and less than one stage above it. The lead counts from the register mean,
# or from the earliest register that drives the group's SRAM inputs where
# that comes first, because a driver on an early branch of the tree takes
# its skew off the hold margin. Once extracted, the register tree arrives
# earlier than its placement estimate, while the chains keep their
# estimate, so the aim here is the routed lead plus that shift.
set lead_target   [expr {$::env(SRAM_CLOCK_LEAD) + $::env(SRAM_CLOCK_TREE_SHIFT)}]
set register_mean [mean_of [dict values [register_arrivals clk_core slow]]]
set references {}
foreach group $groups {
    lappend references [expr {min($register_mean, [driver_arrival $group slow])}]
}
set root_arrival  [clock_arrival [get_pins sram_clock_root_buf/X] clk_core slow]
set longest 0.0
foreach group $groups {
    set x [mean_of [lmap pin $group {lindex $pin 0}]]
    set y [mean_of [lmap pin $group {lindex $pin 1}]]
    set longest [expr {max($longest, abs($root_y - $y) + abs($root_x - $x))}]
}
set stages [lrepeat [llength $groups] [expr {max(2, int(ceil($longest / 300.0)))}]]

# Where a chain is bound by its wire, a further stage makes it faster, and
# the rounds below then step the wrong way and stop one stage short. With
# SRAM_CLOCK_STAGE_SEARCH each count from one to two above the first is
# built and measured, and each group takes the count whose lead is the least
# at or above the aim, or else the longest lead.
if {$::env(SRAM_CLOCK_STAGE_SEARCH)} {
    set trials [dict create]
    for {set count [expr {1 + $::env(SRAM_CLOCK_CHAIN_AT_ROOT)}]} {$count <= [lindex $stages 0] + 2} {incr count} {
        set chains [build_chains $block $repeater $groups [lrepeat [llength $groups] $count] $root_net $root_x $root_y]
        estimate_parasitics -placement
        set index 0
        foreach group $groups reference $references {
            set lead [expr {$reference - [group_arrival $group slow]}]
            puts [format "sram clocks: trial of %d stages, group %d, lead %.3f ns" $count $index $lead]
            dict set trials $index $count $lead
            incr index
        }
        foreach cells $chains { remove_chain $cells }
    }

    set stages {}
    dict for {index leads} $trials {
        set best {}
        dict for {count lead} $leads {
            if {$lead >= $lead_target && ($best eq "" || $lead < [dict get $leads $best])} { set best $count }
        }
        if {$best eq ""} {
            dict for {count lead} $leads {
                if {$best eq "" || $lead > [dict get $leads $best]} { set best $count }
            }
        }
        lappend stages $best
    }

    set chains [build_chains $block $repeater $groups $stages $root_net $root_x $root_y]
    estimate_parasitics -placement
    set short {}
    set index 0
    foreach group $groups count $stages reference $references {
        set arrival [group_arrival $group slow]
        set lead    [expr {$reference - $arrival}]
        puts [format "sram clocks: taken %d stages, registers %.3f ns, drivers from %.3f ns, SRAMs %.3f ns, lead %.3f ns" \
                  $count $register_mean $reference $arrival $lead]
        if {$lead < $lead_target} { lappend short $index }
        incr index
    }
    if {[llength $short]} {
        puts [format "sram clocks: warning, groups %s lead by less than the aim of %.3f ns" [join $short ", "] $lead_target]
    }
    set changes [lrepeat [llength $groups] 0]
    set rounds 0
} else {
    set rounds 6
}

for {set round 0} {$round < $rounds} {incr round} {
    set chains [build_chains $block $repeater $groups $stages $root_net $root_x $root_y]
    estimate_parasitics -placement
    set changes {}
    foreach group $groups count $stages reference $references {
        set arrival [group_arrival $group slow]
        set lead    [expr {$reference - $arrival}]
        set stage_delay [expr {($arrival - $root_arrival) / $count}]
        puts [format "sram clocks: round %d, %d stages, registers %.3f ns, drivers from %.3f ns, SRAMs %.3f ns, lead %.3f ns" \
                  $round $count $register_mean $reference $arrival $lead]
        lappend changes [expr {int(floor(($lead - $lead_target) / $stage_delay))}]
    }
    if {[lsort -unique $changes] eq "0" || $round == 5} break
    foreach cells $chains { remove_chain $cells }
    set stages [lmap count $stages change $changes { expr {max(1, $count + $change)} }]
}

if {[lsort -unique $changes] ne "0"} {
    puts "sram clocks: warning, stage counts still off by $changes after the last round"
}

# hand-built, so repairs must leave it as it is
$root setDoNotTouch 1
foreach cells $chains {
    foreach inst $cells { $inst setDoNotTouch 1 }
}
global_connect
