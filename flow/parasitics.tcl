# ---------------------------------------------------------------------------
# parasitics.tcl    Wire estimate at the sign-off corners
# ---------------------------------------------------------------------------
# The platform's layer and wire values, with every capacitance scaled for
# each corner by REPAIR_CAPACITANCE_SCALE (slow, then fast). Resistance stays
# nominal, as in sign-off's extraction.

lassign $::env(REPAIR_CAPACITANCE_SCALE) slow_scale fast_scale
set source [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $source] \n]
close $source

foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    foreach {corner scale} [list slow $slow_scale fast $fast_scale] {
        set scaled {}
        set previous ""
        foreach word [regexp -all -inline {\S+} $arguments] {
            if {$previous eq "-capacitance"} { set word [expr {$word * $scale}] }
            lappend scaled $word
            set previous $word
        }
        $command {*}$scaled -corner $corner
    }
}
