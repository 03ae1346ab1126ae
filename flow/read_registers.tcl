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
