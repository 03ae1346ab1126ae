# ---------------------------------------------------------------------------
# views_readback.tcl    Hand-off views read back in a timer and floorplanner
# ---------------------------------------------------------------------------

set views  $::env(VIEWS_DIR)
set design barbel_rfc
set step   $::env(READBACK_STEP)

proc fail {message} {
    error "readback: $message"
}

# The timer's with_output_to_variable swallows errors, so its own redirect
# is used here and an error still stops the session.
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$status} { fail "$command: $result" }
    return $text
}

# a command whose output holds a warning or an error fails
proc quietly {what command} {
    set text [uplevel 1 [list captured $command]]
    set found [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error|\[WARNING|\[ERROR)}]
    if {[llength $found]} {
        fail "$what: [llength $found] warnings, first: [lindex $found 0]"
    }
}

# Worst slack and total negative slack of one check at one corner. A path
# found is freed by the next search, so its slack is taken at once.
proc slack_figures {check corner} {
    set worst [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack \
                           -group_path_count 1] 0]
    set worst [get_property $worst slack]
    set failing [find_timing_paths -path_delay $check -scenes $corner -slack_max 0.0 \
                     -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
    list $worst $total
}

# {name direction} of each port bit of a written netlist's module
proc netlist_ports {file} {
    set ports {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
        if {[string match "*endmodule*" $line]} break
    }
    close $source
    return $ports
}

if {$step ni {timing constraints abstract}} {
    fail "unknown step '$step'"
}

# ---------------------------------------------------------------------------
# Liberty model and SPEF at one corner (sta)
# ---------------------------------------------------------------------------

if {$step eq "timing"} {
    set corner $::env(READBACK_CORNER)
    define_corners $corner
    foreach library $::env(READBACK_LIBS) {
        quietly "read_liberty [file tail $library]" [list read_liberty $library]
    }
    set model_file $views/${design}_$corner.lib
    quietly "read_liberty [file tail $model_file]" [list read_liberty $model_file]
    set model [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $model]} {
        fail "[file tail $model_file] has no cell $design in library ${design}_$corner"
    }
    set model_ports {}
    foreach pin [get_lib_pins -of_objects $model] {
        if {![$pin is_bus]} {
            lappend model_ports [list [get_name $pin] [get_property $pin direction]]
        }
    }

    quietly "read_verilog $design.v" [list read_verilog $views/$design.v]
    quietly "link_design $design" [list link_design $design]
    set design_ports [lmap port [get_ports *] {list [get_name $port] [get_property $port direction]}]

    # ports of the model against the netlist
    set missing [lmap port $design_ports { if {$port in $model_ports} continue; set port }]
    set extra   [lmap port $model_ports { if {$port in $design_ports} continue; set port }]
    if {[llength $missing] || [llength $extra]} {
        fail "cell $design of [file tail $model_file] differs from the netlist:\
              [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    }
    puts "readback: [file tail $model_file] cell $design has the netlist's [llength $design_ports] ports,\
          names and directions"

    # parasitics, every net of the final SPEF and every driver with a load
    set spef_file $views/${design}_$corner.spef
    quietly "read_sdc ${design}_func.sdc" [list read_sdc $views/${design}_func.sdc]
    quietly "read_spef [file tail $spef_file]" [list read_spef $spef_file]
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "report_parasitic_annotation gave no count"
    }
    set loaded {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set net [[get_pins $name] net]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
    }
    puts "readback: [file tail $spef_file] annotates every driver with a load\
          ($unannotated open outputs without wires)"

    foreach file [list $spef_file $::env(FINAL_SPEF)] {
        set nets 0
        set total 0.0
        set source [open $file]
        while {[gets $source line] >= 0} {
            if {[string match {\*D_NET *} $line]} {
                incr nets
                set total [expr {$total + [lindex $line 2]}]
            }
        }
        close $source
        lappend counts $nets
        lappend totals $total
    }
    if {[lindex $counts 0] != [lindex $counts 1]} {
        fail "[file tail $spef_file] has [lindex $counts 0] nets, the flow's SPEF [lindex $counts 1]"
    }
    puts [format "readback: %s holds %.2f pF on %d nets, %.3f times the flow's nominal %.2f pF" \
              [file tail $spef_file] [lindex $totals 0] [lindex $counts 0] \
              [expr {[lindex $totals 0] / [lindex $totals 1]}] [lindex $totals 1]]

    # The reference is the flow's timing of the final database on this
    # view's SPEF, so that the RC corner, which moved setup by 0.6 ns on the
    # compact outline, moves both alike. A netlist timed without its SPEF
    # moved by 0.25 ns, so 0.1 ns tells a misread view.
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    set source [open $::env(FLOW_TIMING)]
    set report [read $source]
    close $source
    if {![regexp -line "^$check +$corner +wns +(\\S+) ns" $report -> flow_slack]} {
        fail "no $check $corner line in [file tail $::env(FLOW_TIMING)]"
    }
    lassign [slack_figures [expr {$check eq "setup" ? "max" : "min"}] $corner] view_slack view_total
    set difference [expr {$view_slack - $flow_slack}]
    puts [format "readback: %s %s, func on the views %+.3f ns (tns %.3f), flow on the view's SPEF %+.3f ns,\
                  difference %+.3f ns" $check $corner $view_slack $view_total $flow_slack $difference]
    if {abs($difference) > 0.1} {
        fail "$check at $corner is [format %.3f $difference] ns off the flow's timing on the view's SPEF"
    }
}

