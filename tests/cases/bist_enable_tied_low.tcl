# ---------------------------------------------------------------------------
# bist_enable_tied_low.tcl    Netlist copy with bank 3 cut from BIST
# ---------------------------------------------------------------------------

# The BIST enable of bank 3's SRAM is tied to 0, so the March program never
# reaches that macro and its collar compares the words read through the
# functional port.

lassign $argv netlist output
set macro {g_bank[3].g_macro.u_sram.u_macro}

set file [open $netlist]
set text [read $file]
close $file

set start [string first "\\$macro " $text]
set end   [string first ";" $text $start]
set cell  [string range $text $start $end]
if {$start < 0 || ![regsub {\.A_BIST_EN\([^)]*\)} $cell {.A_BIST_EN(1'b0)} tied]} {
    puts stderr "case: SRAM $macro not found in $netlist"
    exit 1
}

set file [open $output w]
puts -nonewline $file [string replace $text $start $end $tied]
close $file
puts "case: A_BIST_EN of $macro tied to 0"
