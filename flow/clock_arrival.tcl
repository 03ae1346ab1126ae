# ---------------------------------------------------------------------------
# clock_arrival.tcl    Clock arrival at pins and registers
# ---------------------------------------------------------------------------

# Rising-edge arrival of a clock at a pin in one scene, midway between the
# early and the late time, as the port budgets count it. Empty if the clock
# does not reach the pin.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

# {pin arrival} of the clock's rising-edge registers. SRAMs and clock gates
# are no registers of the tree and are left out.
proc register_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match *gcp* $master]} continue
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} { dict set found [get_full_name $pin] $time }
    }
    return $found
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