# ---------------------------------------------------------------------------
# Constraints of one mode, original or flattened (openroad)
# ---------------------------------------------------------------------------

if {$step eq "constraints"} {
    set mode   $::env(READBACK_MODE)
    set origin $::env(READBACK_SOURCE)
    foreach lef $::env(READBACK_LEFS) { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $::env(READBACK_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $library
        }
    }
    quietly "read_verilog $design.v" [list read_verilog $views/$design.v]
    quietly "link_design $design" [list link_design $design]
    foreach corner {slow fast} {
        quietly "read_spef $corner" [list read_spef -corner $corner $views/${design}_$corner.spef]
    }

    if {$origin eq "original"} {
        set ::clock_tree_built 1
        read_sdc $::env(READBACK_SDC)
        set_propagated_clock [all_clocks]
        puts "readback: [file tail $::env(READBACK_SDC)] read with its helper, on the views' netlist and SPEF"
    } else {
        set sdc_file $views/${design}_$mode.sdc
        set file [open $sdc_file]
        set text [read $file]
        close $file
        if {[regexp -line {^\s*source\s.*$} $text line]} {
            fail "[file tail $sdc_file] still sources a file: $line"
        }
        set kinds {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                   set_input_delay set_output_delay set_driving_cell set_load set_timing_derate
                   set_false_path set_max_delay}
        set found {}
        foreach kind $kinds {
            set count [regexp -all -line "^$kind\\s" $text]
            if {!$count} { fail "[file tail $sdc_file] has no $kind" }
            lappend found "$kind $count"
        }
        puts "readback: [file tail $sdc_file] stands alone: [join $found {, }]"
        quietly "read_sdc [file tail $sdc_file]" [list read_sdc $sdc_file]
    }

    set figures {}
    foreach check {max min} {
        foreach corner {slow fast} {
            dict set figures "$check $corner" [slack_figures $check $corner]
        }
    }
    set record $::env(READBACK_DIR)/constraints_$mode.$origin
    set file [open $record w]
    puts $file $figures
    close $file

    # The flattened file names the reference register that the layout tool
    # chose, and a new session may choose another as near the mean, which
    # moved figures by up to 2 ps (shift). Anything lost in flattening moves
    # them far more.
    if {$origin eq "view"} {
        set file [open $::env(READBACK_DIR)/constraints_$mode.original]
        set original [read $file]
        close $file
        dict for {key values} $figures {
            lassign $key check corner
            lassign $values slack total
            lassign [dict get $original $key] original_slack original_total
            puts [format "readback: %-5s %s %-4s wns %+.4f ns against %+.4f, tns %.4f against %.4f" \
                      $mode [expr {$check eq "max" ? "setup" : "hold "}] $corner \
                      $slack $original_slack $total $original_total]
            if {abs($slack - $original_slack) > 0.005 || abs($total - $original_total) > 0.005} {
                fail "$mode $check $corner differs from the original constraints"
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Abstract in the floorplanner (openroad)
# ---------------------------------------------------------------------------

if {$step eq "abstract"} {
    read_lef $::env(READBACK_TECH_LEF)
    set lef_file $views/$design.lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { fail "[file tail $lef_file] has no macro $design" }
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [$master getWidth]
    set height [$master getHeight]

    # die of the final DEF
    set source [open $::env(FINAL_DEF)]
    while {[gets $source line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
    }
    close $source
    if {![info exists x1]} { fail "no DIEAREA in [file tail $::env(FINAL_DEF)]" }
    set die_width  [expr {($x1 - $x0) / double($def_dbu)}]
    set die_height [expr {($y1 - $y0) / double($def_dbu)}]
    puts [format "readback: macro %s is %.3f x %.3f um, the DEF's die %.3f x %.3f um" $design \
              [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $die_width $die_height]
    if {abs($width / double($dbu) - $die_width) > 0.0005 || abs($height / double($dbu) - $die_height) > 0.0005} {
        fail "the abstract's size differs from the die"
    }

    set signal_ports [netlist_ports $views/$design.v]
    set pg_netlist   [netlist_ports $views/${design}_pg.v]
    set netlist      $signal_ports

    # pins by edge and layer
    set places {}
    set supplies {}
    set inner {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {![$box isVia]} { dict incr supplies "$name [[$box getTechLayer] getName]" }
                }
            }
            continue
        }
        if {![dict exists $netlist $name]} { fail "pin $name is not a port of the netlist" }
        if {[string tolower [$mterm getIoType]] ne [dict get $netlist $name]} {
            fail "pin $name is [$mterm getIoType], the netlist's port [dict get $netlist $name]"
        }
        dict unset netlist $name
        set edges {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] <= 0}       { lappend edges "west $layer" }
                if {[$box xMax] >= $width}  { lappend edges "east $layer" }
                if {[$box yMin] <= 0}       { lappend edges "south $layer" }
                if {[$box yMax] >= $height} { lappend edges "north $layer" }
            }
        }
        if {![llength $edges]} { lappend inner $name }
        foreach place [lsort -unique $edges] { dict incr places $place }
    }
    if {[dict size $netlist]} {
        fail "[dict size $netlist] ports of the netlist have no pin, first [lindex [dict keys $netlist] 0]"
    }
    if {[llength $inner]} {
        fail "[llength $inner] pins touch no edge, first [lindex $inner 0]"
    }
    foreach place [lsort [dict keys $places]] {
        puts [format "readback: pins %-5s %-9s %4d" {*}$place [dict get $places $place]]
    }
    dict for {place count} $supplies {
        puts [format "readback: supply %-3s %-9s %5d shapes" {*}$place $count]
    }

    # the netlist with supplies has the abstract's supply pins as its only extra ports
    set supply_pins [lsort -unique [lmap place [dict keys $supplies] {lindex $place 0}]]
    set extra [lsort [lmap name [dict keys $pg_netlist] {
        if {[dict exists $signal_ports $name]} continue; set name }]]
    if {$extra ne $supply_pins || [lsort -unique [lmap name $extra {dict get $pg_netlist $name}]] ne "inout"} {
        fail "${design}_pg.v has extra ports {$extra}, the abstract's supply pins are {$supply_pins}"
    }
    puts "readback: ${design}_pg.v has the [dict size $pg_netlist] ports of the abstract, supplies $supply_pins inout"

    # Every routing layer up to the grid's top must be closed.
    set obstructed {}
    foreach box [$master getObstructions] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend obstructed [$layer getName]
        }
    }
    set top 0
    dict for {place count} $supplies {
        set level [[[[ord::get_db] getTech] findLayer [lindex $place 1]] getRoutingLevel]
        set top [expr {max($top, $level)}]
    }
    set open {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level > 0 && $level <= $top && [$layer getName] ni $obstructed} {
            lappend open [$layer getName]
        }
    }
    puts "readback: obstructed over the whole macro: [lsort -unique $obstructed]"
    if {[llength $open]} { fail "routing layers not obstructed up to the grid's top: $open" }
}

puts "READBACK $step PASS"
