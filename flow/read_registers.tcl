# ---------------------------------------------------------------------------
# read_registers.tcl    Read registers onto their DOUT pins
# ---------------------------------------------------------------------------

# Global placement keeps each read register in its macro's strip but pulls
# it along the strip towards the lanes. It is put back over the DOUT pin it
# samples, and detailed placement makes the rows legal around it.

set block [ord::get_db_block]

# the macro pin behind a data input, through any buffers placement added
proc sampled_pin {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return {} }
        set cell [$driver getInst]
        if {$cell eq "NULL"} { return {} }
        if {[[$cell getMaster] isBlock]} { return $driver }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} { return {} }
    }
    return {}
}

set moved 0
foreach group [$block getGroups] {
    if {![string match read_strip_* [$group getName]]} continue
    foreach flop [$group getInsts] {
        set data [$flop findITerm D]
        if {$data eq "NULL"} continue
        set pin [sampled_pin $data]
        if {$pin eq ""} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        lassign [$flop getLocation] x y
        $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
        incr moved
    }
}
puts "read registers: $moved placed over their DOUT pins"

# ---------------------------------------------------------------------------
# Mask registers back into their channel
# ---------------------------------------------------------------------------

# Global placement can push a west bank's mask registers and their port
# buffers over the bank into the next channel, and their wires then climb the
# die edge beside the bank, twice for each bit. For the banks in
# PLACE_MASK_BANKS, each such register goes back beside its read strip under
# the A_BM pin that it drives, and each such buffer beside its port. A mask
# register is a flop fed by a port that drives A_BM through at most three
# small cells.

# {port buffers} on the way from a port to a data pin, or {} without a port
proc port_path {iterm} {
    set buffers {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        if {[llength [$net getBTerms]]} { return [list [lindex [$net getBTerms] 0] $buffers] }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength [$driver getITerms]] > 4} { return {} }
        lappend buffers $driver
        set iterm [$driver findITerm A]
    }
    return {}
}

# flop -> {A_BM pin x, port, port buffers}
proc mask_registers {sram} {
    set found [dict create]
    foreach iterm [$sram getITerms] {
        if {![string match A_BM* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set nets [list [$iterm getNet] 0]
        while {[llength $nets]} {
            set nets [lassign $nets net depth]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set data [$cell findITerm D]
                if {$data ne "NULL"} {
                    set path [port_path $data]
                    if {[llength $path]} { dict set found $cell [list $pin_x {*}$path] }
                } elseif {$depth < 3} {
                    set inputs [lmap term [$cell getITerms] {
                        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                        set term
                    }]
                    if {[llength $inputs] > 3} continue
                    foreach term $inputs { lappend nets [$term getNet] [expr {$depth + 1}] }
                }
            }
        }
    }
    return $found
}

foreach bank $::env(PLACE_MASK_BANKS) {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index == $bank} {
            set sram $inst
        }
    }
    set box   [$sram getBBox]
    set strip [lindex [[$block findRegion "read_strip_[string map {\\ {} [ _ ] _ . _} [$sram getName]]"] getBoundaries] 0]
    set north [expr {[$sram getOrient] eq "MX"}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_left  [[$block getCoreArea] xMin]
    set moved_flops 0
    set moved_buffers 0
    dict for {flop entry} [mask_registers $sram] {
        lassign $entry pin_x port buffers
        lassign [$flop getLocation] x y
        if {$north ? $y < [$box yMax] : $y >= [$box yMin]} {
            set y [expr {$north ? [$strip yMax] : [$strip yMin] - $row_height}]
            $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
            incr moved_flops
        }
        foreach buffer $buffers {
            lassign [$buffer getLocation] x y
            if {$north ? $y >= [$box yMax] : $y < [$box yMin]} continue
            $buffer setLocation $core_left [[[lindex [$port getBPins] 0] getBBox] yMin]
            incr moved_buffers
        }
    }
    puts "mask registers: bank $bank, $moved_flops registers and $moved_buffers port buffers put back into its channel"
}

# clock gates beside their registers
if {$::env(CLOCK_GATE_PLACE)} {
    source [file join [file dirname [info script]] clock_gate_place.tcl]
}
