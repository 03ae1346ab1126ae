# ---------------------------------------------------------------------------
# scan_enable_tied_low.tcl    Netlist copy with one scan enable tied low
# ---------------------------------------------------------------------------

# The first flop of chain 5 gets its SCE pin tied to 0, so in shift mode it
# loads its functional input and every bit shifted into the chain is lost.
# The chain still traces from scan_in to scan_out with its full length.

lassign $argv netlist chain_list output
set chain 5

set file [open $chain_list]
foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $chain} { set flop [lindex $fields 3] }
}
close $file

set file [open $netlist]
set text [read $file]
close $file

set start [string first " $flop " $text]
set end   [string first ";" $text $start]
set cell  [string range $text $start $end]
if {$start < 0 || ![regsub {\.SCE\([^)]*\)} $cell {.SCE(1'b0)} tied]} {
    puts stderr "case: flop $flop of chain $chain not found in $netlist"
    exit 1
}

set file [open $output w]
puts -nonewline $file [string replace $text $start $end $tied]
close $file
puts "case: SCE of $flop (chain $chain) tied to 0"
