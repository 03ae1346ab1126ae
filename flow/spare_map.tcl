# ---------------------------------------------------------------------------
# spare_map.tcl    Spare groups, their cells and tie-offs
# ---------------------------------------------------------------------------

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    read_db $::env(SPARE_DB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set map   $::env(SPARE_MAP)
set failures {}
proc fail {message} {
    upvar #0 failures failures
    lappend failures $message
    puts "FAIL $message"
}

# cell kinds of one group, drive strength aside
set group_kinds [lsort {nand2 nand2 nor2 nor2 inv inv mux2 buf sdfrbpq sdfrbpq}]

# ---------------------------------------------------------------------------
# Groups by name
# ---------------------------------------------------------------------------

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(tie|\d+)$} [$inst getName] -> group member]} continue
    dict lappend groups $group [list [expr {$member eq "tie" ? -1 : $member}] $inst]
}
if {[dict size $groups] == 0} {
    fail "spares: no spare group in the database"
    error "spare_map: no spare group found"
}

# ---------------------------------------------------------------------------
# Cells, places and inputs
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return [list [$bterm getName] port] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    return {}
}

proc um {value} {
    upvar #0 dbu dbu
    format %.2f [expr {$value / double($dbu)}]
}

set rows {}
set used {}
set masters [dict create]
set driven 0
foreach group [lsort -integer [dict keys $groups]] {
    set members [lsort -integer -index 0 [dict get $groups $group]]
    set kinds {}
    set ties 0
    foreach member $members {
        lassign $member index inst
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set box    [$inst getBBox]
        set place  [list $group $name $master [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
        dict incr masters $master
        if {$index < 0} {
            incr ties
        } else {
            lappend kinds [regsub {^sg13g2_(\w+?)_\d+$} $master {\1}]
        }

        set output {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { set output [$net getName] }
                continue
            }
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL"} {
                fail "spares: $name/$pin has no net"
                continue
            }
            set driver [driver_of $net]
            if {![llength $driver]} {
                fail "spares: $name/$pin is on net [$net getName], which nothing drives"
                continue
            }
            lappend inputs [list $pin [$net getName] {*}$driver]
            incr driven
        }

        if {$index >= 0 && $output ne ""} {
            lappend used [format "%-14s %-18s output %s" $name $master $output]
        }
        if {![llength $inputs]} {
            lappend rows [concat $place [list $output {} {} {} {}]]
        }
        foreach input $inputs {
            lappend rows [concat $place [list $output] $input]
        }
    }

    if {$ties != 1} {
        fail "spares: group $group has $ties tie cells"
    }
    if {[lsort $kinds] ne $group_kinds} {
        fail "spares: group $group holds [lsort $kinds]"
    }
}

# ---------------------------------------------------------------------------
# Verdict and map
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    error "spare_map: [llength $failures] failures, no map written"
}

proc field {text} {
    if {[regexp {[,"]} $text]} { return "\"[string map {\" \"\"} $text]\"" }
    return $text
}
set file [open $map w]
puts $file "group,instance,master,x_um,y_um,orientation,output_net,input_pin,input_net,driver,driver_master"
foreach row $rows {
    puts $file [join [lmap value $row {field $value}] ,]
}
close $file

dict for {master count} $masters {
    puts [format "spare map: %-18s %4d" $master $count]
}
# cells taken by a metal-only change drive a net
foreach cell $used {
    puts "spare map: in use $cell"
}
puts "spare map: [dict size $groups] groups, [llength $used] cells in use, $driven inputs driven, written to $map"
