# ---------------------------------------------------------------------------
# sram_clock_detach.tcl    SRAM clock pins off the register tree
# ---------------------------------------------------------------------------

# The SRAMs are clocked ahead of the registers, which the tree builder
# cannot be asked for. Their clock pins leave the clock net here, so that
# the tree is built for the registers alone, and sram_clock_branch.tcl
# hangs them on an earlier branch of the finished tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 20} {
    error "sram clocks: expected 20 SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 2}]]"
