# ---------------------------------------------------------------------------
# scan_chains.tcl    Scan chain list traced from a netlist
# ---------------------------------------------------------------------------

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST OUTPUT_DIR"
    exit 2
}
lassign $argv netlist output_dir

set chain_count 16
set chain_clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                 clk_core clk_core clk_core clk_core clk_core clk_core clk_core hclk}
set output_pins {Q Q_N X Y L_HI L_LO GCLK}
set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "scan: FAIL $message"
}

# ---------------------------------------------------------------------------
# Read the netlist
# ---------------------------------------------------------------------------

set file [open $netlist]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text

set cell   [dict create]
set pins   [dict create]
set loads  [dict create]
set driver [dict create]
set statements 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} continue
    incr statements
    dict set cell $name $master
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
        dict set pins $name $pin $net
        if {$pin in $output_pins || [string match A_DOUT* $pin]} {
            dict set driver $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
}
if {$statements == 0} {
    fail "no cell instances read from $netlist"
    exit 1
}

# ---------------------------------------------------------------------------
# Tracing helpers
# ---------------------------------------------------------------------------

proc is_buffer {master} {
    expr {[regexp {^sg13g2_(buf|dlygate|dlyb|inv)\w*$} $master]}
}
proc is_inverter {master} {
    string match sg13g2_inv* $master
}

# scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the number of inversions on the way
proc scan_targets {net} {
    upvar #0 cell cell pins pins loads loads
    set targets {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[regexp {^scan_out\[(\d+)\]$} $net]} {
            lappend targets [list port $net $inversions]
        }
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            lassign $load inst pin
            set master [dict get $cell $inst]
            if {$pin eq "SCD"} {
                lappend targets [list flop $inst $inversions]
            } elseif {[is_buffer $master] && $pin eq "A"} {
                set next [dict get $pins $inst [expr {[is_inverter $master] ? "Y" : "X"}]]
                lappend queue [list $next [expr {$inversions + [is_inverter $master]}]]
            }
        }
    }
    return $targets
}

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    upvar #0 cell cell pins pins driver driver
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $driver $net]} { return $net }
        set inst [lindex [dict get $driver $net] 0]
        set inst_pins [dict get $pins $inst]
        if {[dict exists $inst_pins CLK]} {
            set net [dict get $inst_pins CLK]
        } elseif {[dict exists $inst_pins A] && [is_buffer [dict get $cell $inst]]} {
            set net [dict get $inst_pins A]
        } else {
            return "cell $inst"
        }
    }
    return "loop"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set on_chain [dict create]
set lengths {}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set flops {}
    set inversions 0
    set end "nothing"
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set end "[llength $targets] scan inputs or outputs after [llength $flops] flops"
            break
        }
        lassign [lindex $targets 0] kind target parity
        incr inversions $parity
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $on_chain $target]} {
            set end "$target again, already on chain [dict get $on_chain $target]"
            break
        }
        dict set on_chain $target $chain
        lappend flops $target
        set net [dict get $pins $target Q]
    }

    set length [llength $flops]
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at $end"
    }
    if {$inversions % 2} {
        fail "chain $chain inverts its data ($inversions inverters)"
    }
    set clocks [lsort -unique [lmap flop $flops {clock_root [dict get $pins $flop CLK]}]]
    if {$clocks ne [list [lindex $chain_clock $chain]]} {
        fail "chain $chain is clocked by {$clocks}, not [lindex $chain_clock $chain]"
    }
    lappend rows [list $chain [join $clocks ,] $length [lindex $flops 0] [lindex $flops end]]
}

# every scan flop but an unused spare (output open) is on a chain
set off_chain 0
set spares 0
dict for {inst master} $cell {
    if {![dict exists $pins $inst SCD] || [dict exists $on_chain $inst]} continue
    if {![dict exists $pins $inst Q]} {
        incr spares
        continue
    }
    incr off_chain
    if {$off_chain <= 10} {
        fail "$inst is on no chain"
    }
}
if {$off_chain > 10} {
    fail "[expr {$off_chain - 10}] more flops are on no chain"
}

# ---------------------------------------------------------------------------
# Chain list and lengths for the shift testbench
# ---------------------------------------------------------------------------

file mkdir $output_dir
set report [open [file join $output_dir chains.txt] w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first and last flop"]
foreach row $rows {
    lassign $row chain clock length first last
    puts $report [format "%-6d %-9s %7d  %s  %s" $chain $clock $length $first $last]
}
close $report

set memory [open [file join $output_dir lengths.hex] w]
foreach length $lengths {
    puts $memory [format %04x $length]
}
close $memory

set total [tcl::mathop::+ {*}$lengths]
puts "scan: [llength $lengths] chains, lengths $lengths"
puts "scan: $total flops on chains, $spares unused spare flops, $off_chain others off chain"
if {$failures} {
    exit 1
}
