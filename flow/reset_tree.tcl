# ---------------------------------------------------------------------------
# reset_tree.tcl    Buffer trees of the two reset nets
# ---------------------------------------------------------------------------

# Each reset net gets a balanced tree before repair, built by splitting its
# sinks at the median of their longer extent into groups of six, below the
# library's fanout limit of eight, which repair keeps a margin under. A
# buffer at the centre of each group drives it, and the buffers are grouped
# again until six or fewer are left for the root buffer. Repair would
# otherwise string the loads on chains of small buffers.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set fanout 6

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# sinks in groups of at most $size, split at the median of the longer side
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set groups [expr {([llength $sinks] + $size - 1) / $size}]
    set left   [expr {$size * (($groups + 1) / 2)}]
    concat [split_sinks [lrange $sorted 0 [expr {$left - 1}]] $size] \
           [split_sinks [lrange $sorted $left end] $size]
}

# buffers already on the net are taken out, and their loads move to the net
proc flatten_net {net} {
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            foreach load [$output getITerms] {
                if {[$load getInst] eq $inst} continue
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set found 1
            break
        }
    }
}

proc build_tree {block db net name fanout} {
    flatten_net $net
    set sinks [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        sink_point $iterm
    }]
    set count [llength $sinks]

    # one cell size a level, from the leaves up
    set masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
    set level 0
    set buffers 0
    while {[llength $sinks] > $fanout} {
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set next {}
        set index 0
        foreach group [split_sinks $sinks $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set output [odb::dbNet_create $block "${name}_${level}_$index"]
            set buffer [odb::dbInst_create $block $master "${name}_${level}_${index}_buf"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set sinks $next
        incr level
    }

    # root buffer beside the driver
    if {$level > 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver ne ""} {
            set box [[$driver getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        } else {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set output [odb::dbNet_create $block "${name}_root"]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] "${name}_root_buf"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach sink $sinks {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr buffers
        incr level
    }
    puts [format "reset tree: %-12s %5d sinks, %4d buffers, %d levels" $name $count $buffers $level]
}

# ---------------------------------------------------------------------------
# Core reset from its synchronizer, bus reset from its port buffer
# ---------------------------------------------------------------------------

set core_net [[[$block findInst u_reset_sync.u_bypass] findITerm X] getNet]
build_tree $block $db $core_net reset_core $fanout

set bus_net {}
foreach iterm [[[$block findBTerm ahb_hresetn] getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bus_net [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$bus_net eq ""} {
    set bus_net [[$block findBTerm ahb_hresetn] getNet]
}
build_tree $block $db $bus_net reset_bus $fanout

global_connect
